# Clock latency by stage at ss, late derate in, for the earliest and the
# latest sink of each root in every mode
source flow/settings.tcl
source flow/backend_settings.tcl
source flow/scan.tcl
source flow/clock_roots.tcl

read_db $::env(DB)
set ::clock_tree_built 1
source flow/timing.tcl
source flow/corner_rc.tcl
set slow_scenes [lsearch -all -inline $scenes *_slow]

# Extracted wires where the database is routed, estimates before
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file [dict get $rc_rules slow]
    set spef [file join [file dirname $::env(DB)] clock_stages.slow.spef]
    write_spef $spef
    foreach scene $slow_scenes {
        read_spef -corner $scene $spef
    }
} else {
    estimate_parasitics -placement
}
puts "clock_stages: [expr {$routed ? {extracted} : {estimated}}] parasitics, [file tail $::env(DB)]"

# Late arrival of one clock's rising edge at a pin, empty where it does
# not arrive
proc late_arrival {pin scene clock} {
    if {[string first / $pin] < 0} {
        set object [get_ports $pin]
    } else {
        set object [get_pins $pin]
    }
    with_output_to_variable text {report_arrival -scene $scene -digits 4 $object}
    # The rising clock edge reaches a pin behind an inverting cell as a fall
    set found ""
    foreach {-> name rise_late fall_late} [regexp -all -inline {\((\S+) \^\) r \S+:(\S+) f \S+:(\S+)} $text] {
        foreach late [list $rise_late $fall_late] {
            if {$name eq $clock && [string is double -strict $late] && ($found eq "" || $late > $found)} {
                set found $late
            }
        }
    }
    return $found
}

# Pins from the port to a sink, {pin arrival} each, walking back through
# the driver of each net and its latest clocked input
proc clock_trace {sink scene} {
    set block [ord::get_db_block]
    lassign [clock_arrival $sink $scene] clock
    set path [list [list $sink [late_arrival $sink $scene $clock]]]
    set iterm [$block findITerm $sink]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            set ports [$net getBTerms]
            if {![llength $ports]} {
                error "clock_stages: no driver of [$net getName]"
            }
            set port [[lindex $ports 0] getName]
            return [linsert $path 0 [list $port [late_arrival $port $scene $clock]]]
        }
        set path [linsert $path 0 [list [iterm_name $driver] [late_arrival [iterm_name $driver] $scene $clock]]]
        set best ""
        set best_late ""
        set inst [$driver getInst]
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL" || [[$input getNet] getSigType] in {POWER GROUND}} {
                continue
            }
            # Enables and selects are data, and a mux gate's B is its enable
            set pin_name [[$input getMTerm] getName]
            if {$pin_name in {GATE GATE_N SCE S D SCD SCE DE} || ($pin_name eq "B" && [string match *u_gate? [$inst getName]])} {
                continue
            }
            set late [late_arrival [iterm_name $input] $scene $clock]
            if {$late ne "" && ($best eq "" || $late > $best_late)} {
                set best $input
                set best_late $late
            }
        }
        if {$best eq ""} {
            error "clock_stages: no clocked input on [[$driver getInst] getName]"
        }
        set path [linsert $path 0 [list [iterm_name $best] $best_late]]
        set iterm $best
    }
    error "clock_stages: path to $sink deeper than 64 cells"
}

# Stage of an instance by its name and cell
proc stage_name {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match *_trunk* $name]} {
        return "trunk buffer"
    }
    if {[string match "$::clock_root_owner.*" $name]} {
        set parts [split [regsub {\.u_cell$} $name {}] .]
        return "mux [lindex $parts end-1] [lindex $parts end]"
    }
    if {[$inst findITerm GCLK] ne "NULL"} {
        return "clock gate"
    }
    foreach {pattern label} {*_leaf* leaf *_driver* driver *_pad* pad front_tap* "front tap" *_registers* "register leaf" clk_hi_capture* "capture trunk"} {
        if {[string match $pattern $name]} {
            return $label
        }
    }
    if {[string match *clkbuf* $master] || [string match *buf* $master]} {
        return "tree buffer"
    }
    return cell
}

# Table of one path: the port, each cell with its delay and the wire after
# it, and the register pin
proc print_trace {path} {
    set block [ord::get_db_block]
    lassign [lindex $path 0] port start
    puts [format "  %-30s %-34s %-26s %7s %7s %8s" "port" $port "" "" "" [format %.3f $start]]
    set previous $start
    for {set i 1} {$i < [llength $path] - 1} {incr i 2} {
        lassign [lindex $path $i] input input_arrival
        lassign [lindex $path [expr {$i + 1}]] output output_arrival
        set inst [$block findInst [file dirname $input]]
        if {$input_arrival eq "" || $output_arrival eq ""} {
            error "clock_stages: no arrival at $input or $output"
        }
        set wire [expr {$input_arrival - $previous}]
        set cell [expr {$output_arrival - $input_arrival}]
        puts [format "  %-30s %-34s %-26s %7.3f %7.3f %8.3f" [stage_name $inst] [$inst getName] \
            [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}] $wire $cell $output_arrival]
        set previous $output_arrival
    }
    lassign [lindex $path end] sink arrival
    puts [format "  %-30s %-34s %-26s %7.3f %7s %8.3f" "register pin" $sink "" [expr {$arrival - $previous}] "" $arrival]
}

set sinks [sinks_by_root]
set names [name_roots $sinks]
foreach kind {core capture apb} {
    if {[lsearch -exact [dict values $names] $kind] < 0} {
        error "clock_stages: no $kind root found"
    }
}
foreach scene $slow_scenes {
    set mode [string range $scene 0 end-5]
    dict for {root kind} $names {
        set earliest ""
        set latest ""
        foreach pin [dict get $sinks $root] {
            set arrival [clock_arrival $pin $scene]
            if {![llength $arrival]} {
                continue
            }
            set late [lindex $arrival 2]
            if {$earliest eq "" || $late < [lindex $earliest 1]} {
                set earliest [list $pin $late]
            }
            if {$latest eq "" || $late > [lindex $latest 1]} {
                set latest [list $pin $late]
            }
        }
        if {$earliest eq ""} {
            puts "clock_stages: $mode $kind: no clock arrives"
            continue
        }
        foreach {which sink} [list earliest $earliest latest $latest] {
            puts [format "%s %s %s sink, %.3f ns" $mode $kind $which [lindex $sink 1]]
            puts [format "  %-30s %-34s %-26s %7s %7s %8s" stage instance cell wire cell arrival]
            print_trace [clock_trace [lindex $sink 0] $scene]
        }
    }
}
# The gain word registers, whose clock sets the tightest port budget
foreach scene $slow_scenes {
    set mode [string range $scene 0 end-5]
    set register [register_of_port "fe_gain\[0\]"]
    set sink "[$register getName]/CLK"
    set arrival [clock_arrival $sink $scene]
    puts [format "%s fe_gain register, %.3f ns" $mode [lindex $arrival 2]]
    puts [format "  %-30s %-34s %-26s %7s %7s %8s" stage instance cell wire cell arrival]
    print_trace [clock_trace $sink $scene]
}
puts "clock_stages: done"

# Hand-off netlist, Liberty, SPEF and one mode's SDC in a plain timing session
source flow/settings.tcl
source flow/macro_libs.tcl
set handoff $::env(HANDOFF_DIR)
set design $::env(DESIGN)
set corner $::env(CORNER)
set sdc_file $::env(SDC)
set sdc_name [file tail $sdc_file]
set faults {}

# Every warning or error that a step prints is a fault
proc step {what script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
        if {[regexp {^(Warning|Error)} $line]} {
            lappend ::faults "$what: $line"
        }
    }
    if {$failed} {
        lappend ::faults "$what: $message"
    }
    return $text
}

# The SDC must not lean on anything outside itself. The sign-off helper
# loads here too, so its lines are found by their text.
set in [open $sdc_file]
set lines [split [read $in] \n]
close $in
set number 0
foreach line $lines {
    incr number
    if {[string match "#*" [string trim $line]]} {
        continue
    }
    if {[regexp {^\s*source\s|/opt/signoff|at_mean_arrival|mean_clock_arrival|clock_tree_built} $line]} {
        lappend faults "$sdc_name line $number does not stand alone: [string trim $line]"
    }
}

step liberty {
    read_liberty $lib_dir/sky130_fd_sc_hd__$corner.lib
    read_macro_libs $corner
}
step netlist {
    read_verilog $handoff/$design.v
    link_design $design
}
step spef {
    read_spef $handoff/${design}_$corner.spef
}
step sdc {
    read_sdc $sdc_file
}
set report [step timing {
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
}]
foreach {side name} {max setup min hold} {
    if {![regexp "worst slack $side (\\S+)" $report -> $name]} {
        lappend faults "timing: no worst $name slack in '[string trim $report]'"
    }
}

# The block's own timing view has every port of the netlist
step view {
    read_liberty $handoff/${design}_$corner.lib
}
set library [sta::find_liberty ${design}_$corner]
if {$library eq "NULL"} {
    lappend faults "view: no library ${design}_$corner"
} elseif {[set cell [$library find_liberty_cell $design]] eq "NULL"} {
    lappend faults "view: no cell $design in ${design}_$corner"
} else {
    foreach port [get_ports *] {
        if {[$cell find_liberty_port [get_full_name $port]] eq "NULL"} {
            lappend faults "view: no port [get_full_name $port] in ${design}_$corner"
        }
    }
}

if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] {
        puts "handoff_check: FAIL $sdc_name at $corner, $fault"
    }
    if {[llength $faults] > 20} {
        puts "handoff_check: FAIL $sdc_name at $corner, [expr {[llength $faults] - 20}] more"
    }
    exit 1
}
puts [format "handoff_check: PASS %s at %s: %d lines, netlist, SPEF and view load clean,\
    worst slack setup %s hold %s ns" $sdc_name $corner $number $setup $hold]

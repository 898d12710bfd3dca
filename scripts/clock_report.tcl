# Clock insertion and skew by mode and root on the routed layout at ss
source flow/settings.tcl
source flow/backend_settings.tcl
source flow/scan.tcl
source flow/clock_roots.tcl

read_db $::env(DB)
set ::clock_tree_built 1
source flow/timing.tcl

# Limits may be tightened from the environment, to see the check fail
foreach {name variable} {INSERTION_MAX insertion_max SKEW_MAX skew_max} {
    if {[info exists ::env($name)]} {
        set $variable $::env($name)
    }
}
lassign $insertion_window window_low window_high

# Parasitics from the max rules for the slow scenes, extracted once routed
# and estimated before
source flow/corner_rc.tcl
set slow_scenes [lsearch -all -inline $scenes *_slow]
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file [dict get $rc_rules slow]
    set spef [file join [file dirname $::env(DB)] clock_report.slow.spef]
    write_spef $spef
    foreach scene $slow_scenes {
        read_spef -corner $scene $spef
    }
} else {
    estimate_parasitics -placement
}
puts "clock_report: [expr {$routed ? {extracted} : {estimated}}] parasitics"

# Sinks by root; those clocked inside the muxes, ahead of every root, form
# a group of their own that counts for insertion but not for skew
set sinks [sinks_by_root]
set names [name_roots $sinks]
set groups {}
dict for {root pins} $sinks {
    if {[dict exists $names $root]} {
        dict lappend groups [dict get $names $root] {*}$pins
    } else {
        dict lappend groups muxes {*}$pins
    }
}
foreach kind {core capture apb} {
    if {![dict exists $groups $kind]} {
        error "clock_report: no $kind root found"
    }
}

# Insertion is the late arrival. The window and the skew take the mean of
# early and late, as the port budgets do.
set failed 0
puts [format "%-10s %-8s %-16s %6s %7s %7s %7s %8s" mode root clocks sinks min mean max outside]
foreach scene $slow_scenes {
    set mode [string range $scene 0 end-5]
    set synthesizer {}
    foreach kind {core capture apb muxes} {
        if {![dict exists $groups $kind]} {
            continue
        }
        set clocks {}
        set mids {}
        set late_max -1e9
        set outside 0
        foreach pin [dict get $groups $kind] {
            set arrival [clock_arrival $pin $scene]
            if {![llength $arrival]} {
                continue
            }
            lassign $arrival clock early late
            set mid [expr {($early + $late) / 2}]
            lappend clocks $clock
            lappend mids $mid
            set late_max [expr {max($late_max, $late)}]
            if {$clock in {clk_hi clk_lo} && $kind ne "muxes"} {
                lappend synthesizer $mid
                if {$mid < $window_low || $mid > $window_high} {
                    incr outside
                }
            }
        }
        if {![llength $mids]} {
            if {$kind ne "muxes"} {
                puts "clock_report: FAIL $mode $kind: no clock arrives at its sinks"
                set failed 1
            }
            continue
        }
        if {$late_max == 0.0} {
            puts "clock_report: FAIL $mode $kind: ideal clock, no tree is timed"
            set failed 1
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
        puts [format "%-10s %-8s %-16s %6d %7.3f %7.3f %7.3f %8d" $mode $kind [join [lsort -unique $clocks] ,] \
            [llength $mids] [tcl::mathfunc::min {*}$mids] $mean $late_max $outside]
        if {$late_max > $insertion_max} {
            puts [format "clock_report: FAIL %s %s: insertion %.3f ns over %.3f ns" $mode $kind $late_max $insertion_max]
            set failed 1
        }
    }
    if {[llength $synthesizer]} {
        set skew [expr {[tcl::mathfunc::max {*}$synthesizer] - [tcl::mathfunc::min {*}$synthesizer]}]
        puts [format "%-10s skew across clk_hi and clk_lo sinks %.3f ns" $mode $skew]
        if {$skew > $skew_max} {
            puts [format "clock_report: FAIL %s: skew %.3f ns over %.3f ns" $mode $skew $skew_max]
            set failed 1
        }
    } else {
        puts [format "%-10s no clk_hi or clk_lo sink under the roots" $mode]
    }
}

# Clock gating at the glitch-free muxes. Each mode holds the enables of the
# muxes' NAND2 gates by case analysis, which also drops the timer's gating
# checks there. With one mux's enables released, its latches gate their own
# clocks again, and the check must hold on both sides in setup and hold.
if {$routed} {
    extract_parasitics -ext_model_file [dict get $rc_rules fast]
    set fast_spef [file join [file dirname $::env(DB)] clock_report.fast.spef]
    write_spef $fast_spef
    foreach scene [lsearch -all -inline $scenes *_fast] {
        read_spef -corner $scene $fast_spef
    }
}
set gating_muxes {hprf {rate scan} bprf {rate scan} scan_shift {scan}}
foreach {mode muxes} $gating_muxes {
    foreach mux $muxes {
        set enables [get_pins u_clocks.u_${mux}_mux.u_gate?/B]
        set_mode $mode
        foreach pin $enables {
            unset_case_analysis $pin
        }
        foreach scene [list ${mode}_slow ${mode}_fast] {
            foreach {kind delay} {setup max hold min} {
                set worst ""
                foreach path_end [find_timing_paths -to $enables -path_delay $delay -scenes $scene -group_path_count 4] {
                    set slack [get_property $path_end slack]
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                    }
                }
                if {$worst eq ""} {
                    puts "clock_report: FAIL $scene $mux mux: no gating $kind check found"
                    set failed 1
                    continue
                }
                puts [format "%-10s gating %-5s %s mux %-5s slack %7.3f ns" $mode $kind $mux [string range $scene [string length $mode]+1 end] $worst]
                if {$worst < 0} {
                    puts [format "clock_report: FAIL %s %s mux: gating %s slack %.3f ns" $scene $mux $kind $worst]
                    set failed 1
                }
            }
        }
        read_mode_constraints
    }
}

if {$failed} {
    error "clock_report: limits missed"
}
puts "clock_report: pass"

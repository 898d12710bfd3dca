# Liberty of both corners. The SRAMs take the kit's typical view, or with
# SRAM_CORNER_VIEWS the build's views by corner: the ss view in the slow
# scenes and the tt view in the fast ones. The tt view's hold time (0.29 ns
# against 0.17 at ff) makes hold repair at ff cover the typical corner too,
# which sign-off checks and the flow does not time.
read_liberty $slow_lib
read_liberty $fast_lib
if {[info exists ::env(SRAM_CORNER_VIEWS)]} {
    set macro_views {slow ss_100C_1v60 fast tt_025C_1v80}
} else {
    set macro_views {slow {} fast {}}
}
dict for {corner view} $macro_views {
    set libs {}
    foreach master $macro_masters {
        set file $::env(MACRO_DIR)/$master[expr {$view eq "" ? "" : "_$view"}].lib
        if {[llength [get_libs -quiet [file rootname [file tail $file]]*]] == 0} {
            read_liberty $file
        }
        lappend libs [get_name [get_property [lindex [get_lib_cells */$master] end] library]]
    }
    dict set macro_libs $corner $libs
}

# One scene per mode and corner
set scenes {}
foreach sdc $::env(PLACE_SDCS) {
    set mode [file rootname [file tail $sdc]]
    set_mode $mode
    foreach {corner lib} [list slow $slow_lib fast $fast_lib] {
        define_scene ${mode}_$corner -mode $mode -liberty [list [file rootname [file tail $lib]] {*}[dict get $macro_libs $corner]]
        lappend scenes ${mode}_$corner
    }
}

# Constraints by mode. Port budgets count from the mean clock arrival at
# the registers, and sign-off reads one mode a session, so each mode is read
# with only its own scenes in view. With every scene in view, a BPRF budget
# on clk_hi counts from a core register that clk_hi reaches only in HPRF.
proc read_mode_constraints {} {
    rename ::sta::scenes ::sta::session_scenes
    try {
        foreach sdc $::env(PLACE_SDCS) {
            set mode [file rootname [file tail $sdc]]
            proc ::sta::scenes {args} [string map [list MODE $mode] {
                set found {}
                foreach scene [::sta::session_scenes {*}$args] {
                    if {[string match MODE_* [$scene name]]} {
                        lappend found $scene
                    }
                }
                return $found
            }]
            read_sdc -mode $mode $sdc
        }
    } finally {
        rename ::sta::scenes {}
        rename ::sta::session_scenes ::sta::scenes
    }
}
read_mode_constraints

source $platform_dir/setRC.tcl
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
set_dont_use $dont_use
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$clock_max_layer

proc report_scenes {prefix} {
    foreach scene $::scenes {
        foreach {kind delay} {setup max hold min} {
            puts "$prefix: $scene $kind"
            report_checks -path_delay $delay -scenes $scene -format slack_only
        }
    }
}

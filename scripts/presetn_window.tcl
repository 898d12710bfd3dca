# Where presetn at the pins must fall to reach a capture register before
# clk_hi does, at one corner: for each register, the earliest and latest
# arrival from the presetn pin at its data pin against clk_hi's earliest and
# latest arrival at its clock pin. A fall before the early boundary (clock
# early less data late) reaches the register ahead of the edge, and one after
# the late boundary (clock late less data early) after it. Both must lie in
# the window that the interface specification leaves free, from WINDOW_NS
# before the edge to the edge itself. FLOPS names the registers, or
# FLOPS_FROM a register whose fanout to register inputs is taken (within
# the instances that the pattern FLOPS_SCOPE matches).
source flow/settings.tcl
source flow/macro_libs.tcl
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach master $macro_masters {
    read_lef $::env(MACRO_DIR)/$master.lef
}
read_liberty [dict get [dict create slow $slow_lib typical $lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib fast $fast_lib] $::env(CORNER)]
read_macro_libs $::env(CORNER)
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# The timer leaves out reset-to-output arcs by default, and the clear is one
set sta_preset_clear_arcs_enabled 1
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The constraints bound presetn for setup alone, so its earliest arrivals are
# taken with the pin timed from clk_hi and without the hold exception
unset_path_exceptions -hold -from [get_ports {rf_rst_n presetn}]
set_input_delay -clock clk_hi 0.0 [get_ports presetn]

set window $::env(WINDOW_NS)
if {[info exists ::env(FLOPS_FROM)]} {
    # register and clock-gate inputs that the register's output reaches
    # through logic alone, in the instances that FLOPS_SCOPE matches
    set scope [expr {[info exists ::env(FLOPS_SCOPE)] ? $::env(FLOPS_SCOPE) : "*"}]
    set block [ord::get_db_block]
    set source [$block findInst $::env(FLOPS_FROM)]
    if {$source eq "NULL"} {
        puts "presetn_window: FAIL, no register $::env(FLOPS_FROM)"
        exit 1
    }
    set nets [list [[$source findITerm Q] getNet]]
    set seen {}
    set data_pins {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach load [$net getITerms] {
            if {[$load getIoType] ne "INPUT"} {
                continue
            }
            set inst [$load getInst]
            set pin [[$load getMTerm] getName]
            if {[$inst findITerm CLK] ne "NULL"} {
                if {$pin ni {CLK RESET_B SET_B SCE SCD} && [string match $scope [$inst getName]]} {
                    lappend data_pins [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/$pin]
                }
            } else {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    puts "presetn_window: [llength $data_pins] register inputs in the fanout of $::env(FLOPS_FROM)"
} else {
    set data_pins {}
    foreach flop $::env(FLOPS) {
        set pin [get_pins -quiet $flop/D]
        if {[llength $pin] != 1} {
            puts "presetn_window: FAIL, no flop $flop"
            exit 1
        }
        lappend data_pins $pin
    }
}
if {[llength $data_pins] == 0} {
    puts "presetn_window: FAIL, no register to judge"
    exit 1
}

set failed 0
set earliest_boundary 1e9
set latest_boundary -1e9
foreach data_pin $data_pins {
    set flop [get_full_name [get_cells -of_objects $data_pin]]
    set clock_pin [get_pins [string map {[ \\[ ] \\]} $flop]/CLK]
    set arrivals {}
    foreach side {max min} {
        set path [find_timing_paths -unconstrained -from [get_ports presetn] -to $data_pin -path_delay $side]
        if {[llength $path] != 1} {
            puts "presetn_window: FAIL, no $side path from presetn to [get_full_name $data_pin]"
            exit 1
        }
        lappend arrivals [get_property $path arrival]
    }
    lassign $arrivals data_late data_early
    set clock_early [get_property $clock_pin arrival_min_rise]
    set clock_late [get_property $clock_pin arrival_max_rise]
    set early_boundary [expr {$clock_early - $data_late}]
    set late_boundary [expr {$clock_late - $data_early}]
    set earliest_boundary [expr {min($earliest_boundary, $early_boundary)}]
    set latest_boundary [expr {max($latest_boundary, $late_boundary)}]
    set verdict pass
    if {$early_boundary < -$window || $late_boundary > 0.0} {
        set verdict FAIL
        set failed 1
    }
    puts [format "presetn_window: %s %s presetn to [lindex [split [get_full_name $data_pin] /] end] %.3f to %.3f ns, clk_hi to clock %.3f to %.3f ns, boundaries %.3f to %.3f ns (window %.1f to 0) %s" \
        $::env(CORNER) $flop $data_early $data_late $clock_early $clock_late $early_boundary $late_boundary -$window $verdict]
}
puts [format "presetn_window: %s boundaries from %.3f to %.3f ns over %d registers" $::env(CORNER) $earliest_boundary $latest_boundary [llength $data_pins]]
if {$failed} {
    puts "presetn_window: FAIL"
    exit 1
}
puts "presetn_window: PASS"

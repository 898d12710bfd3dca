# Where presetn at the pins must fall to reach a capture register before
# clk_hi does, at one corner: for each named flop, the latest arrival from
# the presetn pin at its D pin against clk_hi's arrivals at its clock pin.
# The boundary (clock arrival less data arrival) must lie inside the window
# that the interface specification leaves free, from WINDOW_NS before the
# edge to the edge itself. Only the latest data arrival is read, so a
# shorter clear path could move the boundary nearer the edge.
source flow/settings.tcl
source flow/macro_libs.tcl
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach master $macro_masters {
    read_lef $::env(MACRO_DIR)/$master.lef
}
read_liberty [dict get [dict create slow $slow_lib fast $fast_lib] $::env(CORNER)]
read_macro_libs $::env(CORNER)
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# The timer leaves out reset-to-output arcs by default, and the clear is one
set sta_preset_clear_arcs_enabled 1
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc constraints/hprf.sdc
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set window $::env(WINDOW_NS)
set failed 0
foreach flop $::env(FLOPS) {
    set data_pin [get_pins $flop/D]
    set clock_pin [get_pins $flop/CLK]
    if {[llength $data_pin] != 1 || [llength $clock_pin] != 1} {
        puts "presetn_window: FAIL, no flop $flop"
        exit 1
    }
    set path [find_timing_paths -unconstrained -from [get_ports presetn] -to $data_pin -path_delay max]
    if {[llength $path] != 1} {
        puts "presetn_window: FAIL, no path from presetn to $flop/D"
        exit 1
    }
    set data_arrival [get_property $path arrival]
    set clock_early [get_property $clock_pin arrival_min_rise]
    set clock_late [get_property $clock_pin arrival_max_rise]
    set boundary [expr {$clock_late - $data_arrival}]
    set verdict pass
    if {$clock_early - $data_arrival < -$window || $boundary > 0.0} {
        set verdict FAIL
        set failed 1
    }
    puts [format "presetn_window: %s %s presetn to D %.3f ns, clk_hi to clock %.3f to %.3f ns, boundary %.3f ns (window %.1f to 0) %s" \
        $::env(CORNER) $flop $data_arrival $clock_early $clock_late $boundary -$window $verdict]
}
if {$failed} {
    puts "presetn_window: FAIL"
    exit 1
}
puts "presetn_window: PASS"

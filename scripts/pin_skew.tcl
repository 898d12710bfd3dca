# Hold margin between the clk_hi and clk_lo pins on the hand-off views at ff
#
# BPRF paths between the two clocks are timed as related clocks with aligned
# rising edges at the pins. A delay d of the capturing clock's pin takes d from
# the hold slack of every path into it, so the least hold slack of the paths
# that each clock launches into the other is the most its partner's pin may
# lag. The hand-off bprf.sdc already holds the hold uncertainty.
source flow/settings.tcl
source flow/macro_libs.tcl
set handoff $::env(HANDOFF_DIR)
set design $::env(DESIGN)
set corner ff_n40C_1v95

read_liberty $lib_dir/sky130_fd_sc_hd__$corner.lib
read_macro_libs $corner
read_verilog $handoff/$design.v
link_design $design
read_spef $handoff/${design}_$corner.spef
read_sdc $handoff/bprf.sdc

set failed 0
foreach {from to} {clk_lo clk_hi clk_hi clk_lo} {
    set paths [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] \
        -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        puts "pin_skew: FAIL, no hold path from $from to $to"
        set failed 1
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    puts [format "pin_skew: %s launches, %s captures: hold slack %.3f ns at %s, so %s may reach its pin up to %.3f ns after %s" \
        $from $to $slack $endpoint $to $slack $from]
    if {$slack <= 0} {
        set failed 1
    }
}
report_checks -path_delay min -from [get_clocks clk_lo] -to [get_clocks clk_hi] -digits 3
report_checks -path_delay min -from [get_clocks clk_hi] -to [get_clocks clk_lo] -digits 3
if {$failed} {
    puts "pin_skew: FAIL"
    exit 1
}
puts "pin_skew: PASS"

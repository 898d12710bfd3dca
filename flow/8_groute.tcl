source flow/settings.tcl
source flow/backend_settings.tcl
set build $::env(BUILD)

read_db $build/7_cts.odb
set ::clock_tree_built 1
source flow/timing.tcl
source flow/corner_rc.tcl

# Routing capacity. The lower layers carry the cell pins and the met1
# rails, so they are cut most.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Global route; overflow stops the step
foreach master $npc_padded_masters {
    set_placement_padding -masters $master -left $conb_padding -right $conb_padding
}
global_route -congestion_report_file $build/8_groute.congestion.rpt -verbose
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min

# Repair on the global routes at both corners
global_route -start_incremental
repair_design {*}$repair_design_options
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
# Timing repair sizes cells down and strings new buffers, so limits are
# repaired once more on what it left. The case analysis on the scan enable
# and test mode is lifted for it, because it hides the slew on their cones
# (test_mode reaches the capture mux at the west pins, 28 pins over the
# slew limit on the second layout of this round).
foreach sdc $::env(PLACE_SDCS) {
    set_mode [file rootname [file tail $sdc]]
    unset_case_analysis [get_ports {scan_en test_mode}]
}
repair_design {*}$repair_design_options
read_mode_constraints
detailed_placement
global_route -end_incremental -congestion_report_file $build/8_groute.congestion.rpt

# Antennas, with a margin for the detailed routes
repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_margin
check_antennas -report_file $build/8_groute.antenna.rpt
check_placement -verbose

estimate_parasitics -global_routing
foreach scene $scenes {
    report_checks -path_delay min_max -scenes $scene -format end -group_path_count 3 > $build/8_groute.$scene.rpt
}
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} > $build/8_groute.timing.rpt
report_checks -path_delay min -group_path_count 1 > $build/8_groute.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/8_groute.electrical.rpt
report_wns
report_tns
report_worst_slack -min
report_design_area

write_db $build/8_groute.odb
write_def $build/8_groute.def

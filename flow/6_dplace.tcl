source flow/settings.tcl
set build $::env(BUILD)

read_db $build/5_stitch.odb
source flow/timing.tcl

# Spare cells, made after scan stitching so that no chain takes their flops
source flow/spares.tcl

# A buffer on every port. Constant ports and clocks are left out: the scan
# enable gets its tree below and the clocks theirs.
buffer_ports -inputs -outputs

# Electrical repair. The scan enable and test mode are held constant in
# every mode, which hides the slew on their cones, so their case analysis
# is lifted until the tree is built and legalized.
foreach sdc $::env(PLACE_SDCS) {
    set_mode [file rootname [file tail $sdc]]
    unset_case_analysis [get_ports {scan_en test_mode}]
}
estimate_parasitics -placement
repair_design {*}$repair_design_options

# Legalize, then repair what the moves broke
foreach master $npc_padded_masters {
    set_placement_padding -masters $master -left $conb_padding -right $conb_padding
}
detailed_placement
improve_placement
estimate_parasitics -placement
repair_design {*}$repair_design_options
detailed_placement
check_placement -verbose

# Timing repair sees no slack on the scan enable tree and would shrink its
# cells to the smallest size, so the tree is kept as built from here on
proc fanout_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {__(buf|inv|bufbuf|bufinv)_[0-9]+$} [[$inst getMaster] getName]]} {
            continue
        }
        lappend found [$inst getName]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[fanout_buffers [$output getNet]]
            }
        }
    }
    return $found
}
set scan_enable_tree [fanout_buffers [[[ord::get_db_block] findBTerm scan_en] getNet]]
set_dont_touch [get_cells $scan_enable_tree]
puts "scan enable tree: [llength $scan_enable_tree] cells"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/6_dplace.electrical.rpt

read_mode_constraints

# Placed timing at both corners
estimate_parasitics -placement
foreach scene $scenes {
    report_checks -path_delay min_max -scenes $scene -format end -group_path_count 3 > $build/6_dplace.$scene.rpt
}
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} > $build/6_dplace.timing.rpt
report_checks -path_delay min -group_path_count 1 > $build/6_dplace.hold.rpt
report_scenes dplace
report_wns
report_tns
report_worst_slack -min
report_design_area

write_db $build/6_dplace.odb
write_def $build/6_dplace.def

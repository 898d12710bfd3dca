source flow/settings.tcl
set build $::env(BUILD)

read_db $build/3_pdn.odb
source flow/timing.tcl

# Starting utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "gplace: starting utilization %.1f%% (cells %.0f um2, core less macros %.0f um2)" \
    [expr {100 * $cell_area / ($core_area - $macro_area)}] $cell_area [expr {$core_area - $macro_area}]]

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
global_placement -timing_driven -density $place_density -random_seed $place_seed

# The front-end band has served global placement. The detailed placer takes
# any blockage as a hard one, so it goes, and its free space is left to the
# legalizer and to hold repair.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# Trial figures by scene
estimate_parasitics -placement
foreach scene $scenes {
    report_checks -path_delay max -scenes $scene -format end -group_path_count 3 > $build/4_gplace.$scene.rpt
}
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} > $build/4_gplace.timing.rpt
report_scenes gplace
report_wns
report_tns

write_db $build/4_gplace.odb
write_def $build/4_gplace.def

# ECO on the routed database: the last setup, hold and electrical misses
source flow/settings.tcl
source flow/backend_settings.tcl
source flow/trim_settings.tcl
source flow/scan.tcl
source flow/clock_roots.tcl
source flow/clock_trim.tcl
set build $::env(BUILD)

read_db $build/9_droute.odb
set ::clock_tree_built 1
source flow/timing.tcl
source flow/corner_rc.tcl
set block [ord::get_db_block]

# Extracted wires of the route at both corners
foreach scene $scenes {
    read_spef -corner $scene $build/9_droute.[lindex [split $scene _] end].spef
}

# Worst setup and hold slack over every scene, and the count of slew,
# capacitance and fanout misses
proc misses {} {
    with_output_to_variable text {report_worst_slack -max}
    regexp {worst slack max (\S+)} $text -> setup
    with_output_to_variable text {report_worst_slack -min}
    regexp {worst slack min (\S+)} $text -> hold
    foreach sdc $::env(PLACE_SDCS) {
        set_mode [file rootname [file tail $sdc]]
        unset_case_analysis [get_ports {scan_en test_mode}]
    }
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    set electrical [regexp -all -line {\(VIOLATED\)} $text]
    read_mode_constraints
    return [list $setup $hold $electrical]
}
lassign [misses] setup hold electrical
puts [format "eco: before, setup %.3f ns, hold %.3f ns, %d electrical misses" $setup $hold $electrical]

# Masters are noted first, so that only new and resized cells move in
# legalization
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Clock trim of the core and capture trees on the extracted wires, ahead of
# timing repair, which then sees the padded tree
set roots {}
dict for {root kind} [name_roots [sinks_by_root]] {
    if {$kind in {core capture}} {
        lappend roots [$block findInst $root]
    }
}
if {[llength $roots] != 2} {
    error "eco: [llength $roots] core and capture roots found, not 2"
}
set trim_scenes [lsearch -all -inline -not [lsearch -all -inline $scenes *_slow] scan_shift*]
unset_dont_use $trim_pad_cells
set pads [clock_trim $roots $trim_scenes]
set_dont_use $trim_pad_cells

if {![llength $pads] && $setup >= 0 && $hold >= 0 && $electrical == 0} {
    puts "eco: nothing to repair"
    global_route -end_incremental
    write_db $build/11_eco.odb
    write_def $build/11_eco.def

    # The wires are those of the detailed route, so its parasitics stand for
    # this stage's, which the checks on the routed netlist read
    foreach corner {slow fast} {
        file copy -force $build/9_droute.$corner.spef $build/11_eco.$corner.spef
    }
    foreach scene $scenes {
        report_checks -path_delay min_max -scenes $scene -format end -group_path_count 3 > $build/11_eco.$scene.rpt
    }
    puts [format "eco: after, setup %.3f ns, hold %.3f ns, %d electrical misses" $setup $hold $electrical]
    exit
}

# Repairs on the extracted wires
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_cells

# Limits last, with the case analysis on the scan enable and test mode
# lifted, since it hides the slew on their cones
foreach sdc $::env(PLACE_SDCS) {
    set_mode [file rootname [file tail $sdc]]
    unset_case_analysis [get_ports {scan_en test_mode}]
}
repair_design {*}$repair_design_options
read_mode_constraints

set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
foreach master $npc_padded_masters {
    set_placement_padding -masters $master -left $conb_padding -right $conb_padding
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets on changed cells lose their wires and are routed again
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts [format "eco: %d cells new or resized, %d nets to route again" [llength $changed] [dict size $nets]]
global_route -end_incremental

# Antennas on the new global routes, with the diodes legalized before the
# detailed route, and once more on what that route left
proc eco_antennas {} {
    repair_antennas $::antenna_diode -iterations 5 -ratio_margin $::antenna_margin
    foreach master $::npc_padded_masters {
        set_placement_padding -masters $master -left $::conb_padding -right $::conb_padding
    }
    detailed_placement
}
eco_antennas
detailed_route -output_drc $build/11_eco.drc.rpt \
    -bottom_routing_layer $signal_min_layer -top_routing_layer $signal_max_layer -verbose 1
set antennas [check_antennas -report_file $build/11_eco.antenna.rpt]
if {$antennas > 0} {
    eco_antennas
    detailed_route -output_drc $build/11_eco.drc.rpt \
        -bottom_routing_layer $signal_min_layer -top_routing_layer $signal_max_layer -verbose 1
    check_antennas -report_file $build/11_eco.antenna.rpt
}
check_placement -verbose

write_db $build/11_eco.odb
write_def $build/11_eco.def

# Timing on the new wires
foreach corner {slow fast} {
    extract_parasitics -ext_model_file [dict get $rc_rules $corner]
    write_spef $build/11_eco.$corner.spef
}
foreach scene $scenes {
    read_spef -corner $scene $build/11_eco.[lindex [split $scene _] end].spef
}
foreach scene $scenes {
    report_checks -path_delay min_max -scenes $scene -format end -group_path_count 3 > $build/11_eco.$scene.rpt
}
trim_report $roots $trim_scenes "after the route"
lassign [misses] setup hold electrical
puts [format "eco: after, setup %.3f ns, hold %.3f ns, %d electrical misses" $setup $hold $electrical]

# Metal revision on a routed layout: spares and wiring only
source flow/settings.tcl
source flow/backend_settings.tcl
set build $::env(BUILD)
set base $::env(ECO_START)
set table_file $::env(METAL_TABLE)

read_db $base/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Timing on the base layout's extracted wires, for the router's view of slack
set ::clock_tree_built 1
source flow/timing.tcl
source flow/corner_rc.tcl
foreach scene $scenes {
    read_spef -corner $scene $base/$::env(ECO_START_SPEF).[lindex [split $scene _] end].spef
}

# Cells and places of the base, which the change must keep
set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Change table
set rows {}
set near [dict create]
set in [open $table_file]
set line_number 0
while {[gets $in line] >= 0} {
    incr line_number
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words] || [string match "#*" [lindex $words 0]]} {
        continue
    }
    lassign $words kind group name
    switch -- $kind {
        spare {
            set master [lindex $words 3]
            set pins [lrange $words 4 end]
        }
        rewire {
            set master ""
            set pins [lrange $words 3 end]
        }
        near {
            dict set near $group $name
            continue
        }
        default {
            error "metal_eco: $table_file:$line_number: unknown row '$line'"
        }
    }
    set connections {}
    foreach pin $pins {
        if {![regexp {^([^=]+)=(.+)$} $pin -> pin_name net_name]} {
            error "metal_eco: $table_file:$line_number: cannot read '$pin'"
        }
        lappend connections $pin_name $net_name
    }
    lappend rows [list $kind $group $name $master $connections]
}
close $in

# Islands: the spares of each, the tie cell and its net. A spare is free
# while every input sits on the tie net and its output is open.
set islands [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(\d+)$} [$inst getName] -> island index]} {
        continue
    }
    dict lappend islands $island $inst
}
if {![dict size $islands]} {
    error "metal_eco: no spare islands in $base/final.odb"
}
proc spare_is_free {inst} {
    set island [lindex [split [$inst getName] _] 1]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL" || [$net getName] ne "spare_${island}_lo"} {
                return 0
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            return 0
        }
    }
    return 1
}
proc island_centre {insts} {
    set xs {}
    set ys {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Each group takes the island nearest the centre of the pins on the nets
# that it joins, among those with a free spare of every master it needs
set choice [dict create]
set groups {}
foreach row $rows {
    if {[lindex $row 1] ni $groups} {
        lappend groups [lindex $row 1]
    }
}
foreach group $groups {
    set needs [dict create]
    set xs {}
    set ys {}
    foreach row $rows {
        lassign $row kind row_group name master connections
        if {$row_group ne $group} {
            continue
        }
        if {$kind eq "spare"} {
            dict incr needs $master
        } else {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "metal_eco: no cell $name"
            }
            lassign [island_centre [list $inst]] x y
            lappend xs $x
            lappend ys $y
        }
        foreach {pin net_name} $connections {
            if {[string match eco_* $net_name] || [string match @* $net_name]} {
                continue
            }
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                error "metal_eco: no net $net_name"
            }
            foreach iterm [$net getITerms] {
                lassign [island_centre [list [$iterm getInst]]] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    set gx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set gy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    if {[dict exists $near $group]} {
        set anchor [$block findInst [dict get $near $group]]
        if {$anchor eq "NULL"} {
            error "metal_eco: no cell [dict get $near $group] for group $group"
        }
        lassign [island_centre [list $anchor]] gx gy
    }
    set best ""
    set best_distance inf
    dict for {island insts} $islands {
        if {$island in [dict values $choice]} {
            continue
        }
        set free [dict create]
        foreach inst $insts {
            if {[spare_is_free $inst]} {
                dict incr free [[$inst getMaster] getName]
            }
        }
        set enough 1
        dict for {master count} $needs {
            if {![dict exists $free $master] || [dict get $free $master] < $count} {
                set enough 0
            }
        }
        if {!$enough} {
            continue
        }
        lassign [island_centre $insts] x y
        set distance [expr {abs($x - $gx) + abs($y - $gy)}]
        if {$distance < $best_distance} {
            set best $island
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "metal_eco: no island holds the spares of group $group: $needs"
    }
    dict set choice $group $best
    lassign [island_centre [dict get $islands $best]] x y
    puts [format "metal_eco: group %s takes island %s at (%.1f, %.1f) um, %.1f um from %s at (%.1f, %.1f)" \
        $group $best [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($best_distance) / $dbu}] \
        [expr {[dict exists $near $group] ? [dict get $near $group] : "the centre of its pins"}] [expr {double($gx) / $dbu}] [expr {double($gy) / $dbu}]]
}

# Slack of every path group through the existing nets that the change
# touches, on the base layout, to set against the same after the change
proc existing_touched_nets {} {
    set names {}
    foreach row $::rows {
        foreach {pin net_name} [lindex $row 4] {
            if {![string match eco_* $net_name] && ![string match @* $net_name]} {
                lappend names $net_name
            }
        }
        if {[lindex $row 0] eq "rewire"} {
            set inst [[ord::get_db_block] findInst [lindex $row 2]]
            foreach {pin net_name} [lindex $row 4] {
                lappend names [[[$inst findITerm $pin] getNet] getName]
            }
        }
    }
    return [lsort -unique $names]
}
proc report_touched {label nets} {
    foreach scene $::scenes {
        foreach delay {max min} {
            with_output_to_variable text {
                report_checks -path_delay $delay -scenes $scene -through [get_nets $nets] -group_path_count 100 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint -format end
            }
            foreach line [split $text \n] {
                if {[regexp {^(\S+)\s.*\s(-?\d+\.\d+)\s*\(?(MET|VIOLATED)} $line -> endpoint slack]} {
                    puts "metal_eco: $label $scene $delay $endpoint $slack"
                }
            }
        }
    }
}
set existing_nets [existing_touched_nets]
report_touched base $existing_nets

# Every wire of a net whose pins change is taken off and routed again
global_route -start_incremental
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}
proc net_for {name island} {
    set block [ord::get_db_block]
    if {$name eq "@HI"} {
        set tie [$block findInst spare_${island}_[expr {[llength [dict get $::islands $island]] - 1}]]
        set iterm [$tie findITerm HI]
        if {$iterm eq "NULL"} {
            error "metal_eco: island $island has no tie cell with an HI output"
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block spare_${island}_hi]
            $tie setDoNotTouch 0
            $iterm connect $net
            $tie setDoNotTouch 1
        }
        return $net
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        if {![string match eco_* $name]} {
            error "metal_eco: no net $name"
        }
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

set used {}
set held [dict create]
foreach row $rows {
    lassign $row kind group name master connections
    set island [dict get $choice $group]
    if {$kind eq "spare"} {
        set inst ""
        foreach candidate [dict get $islands $island] {
            if {[[$candidate getMaster] getName] eq $master && [spare_is_free $candidate]} {
                set inst $candidate
                break
            }
        }
        if {$inst eq ""} {
            error "metal_eco: island $island has no free $master for $name"
        }
        $inst setDoNotTouch 0
        touch [$block findNet spare_${island}_lo]
    } else {
        set inst [$block findInst $name]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
    }
    foreach {pin net_name} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "metal_eco: [$inst getName] has no pin $pin"
        }
        set net [net_for $net_name $island]
        set old [$iterm getNet]
        foreach changed [list $old $net] {
            if {$changed ne "NULL" && ![dict exists $held [$changed getName]]} {
                dict set held [$changed getName] [$changed isDoNotTouch]
            }
        }
        if {$old ne "NULL"} {
            touch $old
            $old setDoNotTouch 0
        }
        touch $net
        $net setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
    }
    if {$kind ne "spare"} {
        $inst setDoNotTouch $kept
    }
    if {$kind eq "spare"} {
        $inst setDoNotTouch 1
        lappend used [list $name [$inst getName] $island $master $connections]
    }
    set box [$inst getBBox]
    puts [format "metal_eco: %s %s (%s) at (%.2f, %.2f) um: %s" $kind [$inst getName] \
        [expr {$kind eq "spare" ? "$name, island $island" : "existing cell"}] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $connections]
}
# Nets keep their dont_touch setting of the base; new nets and the tie
# cells' nets are kept from later repair like the spares
dict for {name net} $touched {
    if {[dict exists $held $name] && [dict get $held $name]} {
        $net setDoNotTouch 1
    } elseif {[string match eco_* $name] || [regexp {^spare_\d+_(lo|hi)$} $name]} {
        $net setDoNotTouch 1
    }
}

dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts [format "metal_eco: %d spares used, %d nets to route: %s" [llength $used] [dict size $touched] \
    [lsort [dict keys $touched]]]
global_route -end_incremental

# Antennas are cured by metal bridges only, since diodes would be new cells
detailed_route -output_drc $build/12_metal_eco.drc.rpt -bridge_antennas \
    -bottom_routing_layer $signal_min_layer -top_routing_layer $signal_max_layer -verbose 1
set antennas [check_antennas -report_file $build/12_metal_eco.antenna.rpt]
if {$antennas > 0} {
    error "metal_eco: $antennas antenna violations after the route"
}
set opens [check_wiring]
if {$opens > 0} {
    error "metal_eco: $opens wiring faults after the route"
}
check_placement -verbose
if {[llength [$block getInsts]] != [dict size $base_cells]} {
    error "metal_eco: [llength [$block getInsts]] cells after the route, [dict size $base_cells] in the base"
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name] || [dict get $base_cells $name] ne \
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        error "metal_eco: cell $name is new, resized or moved"
    }
}
puts "metal_eco: [dict size $base_cells] cells, none added, removed, resized or moved"

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build/final.v

# Timing of the changed paths on extracted wires, in every scene
foreach corner {slow fast} {
    extract_parasitics -ext_model_file [dict get $rc_rules $corner]
    write_spef $build/12_metal_eco.$corner.spef
}
foreach scene $scenes {
    read_spef -corner $scene $build/12_metal_eco.[lindex [split $scene _] end].spef
}
set eco_nets [get_nets [lsearch -all -inline [dict keys $touched] eco_*]]
foreach scene $scenes {
    report_checks -path_delay min_max -scenes $scene -through $eco_nets -group_path_count 4 \
        -fields {slew cap fanout} > $build/12_metal_eco.$scene.rpt
}
report_touched after [concat $existing_nets [lsearch -all -inline [dict keys $touched] eco_*]]
with_output_to_variable text {report_worst_slack -max}
puts "metal_eco: whole design, $text"
with_output_to_variable text {report_worst_slack -min}
puts "metal_eco: whole design, $text"

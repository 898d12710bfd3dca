# Spare-cell islands for metal-only changes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Masters, the tie cell last
set island_masters {}
foreach {name count} $spare_cells {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no master $name"
    }
    lappend island_masters {*}[lrepeat $count $master]
}
set tie_master [[ord::get_db] findMaster $spare_tie_cell]
if {$tie_master eq "NULL" || [$tie_master findMTerm LO] eq "NULL"} {
    error "spares: no tie cell $spare_tie_cell with an LO output"
}
lappend island_masters $tie_master

# Offsets of the cells in an island, filled row by row
set row_height [$tie_master getHeight]
set total_width 0
foreach master $island_masters {
    incr total_width [$master getWidth]
}
set row_limit [expr {int(ceil(double($total_width) / $spare_island_rows))}]
set offsets {}
set x 0
set y 0
set island_width 0
foreach master $island_masters {
    if {$x >= $row_limit} {
        set x 0
        incr y $row_height
    }
    lappend offsets [list $x $y]
    incr x [$master getWidth]
    set island_width [expr {max($island_width, $x)}]
}
set island_height [expr {$y + $row_height}]

# Placed standard cells, their area, and a sample of their centres
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} {
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set box [$inst getBBox]
    lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set step [expr {max(1, [llength $cells] / 5000)}]
set points {}
for {set i 0} {$i < [llength $cells]} {incr i $step} {
    lappend points [lindex $cells $i]
}
if {[llength $points] < $spare_islands} {
    error "spares: [llength $points] placed cells for $spare_islands islands"
}

# Seeds in bands of equal cell count, spread along each band by count
set bands [expr {max(1, int(round(sqrt($spare_islands))))}]
set by_y [lsort -integer -index 1 $points]
set centres {}
for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * [llength $by_y] / $bands}]
    set last [expr {($band + 1) * [llength $by_y] / $bands - 1}]
    set members [lsort -integer -index 0 [lrange $by_y $first $last]]
    set seeds [expr {($band + 1) * $spare_islands / $bands - $band * $spare_islands / $bands}]
    for {set i 0} {$i < $seeds} {incr i} {
        lappend centres [lindex $members [expr {(2 * $i + 1) * [llength $members] / (2 * $seeds)}]]
    }
}

# Lloyd rounds on the sample
proc nearest_centre {x y centres} {
    set best 0
    set best_distance inf
    set index 0
    foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}
for {set round 0} {$round < 15} {incr round} {
    set sums [lrepeat $spare_islands {0 0 0}]
    foreach point $points {
        lassign $point x y
        set index [nearest_centre $x $y $centres]
        lassign [lindex $sums $index] sx sy count
        lset sums $index [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
    }
    set moved {}
    foreach sum $sums centre $centres {
        lassign $sum sx sy count
        lappend moved [expr {$count ? [list [expr {$sx / $count}] [expr {$sy / $count}]] : $centre}]
    }
    set centres $moved
}
set members [lrepeat $spare_islands {}]
foreach point $points {
    set index [nearest_centre {*}$point $centres]
    lset members $index [concat [lindex $members $index] [list $point]]
}

# Areas closed to islands: macros with their clearance, and full blockages
set closed {}
set clearance [expr {round($spare_macro_clearance * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend closed [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
            [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == 0} {
        set box [$blockage getBBox]
        lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Row spans by their lower edge
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Island rows at an anchor, {y orient} each, or empty where a row is missing
proc island_rows {x0 y0} {
    set found {}
    for {set y $y0} {$y < $y0 + $::island_height} {incr y $::row_height} {
        set orient ""
        if {[dict exists $::row_spans $y]} {
            foreach span [dict get $::row_spans $y] {
                lassign $span low high row_orient
                if {$low <= $x0 && $x0 + $::island_width <= $high} {
                    set orient $row_orient
                }
            }
        }
        if {$orient eq ""} {
            return {}
        }
        lappend found [list $y $orient]
    }
    return $found
}

# An island stands on the first point of its cluster, nearest the centre
# first, where it fits in rows, keeps out of the closed areas and overlaps
# no other island. A cluster in a channel between keep-outs may have no such
# point, and its island then takes the nearest free point of any cluster.
set anchors {}
for {set island 0} {$island < $spare_islands} {incr island} {
    lassign [lindex $centres $island] cx cy
    set candidates [list [list $cx $cy 0]]
    foreach point [lindex $members $island] {
        lassign $point x y
        lappend candidates [list $x $y [expr {abs($x - $cx) + abs($y - $cy)}]]
    }
    set nearby {}
    foreach point $points {
        lassign $point x y
        lappend nearby [list $x $y [expr {abs($x - $cx) + abs($y - $cy)}]]
    }
    set anchor {}
    foreach candidate [concat [lsort -integer -index 2 $candidates] [lsort -integer -index 2 $nearby]] {
        lassign $candidate x y
        set x0 [expr {[$core xMin] + round(double($x - $island_width / 2 - [$core xMin]) / $site_width) * $site_width}]
        set y0 [expr {[$core yMin] + round(double($y - $island_height / 2 - [$core yMin]) / $row_height) * $row_height}]
        set x1 [expr {$x0 + $island_width}]
        set y1 [expr {$y0 + $island_height}]
        set free 1
        foreach box [concat $closed [lmap placed $anchors {lindex $placed 2}]] {
            lassign $box bx0 by0 bx1 by1
            if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} {
                set free 0
                break
            }
        }
        if {$free} {
            set rows [island_rows $x0 $y0]
            if {[llength $rows]} {
                set anchor [list $x0 $rows [list $x0 $y0 $x1 $y1]]
                break
            }
        }
    }
    if {![llength $anchor]} {
        error "spares: no room for island $island near [format "%.1f %.1f" [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]] um"
    }
    lappend anchors $anchor
}

# Islands, every input on the tie cell's LO output. The gates, tie cells
# and tie nets are kept from repair, but the flops are left free, since the
# clock tree builder stops at a dont_touch flop.
set spare_cells_made {}
set kept {}
set tie_nets {}
set spare_area 0.0
set island 0
foreach anchor $anchors {
    lassign $anchor x0 rows
    set net [odb::dbNet_create $block spare_${island}_lo]
    lappend tie_nets [$net getName]
    set index 0
    foreach master $island_masters offset $offsets {
        set name spare_${island}_$index
        set inst [odb::dbInst_create $block $master $name]
        if {$inst eq "NULL"} {
            error "spares: cannot create $name"
        }
        if {$master eq $tie_master} {
            [$inst findITerm LO] connect $net
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $net
                }
            }
        }
        lassign $offset dx dy
        lassign [lindex $rows [expr {$dy / $row_height}]] y orient
        $inst setOrient $orient
        $inst setLocation [expr {$x0 + $dx}] $y
        $inst setPlacementStatus PLACED
        if {![$master isSequential]} {
            lappend kept $name
        }
        lappend spare_cells_made $name
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr index
    }
    incr island
}

# Supply pins, which new instances lack until connected
global_connect

set_dont_touch [get_cells $kept]
set_dont_touch [get_nets $tie_nets]
puts [format "spares: %d islands, %d cells, %.0f um2 (%.2f%% of the standard-cell area)" \
    $spare_islands [llength $spare_cells_made] $spare_area [expr {100.0 * $spare_area / $cell_area}]]

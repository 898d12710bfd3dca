source flow/settings.tcl
source flow/scan.tcl
set build $::env(BUILD)

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $::env(MACRO_DIR)/$master.lef
}
read_verilog $build/synth.v
link_design $::env(DESIGN)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell area with every flop at its scan twin's size
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        continue
    }
    if {[scan_candidate $inst]} {
        set master [$db findMaster [scan_twin $master]]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Core from utilization and aspect
set site_object [[lindex [$db getLibs] 0] findSite $site]
foreach lib [$db getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set site_object [$lib findSite $site]
    }
}
set site_width [expr {double([$site_object getWidth]) / $dbu}]
set row_height [expr {double([$site_object getHeight]) / $dbu}]
set core_target [expr {$macro_area + $cell_area / $core_utilization}]
set core_width [expr {round(sqrt($core_target * $core_aspect) / $site_width) * $site_width}]
set core_height [expr {round($core_target / $core_width / $row_height) * $row_height}]
set margin [expr {round($core_margin / $row_height) * $row_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/make_tracks.tcl

set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
    $cell_area $macro_area [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}]]

# Macros by master, in name order
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set cir_macros [macros_of sky130_sram_2kbyte_1rw1r_32x512_8]
set softbuf_macros [macros_of sky130_sram_1kbyte_1rw1r_8x1024_8]
set survivor_macros [macros_of sky130_sram_1kbyte_1rw1r_32x256_8]

proc macro_width {inst} {
    return [expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc macro_height {inst} {
    return [expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Puts a macro with its port-0 edge (south in R0) toward the band: north
# wall R0, south wall MX. Each top edge lies 0.8 um above a multiple of
# 6.9 um, where the SRAM pins route cleanly.
proc place_sram {inst x y_low y_high orientation} {
    set height [macro_height $inst]
    set x [expr {round($x / $::site_width) * $::site_width}]
    if {$y_high ne ""} {
        set top [expr {floor(($y_high - 0.8) / 6.9) * 6.9 + 0.8}]
    } else {
        set top [expr {ceil(($y_low + $height - 0.8) / 6.9) * 6.9 + 0.8}]
    }
    place_macro -macro_name [$inst getName] -location [list $x [expr {$top - $height}]] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lappend ::placed_macros $inst
}
set placed_macros {}

proc right_of {inst} {
    return [expr {double([[$inst getBBox] xMax]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc bottom_of {inst} {
    return [expr {double([[$inst getBBox] yMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# North wall: one CIR macro at the west with the pin channel east of it,
# and the soft buffer banks from the east corner inward; what the wall has
# to spare widens the channel
lassign $cir_macros cir_north cir_south
place_sram $cir_north [expr {$core_lx + $macro_edge_gap}] "" $core_uy R0
set channel_lx [right_of $cir_north]
set channel_ux [expr {$channel_lx + $cir_channel}]
set x_east $core_ux
foreach inst [lreverse $softbuf_macros] {
    set x [expr {$x_east - [macro_width $inst]}]
    place_sram $inst $x "" $core_uy R0
    set x_east [expr {$x - $macro_gap}]
}
if {$x_east + $macro_gap < $channel_ux} {
    error [format "floorplan: north wall short by %.1f um" [expr {$channel_ux - $x_east - $macro_gap}]]
}

# South wall: the other CIR macro at the west, survivors of the second
# bank from the east corner inward
place_sram $cir_south [expr {$core_lx + $macro_edge_gap}] $core_ly "" MX
set half [expr {[llength $survivor_macros] / 2}]
set lower_survivors [lrange $survivor_macros $half end]
set upper_survivors [lrange $survivor_macros 0 $half-1]
set x_east $core_ux
foreach inst $lower_survivors {
    set x [expr {$x_east - [macro_width $inst]}]
    place_sram $inst $x $core_ly "" MX
    set x_east [expr {$x - $macro_gap}]
}
if {$x_east < [right_of $cir_south]} {
    error [format "floorplan: south wall short by %.1f um" [expr {[right_of $cir_south] - $x_east}]]
}

# Survivors of the first bank stand over the second's, port edges facing
# across the courtyard that holds the ACS array, and clear of the banks by
# a channel for the banks' pins. The wider gap between them carries the
# soft values from that channel down to the courtyard.
set bank_bottom $core_uy
foreach inst $softbuf_macros {
    set bank_bottom [expr {min($bank_bottom, [bottom_of $inst])}]
}
set x_east $core_ux
foreach inst $upper_survivors {
    set x [expr {$x_east - [macro_width $inst]}]
    place_sram $inst $x "" [expr {$bank_bottom - $bank_channel}] R0
    set x_east [expr {$x - $tier_gap}]
}
set courtyard_low [expr {double([[[lindex $lower_survivors 0] getBBox] yMax]) / $dbu}]
set courtyard_high [bottom_of [lindex $upper_survivors 0]]
if {$courtyard_high - $courtyard_low < 2 * $macro_halo} {
    error [format "floorplan: no courtyard between the survivors (%.1f um)" [expr {$courtyard_high - $courtyard_low}]]
}
puts [format "floorplan: ACS courtyard %.1f um high, west band %.1f um high" \
    [expr {$courtyard_high - $courtyard_low}] \
    [expr {[bottom_of $cir_north] - double([[$cir_south getBBox] yMax]) / $dbu}]]

foreach inst $placed_macros {
    set box [$inst getBBox]
    puts [format "macro %-28s %-3s %8.2f %8.2f %8.2f %8.2f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Gaps between wall macros lose their rows and get a hard blockage; the
# channel mouth in the band gets a soft one
proc cut_rows_in {lx ly ux uy} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= $lx || [$box xMin] >= $ux || [$box yMax] <= $ly || [$box yMin] >= $uy} {
            continue
        }
        set name [$row getName]
        set site [$row getSite]
        set pitch [$row getSpacing]
        set orient [$row getOrient]
        set x_low [$box xMin]
        set x_high [$box xMax]
        set y [$box yMin]
        odb::dbRow_destroy $row
        set left [expr {($lx - $x_low) / $pitch}]
        if {$left > 0} {
            odb::dbRow_create $block ${name}_w $site $x_low $y $orient HORIZONTAL $left $pitch
        }
        set start [expr {$x_low + int(ceil(double($ux - $x_low) / $pitch)) * $pitch}]
        set right [expr {($x_high - $start) / $pitch}]
        if {$right > 0} {
            odb::dbRow_create $block ${name}_e $site $start $y $orient HORIZONTAL $right $pitch
        }
    }
}
set halo [expr {round($macro_halo * $dbu)}]
set mouth_depth [expr {round(($macro_halo + $channel_blockage_depth) * $dbu)}]
foreach wall {north south} {
    set spans {}
    foreach inst $placed_macros {
        set box [$inst getBBox]
        set touches [expr {$wall eq "north" ? [$box yMax] >= [$core yMax] - 10 * $dbu : [$box yMin] <= [$core yMin] + 10 * $dbu}]
        if {$touches} {
            lappend spans [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
    }
    set spans [lsort -integer -index 0 $spans]
    for {set i 1} {$i < [llength $spans]} {incr i} {
        lassign [lindex $spans $i-1] - gap_lx low_a high_a
        lassign [lindex $spans $i] gap_ux - low_b high_b
        if {$gap_ux - $gap_lx > $bay_width * $dbu} {
            continue
        }
        if {$wall eq "north"} {
            set mouth [expr {max($low_a, $low_b)}]
            cut_rows_in $gap_lx $mouth $gap_ux [$core yMax]
            odb::dbBlockage_create $block $gap_lx $mouth $gap_ux [$core yMax]
            set soft [odb::dbBlockage_create $block [expr {$gap_lx - $halo}] [expr {$mouth - $mouth_depth}] \
                [expr {$gap_ux + $halo}] $mouth]
        } else {
            set mouth [expr {min($high_a, $high_b)}]
            cut_rows_in $gap_lx [$core yMin] $gap_ux $mouth
            odb::dbBlockage_create $block $gap_lx [$core yMin] $gap_ux $mouth
            set soft [odb::dbBlockage_create $block [expr {$gap_lx - $halo}] $mouth \
                [expr {$gap_ux + $halo}] [expr {$mouth + $mouth_depth}]]
        }
        $soft setSoft
    }
}

# The channel between the upper survivors and the banks carries the banks'
# pins, so global placement keeps out of it
set channel_low [expr {[[[lindex $upper_survivors 0] getBBox] yMax] + $halo}]
set soft [odb::dbBlockage_create $block [expr {[[[lindex $upper_survivors end] getBBox] xMin] - $halo}] \
    $channel_low [$core xMax] [expr {round($bank_bottom * $dbu) - $halo}]]
$soft setSoft

# So do the gaps between the upper survivors, with their mouth in the courtyard
for {set i 1} {$i < [llength $upper_survivors]} {incr i} {
    set east_box [[lindex $upper_survivors $i-1] getBBox]
    set west_box [[lindex $upper_survivors $i] getBBox]
    set soft [odb::dbBlockage_create $block [expr {[$west_box xMax] + $halo}] \
        [expr {[$west_box yMin] - $mouth_depth}] [expr {[$east_box xMin] - $halo}] $channel_low]
    $soft setSoft
}

# Taps; rows within the keep-out are cut
tapcell -distance $tap_distance -tapcell_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# A row piece between two keep-outs can be too short for a tap, and a cell
# legalized there sits on an untapped well, so such pieces are dropped
set taps_by_y [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        lassign [$inst getLocation] x y
        dict lappend taps_by_y $y $x
    }
}
set dropped 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set tapped 0
    foreach x [expr {[dict exists $taps_by_y [$box yMin]] ? [dict get $taps_by_y [$box yMin]] : {}}] {
        if {$x >= [$box xMin] && $x < [$box xMax]} {
            set tapped 1
            break
        }
    }
    if {!$tapped} {
        odb::dbRow_destroy $row
        incr dropped
    }
}
puts "floorplan: $dropped row pieces without a tap dropped"

# Pins by edge, in the widest opening between macros near that edge
proc widest_opening {axis near_low near_high low high} {
    if {$axis eq "y"} {
        set across {xMin xMax}
        set along {yMin yMax}
    } else {
        set across {yMin yMax}
        set along {xMin xMax}
    }
    set spans {}
    foreach inst $::placed_macros {
        set box [$inst getBBox]
        if {[$box [lindex $across 1]] <= $near_low * $::dbu || [$box [lindex $across 0]] >= $near_high * $::dbu} {
            continue
        }
        lappend spans [list [expr {double([$box [lindex $along 0]]) / $::dbu}] \
            [expr {double([$box [lindex $along 1]]) / $::dbu}]]
    }
    set best [list $low $low]
    set previous $low
    foreach span [concat [lsort -real -index 0 $spans] [list [list $high $high]]] {
        lassign $span span_low span_high
        if {$span_low - $previous > [lindex $best 1] - [lindex $best 0]} {
            set best [list $previous $span_low]
        }
        set previous [expr {max($previous, $span_high)}]
    }
    return $best
}
lassign [widest_opening y $core_lx [expr {$core_lx + $bay_width}] $core_ly $core_uy] west_low west_high
lassign [widest_opening y [expr {$core_ux - $bay_width}] $core_ux $core_ly $core_uy] east_low east_high
lassign [widest_opening x $core_ly [expr {$core_ly + $bay_width}] $core_lx $core_ux] south_low south_high
set west_low [expr {$west_low + $macro_halo}]
set west_high [expr {$west_high - $macro_halo}]
set east_low [expr {$east_low + $macro_halo}]
set east_high [expr {$east_high - $macro_halo}]
set regions [dict create \
    west [list left $west_low $west_high] \
    east [list right $east_low $east_high] \
    north [list top $channel_lx $channel_ux] \
    south [list bottom $south_low $south_high]]
foreach {edge patterns} $pin_edges {
    lassign [dict get $regions $edge] side low high
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    puts [format "pins %-5s %4d on %s %.1f-%.1f" $edge [llength $names] $side $low $high]
    if {![dict exists $pin_spread $edge]} {
        set_io_pin_constraint -pin_names $names -region [format "%s:%.2f-%.2f" $side $low $high]
        continue
    }

    # Groups of eight in name order, side by side over the middle of the
    # opening. Left to themselves the front-end pins land within 70 um and
    # their wires crowd the band's edge.
    set names [lsort -dictionary $names]
    set middle [expr {($low + $high) / 2}]
    set low [expr {max($low, $middle - [dict get $pin_spread $edge] / 2)}]
    set high [expr {min($high, $middle + [dict get $pin_spread $edge] / 2)}]
    set groups [expr {int(ceil([llength $names] / 8.0))}]
    set step [expr {($high - $low) / $groups}]
    for {set i 0} {$i < $groups} {incr i} {
        set_io_pin_constraint -pin_names [lrange $names [expr {8 * $i}] [expr {8 * $i + 7}]] \
            -region [format "%s:%.2f-%.2f" $side [expr {$low + $i * $step}] [expr {$low + ($i + 1) * $step}]]
    }
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layers_vertical \
    -min_distance 1 -min_distance_in_tracks

# Room for the front-end hold delay cells beside the west pins. The band
# in front of the fe_data pins is kept partly empty, since hold repair puts
# several delay cells on each bit there and twice found the rows full.
set front_low inf
set front_high -inf
foreach port [$block getBTerms] {
    if {[string match fe_data* [$port getName]]} {
        set box [[lindex [$port getBPins] 0] getBBox]
        set front_low [expr {min($front_low, [$box yMin])}]
        set front_high [expr {max($front_high, [$box yMax])}]
    }
}
set band [odb::dbBlockage_create $block [$core xMin] [expr {round($front_low - $front_band_margin * $dbu)}] \
    [expr {round([$core xMin] + $front_band_depth * $dbu)}] [expr {round($front_high + $front_band_margin * $dbu)}]]
$band setMaxDensity $front_band_density
puts [format "floorplan: front-end band %.1f um deep, %.1f-%.1f um, at most %d%% cells" $front_band_depth \
    [expr {$front_low / $dbu - $front_band_margin}] [expr {$front_high / $dbu + $front_band_margin}] $front_band_density]

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def

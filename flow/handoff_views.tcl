# Abstract and netlist (VIEW=abstract), or one corner's timing view (VIEW=CORNER)
source flow/settings.tcl
source flow/macro_libs.tcl
source flow/backend_settings.tcl
set view $::env(VIEW)
set out_dir $::env(HANDOFF_DIR)

source flow/handoff_corners.tcl

read_db $::env(HANDOFF_FROM)
set block [ord::get_db_block]
set routed [routed_nets $block]
puts "views: $routed routed signal nets in $::env(HANDOFF_FROM)"

# Abstract and netlist. The abstract closes every layer in use, met5 too,
# although the only met5 shapes are the supply straps, which are pins. The
# met5 cover is taken out so that the chip can route over the block between
# the straps, once the database shows that nothing else is on met5.
if {$view eq "abstract"} {
    set top_layer met5
    set faults {}
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
            continue
        }
        $decoder begin $wire
        while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
            if {[[$decoder getLayer] getName] eq $top_layer} {
                lappend faults "signal net [$net getName]"
                break
            }
        }
    }
    foreach obstruction [$block getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq $top_layer} {
            lappend faults "routing blockage"
        }
    }
    foreach inst [$block getInsts] {
        foreach box [[$inst getMaster] getObstructions] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] eq $top_layer} {
                lappend faults "obstruction of [$inst getName]"
                break
            }
        }
    }

    # Every supply shape on met5 must lie inside a pin of its net
    set straps 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] eq $top_layer} {
                        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $top_layer} {
                    continue
                }
                incr straps
                set inside 0
                foreach pin $pins {
                    lassign $pin x0 y0 x1 y1
                    if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
                        set inside 1
                        break
                    }
                }
                if {!$inside} {
                    lappend faults "$top_layer shape of [$net getName] outside its pins"
                }
            }
        }
    }
    if {[llength $faults]} {
        error "views: $top_layer carries more than the supply pins: [lrange [lsort -unique $faults] 0 9]"
    }
    puts "views: $straps supply straps on $top_layer, all of them pins"

    # The met4 straps of the core grid become supply pins beside the met5
    # ones. The abstract covers met4 whole, so without them the chip could
    # reach the grid on met5 alone.
    set strap_layer met4
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        set bpin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
        set count 0
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} {
                    continue
                }
                set layer [$box getTechLayer]
                if {[$layer getName] eq $strap_layer} {
                    odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                    incr count
                }
            }
        }
        if {$count == 0} {
            error "views: [$net getName] has no $strap_layer strap"
        }
        $bpin setPlacementStatus FIRM
        puts "views: $count $strap_layer straps of [$net getName] as pins"
    }

    # Clock ports
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] eq "CLOCK"} {
            $bterm setSigType CLOCK
        }
    }

    set lef_file $out_dir/$::env(DESIGN).lef
    write_abstract_lef -bloat_occupied_layers $lef_file
    set in [open $lef_file]
    set lines [split [read -nonewline $in] \n]
    close $in
    set kept {}
    set section ""
    set skip 0
    set removed 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set section obs
        } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
            set section ""
            set skip 0
        } elseif {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set skip [expr {$layer eq $top_layer}]
        }
        if {$skip} {
            incr removed
            continue
        }
        lappend kept $line
    }
    set out [open $lef_file w]
    puts $out [join $kept \n]
    close $out
    puts "views: $removed lines of $top_layer obstruction taken out of [file tail $lef_file]"

    write_verilog -remove_cells [concat $fill_cells $tap_cell] $out_dir/$::env(DESIGN).v
    exit
}

# One corner per session: with several loaded, each view would take the
# slow corner's clock-to-output. The SRAMs take the corner's derived view
# where the macro folder holds one, else the typical view, which the SDC
# derates.
if {![dict exists $handoff_corners $view]} {
    error "views: no corner $view, only [dict keys $handoff_corners]"
}
read_liberty $lib_dir/sky130_fd_sc_hd__$view.lib
read_macro_libs $view

# Wires extracted with the corner's rules, as in its SPEF. They come ahead
# of the SDC, whose port budgets start from the registers' clock arrival.
if {$routed} {
    set spef_file $::env(BUILD)/handoff_$view.spef
    extract_parasitics -ext_model_file [dict get $handoff_corners $view]
    write_spef $spef_file
    read_spef $spef_file
    file delete $spef_file
} else {
    source $platform_dir/setRC.tcl
    if {[info exists ::env(LAYOUT_HOOKS)]} {
        source $::env(LAYOUT_HOOKS)
    }
    puts "views: no routing, wires estimated from the placement"
    estimate_parasitics -placement
}

set ::clock_tree_built [expr {$routed > 0}]
read_sdc $::env(HANDOFF_SDC)

report_wns
report_worst_slack -min

# The block's own timing of paths that the view models, for their comparison
set paths [open $::env(BUILD)/handoff_$view.paths w]
puts $paths "corner $view"
foreach {bus clock} {fe_gain clk_hi apb_prdata pclk} {
    set launch [all_registers -clock $clock -clock_pins]
    set arrival {}
    foreach side {min max} {
        with_output_to_variable text {report_checks -from $launch -to [get_ports $bus*] -path_delay $side -digits 3}
        if {![regexp {(-?[0-9.]+)\s+data arrival time} $text -> time]} {
            error "views: no $side path from $clock registers to $bus: $text"
        }
        lappend arrival $time
    }
    puts $paths "output $bus $clock [join $arrival]"
}
foreach clock [all_clocks] {
    with_output_to_variable text {report_clock_latency -clock $clock -digits 3}
    if {![regexp -line {^\s*(\S+)\s+(\S+)\s+latency$} $text -> early late]} {
        error "views: no latency of [get_name $clock]: $text"
    }
    puts $paths "latency [get_name $clock] $early $late"
}
close $paths

write_timing_model -library_name $::env(DESIGN)_$view -cell_name $::env(DESIGN) \
    $out_dir/$::env(DESIGN)_$view.lib

# Outline, pins, obstructions and supply pins of the hand-off abstract
source flow/settings.tcl
set handoff $::env(HANDOFF_DIR)
set design $::env(DESIGN)
set lef_file $::env(LEF)
set supply_layers {met4 met5}
set faults {}

# Die of the layout
set in [open $::env(DEF)]
while {[gets $in line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> die_x0 die_y0 die_x1 die_y1]} {
        break
    }
}
close $in
if {![info exists die_x1]} {
    error "handoff_lef: no DIEAREA in $::env(DEF)"
}

# Ports of the netlist, bit by bit
set ports {}
set in [open $handoff/$design.v]
while {[gets $in line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction msb lsb name]} {
        if {$msb eq ""} {
            dict set ports $name $direction
        } else {
            for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                dict set ports "$name\[$bit\]" $direction
            }
        }
    } elseif {[regexp {^\s*(wire|sky130_|\\)} $line]} {
        break
    }
}
close $in
if {![dict size $ports]} {
    error "handoff_lef: no ports in $handoff/$design.v"
}

# Clock ports, from the hand-off constraints
set clocks {}
foreach sdc_file [glob -nocomplain $handoff/*.sdc] {
    set in [open $sdc_file]
    foreach {match name} [regexp -all -inline {create_clock [^\n]*\[get_ports \{?(\w+)\}?\]} [read $in]] {
        if {$name ni $clocks} {
            lappend clocks $name
        }
    }
    close $in
}
if {![llength $clocks]} {
    error "handoff_lef: no create_clock in $handoff/*.sdc"
}

read_lef $tech_lef
read_lef $lef_file
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    error "handoff_lef: no macro $design in $lef_file"
}
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
proc microns {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# Outline
set width [expr {$die_x1 - $die_x0}]
set height [expr {$die_y1 - $die_y0}]
if {[$master getWidth] * $def_units != $width * $dbu || [$master getHeight] * $def_units != $height * $dbu} {
    lappend faults "outline [microns [$master getWidth]] x [microns [$master getHeight]] um, die\
        [expr {double($width) / $def_units}] x [expr {double($height) / $def_units}] um"
}
set width [$master getWidth]
set height [$master getHeight]

# Signal pins: each on its edge and on that edge's layers
set edges {}
foreach {edge patterns} $pin_edges {
    foreach pattern $patterns {
        lappend edges $pattern $edge
    }
}
set edge_layers [dict create west $pin_layer_horizontal east $pin_layer_horizontal \
    north $pin_layers_vertical south $pin_layers_vertical]
set counts {}
dict for {name direction} $ports {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        lappend faults "no pin $name"
        continue
    }
    if {[string tolower [$mterm getIoType]] ne $direction} {
        lappend faults "pin $name is [$mterm getIoType], the netlist has $direction"
    }
    set use [expr {$name in $clocks ? "CLOCK" : "SIGNAL"}]
    if {[$mterm getSigType] ne $use} {
        lappend faults "pin $name is USE [$mterm getSigType], not $use"
    }
    set edge ""
    foreach {pattern side} $edges {
        if {[string match $pattern $name]} {
            set edge $side
            break
        }
    }
    if {$edge eq ""} {
        lappend faults "pin $name matches no edge of pin_edges"
        continue
    }
    set shapes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            incr shapes
            set layer [[$box getTechLayer] getName]
            if {$layer ni [dict get $edge_layers $edge]} {
                lappend faults "pin $name on $layer, not [join [dict get $edge_layers $edge] { or }]"
            }
            set touches [dict get [dict create west [expr {[$box xMin] == 0}] east [expr {[$box xMax] == $width}] \
                south [expr {[$box yMin] == 0}] north [expr {[$box yMax] == $height}]] $edge]
            if {!$touches} {
                lappend faults "pin $name at ([microns [$box xMin]] [microns [$box yMin]]) is off the $edge edge"
            }
        }
    }
    if {$shapes == 0} {
        lappend faults "pin $name has no shape"
    }
    dict incr counts $edge
}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && ![dict exists $ports [$mterm getName]]} {
        lappend faults "pin [$mterm getName] is not a port of the netlist"
    }
}

# Supply pins on met4 and met5, inside the outline
set supplies {}
foreach {net use} [list $power_net POWER $ground_net GROUND] {
    set mterm [$master findMTerm $net]
    if {$mterm eq "NULL"} {
        lappend faults "no supply pin $net"
        continue
    }
    if {[$mterm getSigType] ne $use} {
        lappend faults "supply pin $net is USE [$mterm getSigType], not $use"
    }
    set found {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict incr found [[$box getTechLayer] getName]
            if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width || [$box yMax] > $height} {
                lappend faults "supply pin $net reaches out of the outline"
            }
        }
    }
    foreach layer $supply_layers {
        if {![dict exists $found $layer]} {
            lappend faults "supply pin $net has no shape on $layer"
        }
    }
    lappend supplies "$net [join [lmap {layer count} $found {string cat $count " " $layer}] { + }]"
}

# Obstructions: every signal layer covered whole, nothing above
set signal_layers {}
set top_level [[$tech findLayer $signal_max_layer] getRoutingLevel]
for {set level [[$tech findLayer $signal_min_layer] getRoutingLevel]} {$level <= $top_level} {incr level} {
    lappend signal_layers [[$tech findRoutingLayer $level] getName]
}
set covered {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
        continue
    }
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        lappend faults "obstruction on [$layer getName], above $signal_max_layer"
    }
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
        lappend covered [$layer getName]
    }
}
foreach layer $signal_layers {
    if {$layer ni $covered} {
        lappend faults "no obstruction over the whole outline on $layer"
    }
}

if {[llength $faults]} {
    foreach fault [lrange [lsort -unique $faults] 0 19] {
        puts "handoff_lef: FAIL [file tail $lef_file], $fault"
    }
    exit 1
}
puts "handoff_lef: PASS [file tail $lef_file]: outline [microns $width] x [microns $height] um,\
    [dict size $ports] pins ([join [lmap {edge count} $counts {string cat $count " " $edge}] {, }]),\
    clocks [join $clocks {, }], obstructions over [join $signal_layers {, }],\
    supplies [join $supplies {; }]"

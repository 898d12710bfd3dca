# Clock roots and sink arrivals, for the tree step and the clock report.
# Needs flow/scan.tcl for clock_root.

# Whether a tie cell, which has no inputs, drives a net
proc tied {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal]} {
                    return 0
                }
            }
            return 1
        }
    }
    return 0
}

# Clock pins of registers and macros, by the u_clocks cell that roots them.
# Pins clocked straight from a port, ahead of every root, go under "ports".
# Tied clock pins (the spare flops) are no sinks, since the tree step would
# else take them for port registers and move them to the core root.
proc sinks_by_root {} {
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set pins [list [$inst findITerm clk0]]
        } elseif {[$inst findITerm GCLK] ne "NULL"} {
            continue
        } elseif {[$master isSequential]} {
            set pins {}
            foreach name {CLK CLK_N GATE_N} {
                set pin [$inst findITerm $name]
                if {$pin ne "NULL"} {
                    lappend pins $pin
                }
            }
        } else {
            continue
        }
        foreach pin $pins {
            if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [tied [$pin getNet]]} {
                continue
            }
            set root [clock_root $pin]
            if {$root eq ""} {
                set root ports
            }
            dict lappend found $root "[$inst getName]/[[$pin getMTerm] getName]"
        }
    }
    return $found
}

# Cells of the clock owner on the way from a root back to the clock ports,
# through clock inputs and tree buffers, and the ports reached
proc clock_path {root} {
    set cells [list $root]
    set seen [list $root]
    set ports {}
    set queue [list $root]
    while {[llength $queue]} {
        set inst [[ord::get_db_block] findInst [lindex $queue 0]]
        set queue [lrange $queue 1 end]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ni {CLK A B A0 A1} || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach port [[$iterm getNet] getBTerms] {
                lappend ports [$port getName]
            }
            foreach driver [[$iterm getNet] getITerms] {
                set name [[$driver getInst] getName]
                if {![$driver isOutputSignal] || $name in $seen} {
                    continue
                }
                lappend seen $name
                lappend queue $name
                if {[string match "$::clock_root_owner.*" $name]} {
                    lappend cells $name
                }
            }
        }
    }
    return [list $cells [lsort -unique $ports]]
}

# Root names by the ports behind them: the core root alone reaches clk_lo,
# the APB root pclk, and the capture root is the other one on clk_hi. A
# root inside another's mux (the rate mux in the core path) is none.
proc name_roots {sinks} {
    set names [dict create]
    set inner {}
    dict for {root pins} $sinks {
        if {$root ne "ports"} {
            lappend inner {*}[lrange [lindex [clock_path $root] 0] 1 end]
        }
    }
    dict for {root pins} $sinks {
        if {$root eq "ports" || $root in $inner} {
            continue
        }
        set ports [lindex [clock_path $root] 1]
        if {"clk_lo" in $ports} {
            dict set names $root core
        } elseif {"pclk" in $ports} {
            dict set names $root apb
        } elseif {"clk_hi" in $ports} {
            dict set names $root capture
        }
    }
    return $names
}

# The register behind an output port, through buffers
proc register_of_port {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        if {[$driver findITerm CLK] ne "NULL"} {
            return $driver
        }
        if {[$driver findITerm A] eq "NULL"} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    error "no register behind port $name"
}

# {clock early late} of the rising edge at a clock pin, empty if none. Where
# more than one clock arrives, the latest one counts.
proc clock_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 4 [get_pins $pin]}
    set found {}
    foreach {-> clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
        if {![llength $found] || $late > [lindex $found 2]} {
            set found [list $clock $early $late]
        }
    }
    return $found
}

# Pin position in database units
proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set location [[$iterm getInst] getLocation]
        return $location
    }
    return [list $x $y]
}

# The output iterm and net of an instance
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Loads of a net as iterms, the driver left out
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || ![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Groups of pins by k-means on their positions, {{x y pins} ...}, the
# seeds spread along the longer side of the pins' box
proc cluster_pins {pins count} {
    set points {}
    foreach pin $pins {
        lappend points [list {*}[pin_xy $pin] $pin]
    }
    return [cluster_points $points $count]
}

# The same on {x y item} points
proc cluster_points {points count} {
    set sorted [lsort -integer -index 0 $points]
    set centres {}
    for {set i 0} {$i < $count} {incr i} {
        set point [lindex $sorted [expr {($i * 2 + 1) * [llength $sorted] / (2 * $count)}]]
        lappend centres [lrange $point 0 1]
    }
    for {set round 0} {$round < 20} {incr round} {
        set members [lrepeat $count {}]
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance inf
            for {set i 0} {$i < $count} {incr i} {
                lassign [lindex $centres $i] cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $best_distance} {
                    set best $i
                    set best_distance $distance
                }
            }
            lset members $best [concat [lindex $members $best] [list $point]]
        }
        set centres {}
        foreach group $members {
            if {![llength $group]} {
                lappend centres {0 0}
                continue
            }
            set sx 0
            set sy 0
            foreach point $group {
                incr sx [lindex $point 0]
                incr sy [lindex $point 1]
            }
            lappend centres [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
        }
    }
    set groups {}
    foreach centre $centres group $members {
        if {[llength $group]} {
            lappend groups [list {*}$centre [lmap point $group {lindex $point 2}]]
        }
    }
    return $groups
}

# Mean of the early and late arrival over up to 200 of the pins
proc mean_arrival {pins scene} {
    set step [expr {max(1, [llength $pins] / 200)}]
    set sum 0.0
    set count 0
    for {set i 0} {$i < [llength $pins]} {incr i $step} {
        set arrival [clock_arrival [lindex $pins $i] $scene]
        if {[llength $arrival] == 3} {
            set sum [expr {$sum + ([lindex $arrival 1] + [lindex $arrival 2]) / 2}]
            incr count
        }
    }
    if {$count == 0} {
        error "no clock arrival at [lindex $pins 0] in $scene"
    }
    return [expr {$sum / $count}]
}

# Earliest and latest mean of the early and late arrival over up to 1,000
# of the pins
proc arrival_range {pins scene} {
    set step [expr {max(1, [llength $pins] / 1000)}]
    set range {}
    for {set i 0} {$i < [llength $pins]} {incr i $step} {
        set arrival [clock_arrival [lindex $pins $i] $scene]
        if {[llength $arrival] == 3} {
            set mid [expr {([lindex $arrival 1] + [lindex $arrival 2]) / 2}]
            if {![llength $range]} {
                set range [list $mid $mid]
            }
            set range [list [expr {min([lindex $range 0], $mid)}] [expr {max([lindex $range 1], $mid)}]]
        }
    }
    if {![llength $range]} {
        error "no clock arrival at [lindex $pins 0] in $scene"
    }
    return $range
}

# Register and macro clock pins below a clock net, through buffers,
# inverters and clock gates, as names
proc sinks_below {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || ([$master isSequential] && [$inst findITerm GCLK] eq "NULL")} {
                lappend found [iterm_name $iterm]
            } elseif {[[$iterm getMTerm] getName] in {A CLK}} {
                set next [output_net $inst]
                if {$next ne "NULL"} {
                    lappend queue $next
                }
            }
        }
    }
    return $found
}

# The database instance of what insert_buffer returns
proc inserted {result} {
    if {[catch {$result getName} name]} {
        set name [get_full_name $result]
    }
    return [[ord::get_db_block] findInst $name]
}

# Clock trim on the routed database. The tree step balances its branches on
# estimated wires, which the route moves by 0 to 0.3 ns a branch; here the
# extracted wires are read instead. A branch of the core or capture tree
# (a load of the root or of a root buffer, the front tap among them) whose
# earliest clk_hi or clk_lo register arrives more than trim_window ahead of
# the latest one gets pads at its input, and the pads at its input get the
# size that brings it nearest that window. No step may bring a branch
# within trim_margin of the latest register, nor the setup slack of the
# guarded ports (the gain word, whose output budget holds the front tap
# early) below trim_guard_slack.
# Needs flow/clock_roots.tcl and flow/scan.tcl, with the extracted wires
# read for every scene.

# Mean of the early and late arrival of the rising edge at a pin
proc trim_mid {pin scene} {
    set arrival [clock_arrival $pin $scene]
    if {[llength $arrival] != 3} {
        error "clock_trim: no clock arrival at $pin in $scene"
    }
    return [expr {([lindex $arrival 1] + [lindex $arrival 2]) / 2}]
}

# Earliest and latest mid arrival of pins in a scene
proc trim_range {pins scene} {
    set low inf
    set high -inf
    foreach pin $pins {
        set mid [trim_mid $pin $scene]
        set low [expr {min($low, $mid)}]
        set high [expr {max($high, $mid)}]
    }
    return [list $low $high]
}

# Branch inputs of a root as iterms: its loads, and the loads of its root
# buffers and root pads in their place
proc trim_branch_inputs {root} {
    set inputs {}
    foreach load [net_loads [output_net $root]] {
        set inst [$load getInst]
        if {[string match *_root_buffer_* [$inst getName]] || [string match *root_pad* [$inst getName]]} {
            lappend inputs {*}[net_loads [output_net $inst]]
        } else {
            lappend inputs $load
        }
    }
    return $inputs
}

# Branches {input pins} of the roots, and every register below them
proc trim_branches {roots} {
    set branches {}
    set all_pins {}
    foreach root $roots {
        foreach input [trim_branch_inputs $root] {
            set pins [sinks_below [output_net [$input getInst]]]
            if {[llength $pins]} {
                lappend branches [list $input $pins]
                lappend all_pins {*}$pins
            }
        }
    }
    return [list $branches $all_pins]
}

# Earliest and latest register of the roots in each scene, printed
proc trim_report {roots scenes label} {
    lassign [trim_branches $roots] branches all_pins
    foreach scene $scenes {
        lassign [trim_range $all_pins $scene] low high
        puts [format "clock_trim: %s %s, registers %.3f to %.3f ns, skew %.3f ns" $scene $label $low $high [expr {$high - $low}]]
    }
}

# Worst setup slack of paths to the guarded ports over the scenes
proc trim_guard {scenes} {
    set worst inf
    foreach scene $scenes {
        foreach path [find_timing_paths -to [get_ports $::trim_guard_ports] -path_delay max -scenes $scene] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    if {$worst == inf} {
        error "clock_trim: no path to the guarded ports $::trim_guard_ports"
    }
    return $worst
}

# {need room} of a branch: how far its earliest register still lies ahead
# of the window, and how far its latest may still move, over the scenes
proc trim_state {pins scenes latest} {
    set need -inf
    set room [expr {[trim_guard $scenes] - $::trim_guard_slack}]
    foreach scene $scenes {
        lassign [trim_range $pins $scene] low high
        set need [expr {max($need, [dict get $latest $scene] - $::trim_window - $low)}]
        set room [expr {min($room, [dict get $latest $scene] - $::trim_margin - $high)}]
    }
    return [list $need $room]
}

# Gives a cell the size of trim_pad_cells that brings the branch nearest
# its window with room left, keeping its own where none is nearer; returns
# the branch's need after
proc trim_size {cell pins scenes latest} {
    set own [[$cell getMaster] getName]
    lassign [trim_state $pins $scenes $latest] need room
    set best [list $own $need]
    foreach size $::trim_pad_cells {
        if {$size eq $own} {
            continue
        }
        $cell swapMaster [[ord::get_db] findMaster $size]
        lassign [trim_state $pins $scenes $latest] after after_room
        if {$after_room >= 0 && abs($after) < abs([lindex $best 1])} {
            set best [list $size $after]
        }
    }
    $cell swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    return [lindex $best 1]
}

# Pad cells at a branch input, from the input down: the tree step's pads
# and the trim's own
proc trim_pad_chain {input} {
    set chain {}
    set inst [$input getInst]
    while {[string match *_pad* [$inst getName]] || [string match *_trim* [$inst getName]]} {
        lappend chain $inst
        set loads [net_loads [output_net $inst]]
        if {[llength $loads] != 1} {
            break
        }
        set inst [[lindex $loads 0] getInst]
    }
    return $chain
}

# Pads each early branch; returns the cells new or resized
proc clock_trim {roots scenes} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [trim_branches $roots] branches all_pins
    set latest {}
    foreach scene $scenes {
        lassign [trim_range $all_pins $scene] low high
        dict set latest $scene $high
        puts [format "clock_trim: %s before, registers %.3f to %.3f ns, skew %.3f ns" $scene $low $high [expr {$high - $low}]]
    }
    puts [format "clock_trim: guarded ports %s, setup slack %.3f ns" $::trim_guard_ports [trim_guard $scenes]]
    set touched {}
    foreach branch $branches {
        lassign $branch input pins
        set name [iterm_name $input]
        lassign [trim_state $pins $scenes $latest] need room
        if {$need < $::trim_step_min || $room < $::trim_step_min} {
            continue
        }
        set before $need
        # New pads at the branch input, each at its best size, while one
        # comes nearer the window
        set count 0
        while {$count < $::trim_pad_limit && $need >= $::trim_step_min} {
            set net [$input getNet]
            set keep [$net isDoNotTouch]
            $net setDoNotTouch 0
            set label [regsub -all {[^A-Za-z0-9_]} [[$input getInst] getName] _]
            set pad [inserted [insert_buffer -buffer_cell [lindex $::trim_pad_cells end] -load_pins [list $name] \
                -location [lmap c [pin_xy $input] {expr {double($c) / $dbu}}] \
                -buffer_name ${label}_trim -net_name ${label}_trim]]
            $net setDoNotTouch $keep
            set new_net [output_net $pad]
            $new_net setSigType CLOCK
            if {[$net getNonDefaultRule] ne "NULL"} {
                $new_net setNonDefaultRule [$net getNonDefaultRule]
            }
            $new_net setDoNotTouch $keep
            # The fastest size first; one that leaves no room or comes no
            # nearer than none takes the pad out again
            lassign [trim_state $pins $scenes $latest] after after_room
            set after [expr {$after_room >= 0 ? [trim_size $pad $pins $scenes $latest] : inf}]
            lassign [trim_state $pins $scenes $latest] after after_room
            if {$after_room < 0 || abs($after) >= abs($need)} {
                set load [[$block findInst [file dirname $name]] findITerm [file tail $name]]
                $new_net setDoNotTouch 0
                $net setDoNotTouch 0
                $load disconnect
                $load connect $net
                odb::dbInst_destroy $pad
                odb::dbNet_destroy $new_net
                $net setDoNotTouch $keep
                break
            }
            lappend touched $pad
            set need $after
            set input [$pad findITerm A]
            set name [iterm_name $input]
            incr count
        }
        # The pads at the input resized, one at a time, for the rest
        foreach cell [trim_pad_chain $input] {
            if {abs($need) < $::trim_step_min / 2} {
                break
            }
            set own [[$cell getMaster] getName]
            set need [trim_size $cell $pins $scenes $latest]
            if {[[$cell getMaster] getName] ne $own && $cell ni $touched} {
                lappend touched $cell
            }
        }
        puts [format "clock_trim: branch %s, %d registers, %d new pads, need %.3f ns before, %.3f after" \
            $name [llength $pins] $count $before $need]
    }
    foreach scene $scenes {
        lassign [trim_range $all_pins $scene] low high
        puts [format "clock_trim: %s after, registers %.3f to %.3f ns, skew %.3f ns, %d cells new or resized" \
            $scene $low $high [expr {$high - $low}] [llength $touched]]
    }
    puts [format "clock_trim: guarded ports, setup slack %.3f ns" [trim_guard $scenes]]
    return $touched
}

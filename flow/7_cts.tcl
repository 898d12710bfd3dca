source flow/settings.tcl
source flow/backend_settings.tcl
source flow/scan.tcl
source flow/clock_roots.tcl
set build $::env(BUILD)

read_db $build/6_dplace.odb
source flow/timing.tcl
source flow/corner_rc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock roots at the centroid of their sinks, the capture root aside. Each
# root takes its mux cells along (gates, joins and enable synchronizers), so
# that the tree starts where its registers are and only the port clock
# crosses the die.
set sinks [sinks_by_root]
set names [name_roots $sinks]
dict for {root kind} $names {
    set prefixes {}
    foreach name [lindex [clock_path $root] 0] {
        set parent [join [lrange [split $name .] 0 end-1] .]
        if {$parent ne $clock_root_owner} {
            lappend prefixes "$parent.*"
        } else {
            lappend prefixes $name
        }
    }
    set x 0.0
    set y 0.0
    set pins [dict get $sinks $root]
    foreach pin $pins {
        set location [[$block findInst [file dirname $pin]] getLocation]
        set x [expr {$x + [lindex $location 0]}]
        set y [expr {$y + [lindex $location 1]}]
    }
    set x [expr {round($x / [llength $pins])}]
    set y [expr {round($y / [llength $pins])}]

    # The capture mux stands at the clk_hi pin instead. Its front tap then
    # reaches the gain and fe_data registers beside the pins without a wire
    # across the capture unit and back, and the capture drivers carry the
    # clock east.
    if {$kind eq "capture"} {
        set box [[lindex [[$block findBTerm clk_hi] getBPins] 0] getBBox]
        set x [expr {round([[$block getCoreArea] xMin] + $capture_root_inset * $dbu)}]
        set y [$box yMin]
    }

    # The core muxes also take the registers clocked ahead of every root
    # (mux synchronizers, rate status), which would else stretch the port
    # clocks across the die
    set extra {}
    if {$kind eq "core"} {
        dict for {other other_pins} $sinks {
            if {![dict exists $names $other]} {
                foreach pin $other_pins {
                    lappend extra [file dirname $pin]
                }
            }
        }
    }
    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst getName] in $extra} {
            $inst setLocation $x $y
            incr moved
            continue
        }
        foreach pattern [lsort -unique $prefixes] {
            if {[string match $pattern [$inst getName]]} {
                $inst setLocation $x $y
                incr moved
                break
            }
        }
    }
    puts [format "cts: %s root %s, %d sinks, %d cells moved to %.1f %.1f um" $kind $root \
        [llength $pins] $moved [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach master $npc_padded_masters {
    set_placement_padding -masters $master -left $conb_padding -right $conb_padding
}
detailed_placement

# Gain word registers beside their pins on the west edge, since their
# output path leaves no time for a wire across the capture unit. The
# smallest size has the shortest clock-to-output into the port buffer's
# light load (0.73 ns at ss, against 0.92 ns at size 4).
set gain_registers {}
for {set bit 0} {$bit < 8} {incr bit} {
    set register [register_of_port "fe_gain\[$bit\]"]
    lappend gain_registers $register
    set pin [$block findBTerm "fe_gain\[$bit\]"]
    set box [[lindex [$pin getBPins] 0] getBBox]
    $register setLocation [expr {[[$block getCoreArea] xMin] + 10 * $dbu}] [$box yMin]
    $register swapMaster [[ord::get_db] findMaster [regsub {_[0-9]+$} [[$register getMaster] getName] $gain_register_size]]
}
foreach master $npc_padded_masters {
    set_placement_padding -masters $master -left $conb_padding -right $conb_padding
}
detailed_placement

# Trunks: a large buffer at each clock pin drives the wire to the muxes
unset_dont_use [list $capture_trunk_buffer $trunk_buffer $driver_buffer $leaf_buffer $small_leaf_buffer $branch_pad_cell $capture_pad_cell]
foreach port {clk_hi clk_lo clk_scan pclk} {
    set pin [$block findBTerm $port]
    set box [[lindex [$pin getBPins] 0] getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set trunk($port) [inserted [insert_buffer -net $port -buffer_cell $trunk_buffer -location [list $x $y] \
        -buffer_name ${port}_trunk -net_name ${port}_trunk]]
}

# The capture mux takes clk_hi through a buffer of its own beside the pin,
# which keeps the wire to it off the core's trunk
set capture_clock_pins {}
foreach iterm [[output_net $trunk(clk_hi)] getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getInst] getName] eq $capture_mux_name} {
        lappend capture_clock_pins [iterm_name $iterm]
    }
}
insert_buffer -buffer_cell $capture_trunk_buffer -load_pins $capture_clock_pins \
    -location [list [expr {double([lindex [$trunk(clk_hi) getLocation] 0]) / $dbu + 5}] [expr {double([lindex [$trunk(clk_hi) getLocation] 1]) / $dbu}]] \
    -buffer_name clk_hi_capture -net_name clk_hi_capture

# Registers on a trunk (the muxes' enable synchronizers) take a leaf of
# their own, since the far end of the trunk is too slow for the clock-pin
# slew limit
foreach port {clk_hi clk_lo clk_scan pclk} {
    set pins {}
    foreach iterm [net_loads [output_net $trunk($port)]] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] && [$inst findITerm GCLK] eq "NULL"} {
            lappend pins $iterm
        }
    }
    if {[llength $pins]} {
        lassign [lindex [cluster_pins $pins 1] 0] x y
        insert_buffer -buffer_cell $small_leaf_buffer -load_pins [lmap pin $pins {iterm_name $pin}] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name ${port}_registers -net_name ${port}_registers
        puts [format "cts: %d registers on the %s trunk behind a leaf" [llength $pins] $port]
    }
}

# Mux cells at the sizes that the insertion budget needs
foreach {pattern cell} $mux_cell_sizes {
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            $inst swapMaster [[ord::get_db] findMaster $cell]
        }
    }
}

# Clock gates stand at the centre of their registers, at the largest size
foreach inst [$block getInsts] {
    if {[$inst findITerm GCLK] eq "NULL" || [string match "$clock_root_owner.*" [$inst getName]]} {
        continue
    }
    set loads [lsearch -all -inline -not -exact [[output_net $inst] getITerms] [$inst findITerm GCLK]]
    set sx 0
    set sy 0
    foreach load $loads {
        lassign [pin_xy $load] x y
        incr sx $x
        incr sy $y
    }
    $inst setLocation [expr {$sx / [llength $loads]}] [expr {$sy / [llength $loads]}]
    $inst swapMaster [[ord::get_db] findMaster $gate_cell]
}

# Length of a rectilinear spanning tree over points in database units, in um
proc tree_length {points} {
    set count [llength $points]
    if {$count < 2} {
        return 0.0
    }
    set reach {}
    lassign [lindex $points 0] x0 y0
    foreach point $points {
        lassign $point x y
        lappend reach [expr {abs($x - $x0) + abs($y - $y0)}]
    }
    set joined [lrepeat $count 0]
    lset joined 0 1
    set length 0.0
    for {set step 1} {$step < $count} {incr step} {
        set next -1
        for {set i 0} {$i < $count} {incr i} {
            if {![lindex $joined $i] && ($next < 0 || [lindex $reach $i] < [lindex $reach $next])} {
                set next $i
            }
        }
        set length [expr {$length + [lindex $reach $next]}]
        lset joined $next 1
        lassign [lindex $points $next] nx ny
        for {set i 0} {$i < $count} {incr i} {
            if {![lindex $joined $i]} {
                lassign [lindex $points $i] x y
                lset reach $i [expr {min([lindex $reach $i], abs($x - $nx) + abs($y - $ny))}]
            }
        }
    }
    return [expr {$length / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Estimated load of a leaf at the centre of its registers
proc leaf_load {group} {
    lassign $group x y pins
    set points [list [list $x $y]]
    foreach pin $pins {
        lappend points [pin_xy $pin]
    }
    return [expr {[tree_length $points] * $::wire_cap + [llength $pins] * $::register_pin_cap}]
}

# Leaf buffers at the centres of groups of a net's loads. A group heavier
# than leaf_load_max is split in two, since the clock-pin slew limit at
# typical binds there, and light groups take the smaller buffer.
proc build_leaves {pins kind} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set leaves {}
    set count [expr {max(1, round(double([llength $pins]) / $::leaf_sinks))}]
    set queue [cluster_pins $pins $count]
    while {[llength $queue]} {
        set group [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lassign $group x y members
        set load [leaf_load $group]
        if {$load > $::leaf_load_max && [llength $members] > 1} {
            set halves [cluster_pins $members 2]
            if {[llength $halves] > 1} {
                lappend queue {*}$halves
                continue
            }
        }
        set cell [expr {$load > $::small_leaf_load_max ? $::leaf_buffer : $::small_leaf_buffer}]
        lappend leaves [inserted [insert_buffer -buffer_cell $cell -load_pins [lmap pin $members {iterm_name $pin}] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name ${kind}_leaf -net_name ${kind}_leaf]]
    }
    return $leaves
}

# Estimated load of a driver beside the root: the wire out to the centre of
# its loads and on to each of them, and their pins
proc driver_load {group here} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign $group x y pins
    lassign $here hx hy
    set length [expr {abs(double($x) / $dbu - $hx) + abs(double($y) / $dbu - $hy)}]
    foreach pin $pins {
        lassign [pin_xy $pin] px py
        set length [expr {$length + $::local_wire_share * (abs($px - $x) + abs($py - $y)) / $dbu}]
    }
    return [expr {$length * $::wire_cap + [llength $pins] * $::load_pin_cap}]
}

# Drivers beside the root, each for the leaves or gates of one region. A
# group whose wire and pins would load its driver beyond driver_load_max
# is split in two, so that far regions get drivers with fewer loads, but
# never below half of driver_min_split, which would crowd the root.
proc build_drivers {inputs kind here} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {![llength $inputs]} {
        return
    }
    set queue [cluster_pins $inputs [expr {int(ceil(double([llength $inputs]) / $::leaves_per_driver))}]]
    set groups {}
    while {[llength $queue]} {
        set group [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[llength [lindex $group 2]] >= $::driver_min_split && [driver_load $group $here] > $::driver_load_max} {
            lappend queue {*}[cluster_pins [lindex $group 2] 2]
        } else {
            lappend groups $group
        }
    }
    set index 0
    lassign $here hx hy
    foreach group $groups {
        lassign $group x y pins
        # A driver stands part of the way out to its loads, which halves the
        # long wire that it would else drive alone from the root
        set location [list [expr {$hx + $::driver_advance * (double($x) / $dbu - $hx)}] \
            [expr {$hy + $::driver_advance * (double($y) / $dbu - $hy)}]]
        insert_buffer -buffer_cell $::driver_buffer -load_pins [lmap pin $pins {iterm_name $pin}] \
            -location $location -buffer_name ${kind}_driver_$index -net_name ${kind}_driver_$index
        puts [format "cts: %s driver %d, %d loads around %.0f %.0f um, %.3f pF" $kind $index [llength $pins] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [driver_load $group $here]]
        incr index
    }
}

# A clock gate drives its registers itself, so that a gated branch is no
# deeper than a plain one. A bank too heavy for the clock-pin slew limit is
# split by location, and each share gets a copy of the gate (same clock,
# enable and test enable) at its centre.
proc split_gate {inst pins} {
    set block [ord::get_db_block]
    set queue [cluster_pins $pins 1]
    set groups {}
    while {[llength $queue]} {
        set group [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[leaf_load $group] > $::gate_load_max && [llength [lindex $group 2]] > 1} {
            set halves [cluster_pins [lindex $group 2] 2]
            if {[llength $halves] > 1} {
                lappend queue {*}$halves
                continue
            }
        }
        lappend groups $group
    }
    set copies {}
    set index 0
    foreach group $groups {
        lassign $group x y members
        if {$index == 0} {
            set copy $inst
        } else {
            set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$index"]
            foreach iterm [$inst getITerms] {
                set name [[$iterm getMTerm] getName]
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    [$copy findITerm $name] connect [$iterm getNet]
                }
            }
            set net [odb::dbNet_create $block "[[output_net $inst] getName]_copy$index"]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            foreach pin $members {
                $pin disconnect
                $pin connect $net
            }
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        lappend copies $copy
        incr index
    }
    return $copies
}

# Tree of a root. Leaves cover its plain loads, and drivers beside the root
# carry the clock to the leaves of one region each. Clock gates drive their
# registers themselves and hang on drivers of their own, so that gated and
# plain branches have the same depth and can be balanced apart.
proc build_tree {root_name kind skip} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set root [$block findInst $root_name]
    lassign [$root getLocation] rx ry
    set here [list [expr {double($rx) / $dbu}] [expr {double($ry) / $dbu}]]
    set plain {}
    set gates {}
    foreach iterm [[output_net $root] getITerms] {
        if {[$iterm isOutputSignal] || [iterm_name $iterm] in $skip} {
            continue
        }
        if {[[$iterm getInst] findITerm GCLK] ne "NULL"} {
            lappend gates $iterm
        } else {
            lappend plain $iterm
        }
    }
    set leaf_inputs [lmap leaf [build_leaves $plain $kind] {$leaf findITerm A}]
    set gate_inputs {}
    set large 0
    set copies 0
    foreach gate $gates {
        set inst [$gate getInst]
        set gated [lsearch -all -inline -not -exact [[output_net $inst] getITerms] [$inst findITerm GCLK]]
        foreach copy [split_gate $inst $gated] {
            lappend gate_inputs [$copy findITerm CLK]
        }
    }
    build_drivers $leaf_inputs $kind $here
    build_drivers $gate_inputs ${kind}_gated $here
    puts [format "cts: %s tree, %d gates driving their registers as %d copies" $kind [llength $gates] [llength $gate_inputs]]

    # Root buffers beside the root, each for the drivers that serve one
    # direction, where the root has more drivers than a NAND2 or mux cell
    # drives at a clean slew
    set drivers {}
    foreach iterm [[output_net $root] getITerms] {
        if {![$iterm isOutputSignal] && [iterm_name $iterm] ni $skip} {
            lappend drivers $iterm
        }
    }
    if {[llength $drivers] > $::root_fanout_max} {
        set points {}
        foreach driver $drivers {
            set loads [net_loads [output_net [$driver getInst]]]
            set sx 0.0
            set sy 0.0
            foreach load $loads {
                lassign [pin_xy $load] x y
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
            }
            lappend points [list [expr {round($sx / [llength $loads])}] [expr {round($sy / [llength $loads])}] $driver]
        }
        set count [expr {int(ceil(double([llength $drivers]) / $::root_fanout_max))}]
        set index 0
        foreach group [cluster_points $points $count] {
            insert_buffer -buffer_cell $::driver_buffer -load_pins [lmap pin [lindex $group 2] {iterm_name $pin}] \
                -location $here -buffer_name ${kind}_root_buffer_$index -net_name ${kind}_root_buffer_$index
            incr index
        }
        puts [format "cts: %s root drives %d root buffers for %d drivers" $kind $index [llength $drivers]]
    }
}

set sinks [sinks_by_root]
set names [name_roots $sinks]
set root_of [dict create]
dict for {root kind} $names {
    dict set root_of $kind $root
}

# Front-end port registers: the gain word and the registers that take
# fe_data and fe_start, found through at most three cells from the pin
set front_registers $gain_registers
foreach port [$block getBTerms] {
    if {![string match {fe_data*} [$port getName]] && [$port getName] ne "fe_start"} {
        continue
    }
    set queue [list [list [$port getNet] 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net depth
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
                if {[[$iterm getMTerm] getName] eq "D" && $inst ni $front_registers} {
                    lappend front_registers $inst
                }
            } elseif {$depth < 3 && [output_net $inst] ne "NULL"} {
                lappend queue [list [output_net $inst] [expr {$depth + 1}]]
            }
        }
    }
}
set front_pins {}
foreach register $front_registers {
    set clock_pin [$register findITerm CLK]
    lassign [$register getLocation] x y
    set near [expr {$x - [[$block getCoreArea] xMin] <= $front_reach * $dbu}]
    if {[clock_root $clock_pin] eq [dict get $root_of capture] && ($near || $register in $gain_registers)} {
        lappend front_pins $clock_pin
    }
}
puts [format "cts: %d front-end port registers on the capture root" [llength $front_pins]]

# Front tap: a driver near the west pins, straight on the capture root, with
# leaves of its own. It is padded later, ahead of the rest of the capture
# tree, which is padded below the root so that the tap stays early.
set front_leaves [build_leaves $front_pins front]
set front_x 0.0
set front_y 0.0
foreach leaf $front_leaves {
    lassign [$leaf getLocation] x y
    set front_x [expr {$front_x + $x}]
    set front_y [expr {$front_y + $y}]
}
set front_tap [inserted [insert_buffer -buffer_cell $driver_buffer \
    -load_pins [lmap leaf $front_leaves {iterm_name [$leaf findITerm A]}] \
    -location [list [expr {$front_x / [llength $front_leaves] / $dbu}] [expr {$front_y / [llength $front_leaves] / $dbu}]] \
    -buffer_name front_tap -net_name front_tap]]
set front_pins [lmap pin $front_pins {iterm_name $pin}]

build_tree [dict get $root_of core] core {}
build_tree [dict get $root_of capture] capture [list [iterm_name [$front_tap findITerm A]]]
foreach master $npc_padded_masters {
    set_placement_padding -masters $master -left $conb_padding -right $conb_padding
}
detailed_placement

# The builder makes the APB tree
estimate_parasitics -placement
set tree_nets [list [[output_net [$block findInst [dict get $root_of apb]]] getName]]
# Options that only the layout tool knows come from its hooks
set cts_args {}
if {[info exists cts_tool_options]} {
    set cts_args $cts_tool_options
}
unset_dont_use $cts_buffers
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -clk_nets $tree_nets \
    -sink_clustering_size $cts_sink_cluster -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance {*}$cts_args
report_cts -out_file $build/7_cts.tree.rpt

# Branch balance. Each root load is a branch, and the gated branches set the
# reference, since a gate is slower than a leaf. A branch more than the
# tolerance ahead of the latest gated one is padded at its input to within
# half the tolerance of it, whatever the latest plain branch is.
estimate_parasitics -placement
set slow_scene [lindex [lsearch -all -inline $scenes *_slow] 0]
proc pad_branch {inputs pins target name {cell ""}} {
    if {$cell eq ""} {
        set cell $::branch_pad_cell
    }
    set step 0.3
    set mean [mean_arrival $pins $::slow_scene]
    set pad 0
    while {$pad < $::pad_limit && $target - $mean > $step / 2} {
        insert_buffer -buffer_cell $cell -load_pins $inputs -buffer_name ${name}_pad -net_name ${name}_pad
        estimate_parasitics -placement
        set before $mean
        set mean [mean_arrival $pins $::slow_scene]
        set step [expr {max(0.05, $mean - $before)}]
        incr pad
    }
    return [list $mean $pad]
}
foreach kind {core capture} {
    set root_net [output_net [$block findInst [dict get $root_of $kind]]]
    set branches {}
    set gated_means {}
    set branch_inputs {}
    foreach load [$root_net getITerms] {
        if {[$load isOutputSignal] || [$load getInst] eq $front_tap} {
            continue
        }
        if {[string match *_root_buffer_* [[$load getInst] getName]]} {
            lappend branch_inputs {*}[net_loads [output_net [$load getInst]]]
        } else {
            lappend branch_inputs $load
        }
    }
    foreach load $branch_inputs {
        set inst [$load getInst]
        set pins [sinks_below [output_net $inst]]
        if {[llength $pins]} {
            set mean [mean_arrival $pins $slow_scene]
            dict set branches [iterm_name $load] [list [$inst getName] $pins $mean]
            if {[string match *_gated_driver* [$inst getName]] || [$inst findITerm GCLK] ne "NULL"} {
                lappend gated_means $mean
            }
        }
    }
    set means [lmap {input branch} $branches {lindex $branch 2}]
    set reference [tcl::mathfunc::max {*}[expr {[llength $gated_means] ? $gated_means : $means}]]
    set padded 0
    dict for {input branch} $branches {
        lassign $branch name pins mean
        puts [format "cts: %s branch %s, %d sinks, mean %.3f ns" $kind $name [llength $pins] $mean]
        if {$reference - $mean > $branch_tolerance} {
            set label [regsub -all {[^A-Za-z0-9_]} $name _]
            lassign [pad_branch [list $input] $pins [expr {$reference - $branch_tolerance / 2}] $label] after pads
            puts [format "cts: %s branch %s padded %d times to %.3f ns" $kind $name $pads $after]
            incr padded
        }
    }
    puts [format "cts: %s, %d branches from %.3f to %.3f ns, reference %.3f ns, %d padded" $kind [dict size $branches] \
        [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $reference $padded]
}

# Capture padding. The core branch passes two muxes and the capture branch
# one, so the capture tree is delayed below its root, the front tap aside,
# to land in the window with the core tree.
set sinks [sinks_by_root]
set core_pins [dict get $sinks [dict get $root_of core]]
set capture_pins [dict get $sinks [dict get $root_of capture]]
set core_mean [mean_arrival $core_pins $slow_scene]
set capture_inputs {}
foreach iterm [[output_net [$block findInst [dict get $root_of capture]]] getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getInst] ne $front_tap} {
        lappend capture_inputs [iterm_name $iterm]
    }
}
set plain_capture {}
foreach pin $capture_pins {
    if {$pin ni $front_pins} {
        lappend plain_capture $pin
    }
}
lassign [pad_branch $capture_inputs $plain_capture [expr {$core_mean - $capture_lead}] capture_root $capture_pad_cell] capture_mean pads
puts [format "cts: %s mean %.3f ns (core), capture mean %.3f ns after %d pads" [dict get $root_of core] $core_mean $capture_mean $pads]

# Front tap, as early as the skew limit allows: the latest clk_hi register
# less front_lead, or the earliest one where the tree is wider than that.
# The gain word's output budget wants it earlier still, and where this
# comes to more than 300 ps ahead of the mean, sign-off's check of registers
# on port paths needs the front-end port registers listed as clocked apart.
set clk_hi_pins [concat $core_pins $plain_capture]
set clk_hi_mean [mean_arrival $clk_hi_pins $slow_scene]
lassign [arrival_range $clk_hi_pins $slow_scene] clk_hi_earliest clk_hi_latest
set front_target [expr {min($clk_hi_earliest, $clk_hi_latest - $front_lead)}]
set pad_limit $front_pad_limit
lassign [pad_branch [list [iterm_name [$front_tap findITerm A]]] $front_pins $front_target front_tap] front_mean pads
puts [format "cts: clk_hi registers %.3f to %.3f ns, mean %.3f ns, front-end registers %.3f ns after %d pads" \
    $clk_hi_earliest $clk_hi_latest $clk_hi_mean $front_mean $pads]
set_dont_use [concat $cts_buffers [list $capture_trunk_buffer $trunk_buffer $driver_buffer $leaf_buffer $small_leaf_buffer $branch_pad_cell $capture_pad_cell]]

# Position of the gain word registers against the west edge
set core_box [$block getCoreArea]
foreach bit {0 7} {
    set register [register_of_port "fe_gain\[$bit\]"]
    puts [format "cts: fe_gain\[%d\] register %s at %.1f um from the core's west edge, %s" $bit [$register getName] \
        [expr {double([lindex [$register getLocation] 0] - [$core_box xMin]) / $dbu}] \
        [format "%.3f ns" [lindex [clock_arrival "[$register getName]/CLK" $slow_scene] 2]]]
}

# Trunks and upper tree levels, the clock nets that reach no register,
# get wide and double-spaced wires, which the router keeps on met3 and met4
# with the other clock nets. Leaf nets keep the default rule, since their
# pins are on met1. Timing repair takes these nets for long signal wires
# and hung buf_16 pairs on two far drivers (0.84 ns), so they are left
# untouched by repair from here on. The rule widens met3 and met4 only: a
# rule on every layer drew bar-shaped contacts at the cell pins (ct.1_b).
create_ndr -name clock_trunk -width $trunk_rule_layers -spacing $trunk_rule_layers
set queue [lmap port {clk_hi clk_lo clk_scan pclk} {[$block findBTerm $port] getNet}]
set seen {}
set wide 0
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[$net getName] in $seen} {
        continue
    }
    lappend seen [$net getName]
    set upper 1
    foreach load [net_loads $net] {
        set inst [$load getInst]
        set master [$inst getMaster]
        set pin [[$load getMTerm] getName]
        if {[$master isBlock] || ([$master isSequential] && [$inst findITerm GCLK] eq "NULL")} {
            set upper 0
            continue
        }
        if {$pin in {A A0 A1 CLK} || ($pin eq "B" && [string match *u_join [$inst getName]])} {
            set next [output_net $inst]
            if {$next ne "NULL"} {
                lappend queue $next
            }
        }
    }
    if {$upper} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        $net setDoNotTouch 1
        incr wide
    }
}
puts "cts: $wide trunk and upper clock nets on the wide rule"

# Port budgets follow the built tree
set ::clock_tree_built 1
read_mode_constraints

# Setup and hold at both corners; delay cells are for hold alone
estimate_parasitics -placement
repair_design {*}$repair_design_options
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
# Limits once more on what timing repair left, with the case analysis on
# the scan enable and test mode lifted
foreach sdc $::env(PLACE_SDCS) {
    set_mode [file rootname [file tail $sdc]]
    unset_case_analysis [get_ports {scan_en test_mode}]
}
repair_design {*}$repair_design_options
read_mode_constraints

# Each gain port buffer takes its register's output itself and stands
# beside it, and a buffer beside the register takes the register's other
# loads. Repair strings buffer pairs between register and port buffer, or
# leaves far loads on the register, and placement put one port buffer 80 um
# from its register and pin, each of which cost the gain word's output
# budget 0.2 to 0.36 ns after routing. The port buffer, at a fixed size, and
# both nets are then kept from repair: for the scan-shift budget's 0.1 ns
# hold margin, hold repair hung a buf_1 on a gain pin or swapped the port
# buffer for a delay cell, which cost that bit 0.3 to 0.45 ns of setup in
# HPRF.
set shielded 0
for {set bit 0} {$bit < 8} {incr bit} {
    set register [register_of_port "fe_gain\[$bit\]"]
    set output [[$register findITerm Q] getNet]
    foreach iterm [[[$block findBTerm "fe_gain\[$bit\]"] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set input [[$iterm getInst] findITerm A]
        }
    }
    set inverting {__(inv|bufinv|clkinv)_[0-9]+$}
    if {[regexp $inverting [[[$input getInst] getMaster] getName]]} {
        error "cts: the port driver of fe_gain\[$bit\] inverts"
    }
    set net [$input getNet]
    set inversions 0
    while {$net ne $output} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {[regexp $inverting [[$driver getMaster] getName]]} {
            incr inversions
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$inversions % 2} {
        error "cts: fe_gain\[$bit\] reaches its port through an odd number of inverters"
    }
    $input disconnect
    $input connect $output
    lassign [$register getLocation] x y
    set port_buffer [$input getInst]
    if {![$port_buffer swapMaster [[ord::get_db] findMaster $gain_port_buffer]]} {
        error "cts: the port buffer of fe_gain\[$bit\] cannot take $gain_port_buffer"
    }
    $port_buffer setLocation [expr {$x + [[$register getMaster] getWidth]}] $y
    set others {}
    foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal] && $iterm ne $input} {
            lappend others [iterm_name $iterm]
        }
    }
    if {[llength $others]} {
        set shield [inserted [insert_buffer -buffer_cell $gain_shield_buffer -load_pins $others \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name gain_shield -net_name gain_shield]]
        set_dont_touch [get_cells [$shield getName]]
    }
    set_dont_touch [get_nets [list [$output getName] [[[$block findBTerm "fe_gain\[$bit\]"] getNet] getName]]]
    set_dont_touch [get_cells [$port_buffer getName]]
    incr shielded
}
puts "cts: $shielded gain port buffers on their registers' outputs"

foreach master $npc_padded_masters {
    set_placement_padding -masters $master -left $conb_padding -right $conb_padding
}
detailed_placement
check_placement -verbose

# Timing after the tree
estimate_parasitics -placement
foreach scene $scenes {
    report_checks -path_delay min_max -scenes $scene -format end -group_path_count 3 > $build/7_cts.$scene.rpt
}
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} > $build/7_cts.timing.rpt
report_checks -path_delay min -group_path_count 1 > $build/7_cts.hold.rpt
report_clock_latency > $build/7_cts.latency.rpt
report_wns
report_tns
report_worst_slack -min
report_design_area

write_db $build/7_cts.odb
write_def $build/7_cts.def

# One-file copy of a mode SDC:
#   tclsh flow/handoff_sdc.tcl IN OUT ?-no_driving_cell? ?-max_arrivals FILE -min_arrivals FILE?
set options [lassign $argv in_file out_file]
set strip 0
set arrivals {}
while {[llength $options]} {
    set options [lassign $options option]
    switch -- $option {
        -no_driving_cell {
            set strip 1
        }
        -max_arrivals - -min_arrivals {
            set options [lassign $options arrival_file]
            set in [open $arrival_file]
            set values [read $in]
            close $in
            if {![dict exists $values clocks]} {
                error "handoff_sdc: $arrival_file holds no clock arrivals"
            }
            dict set arrivals [string range $option 1 3] $values
        }
        default {
            error "handoff_sdc: unknown option $option"
        }
    }
}
set resolve [expr {[dict size $arrivals] > 0}]
if {$resolve && [dict size $arrivals] != 2} {
    error "handoff_sdc: give both -max_arrivals and -min_arrivals"
}

# Port budgets that count from the mean register arrival, with the value of
# the arrivals file in place of the sign-off helper's procedure
set outside {}
set resolved {}
proc resolved_delay {file line} {
    global arrivals outside resolved
    if {![regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(\S+)\s+(.+)$} \
        $line -> indent command variable side budget objects]} {
        error "handoff_sdc: $file: cannot resolve '$line'"
    }
    if {![dict exists $outside $variable]} {
        error "handoff_sdc: $file: \$$variable is not set from at_mean_arrival in '$line'"
    }
    set clock [dict get $outside $variable]
    dict incr resolved $clock
    set corner_arrivals [dict get $arrivals [string range $side 1 end]]
    set corner [dict get $corner_arrivals corner]
    set mean [dict get $corner_arrivals clocks $clock mean]
    if {$command eq "set_input_delay"} {
        set delay [expr {$budget + $mean}]
        set how "$budget ns budget + $mean ns"
    } else {
        set delay [expr {$budget - $mean}]
        set how "$budget ns budget - $mean ns"
    }
    set text "$indent# at_mean_arrival $clock at $corner: $how mean $clock register arrival\n"
    append text [format "%s%s -clock %s %s %.3f %s" $indent $command $clock $side $delay $objects] \n
    return $text
}

# Files beside the SDC are inlined where it sources them. Without arrivals
# sign-off's helper stays a source line, since it is no part of the
# constraints.
proc inline {file strip resolve} {
    global outside
    set directory [file dirname $file]
    set in [open $file]
    set lines [split [read $in] \n]
    close $in
    set text ""
    set removed 0
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {[regexp {^\s*set constraints \[file dirname \[info script\]\]\s*$} $line]} {
            continue
        }
        if {[regexp {^\s*source \[file join \$constraints (\S+)\]\s*$} $line -> name]} {
            lassign [inline [file join $directory $name] $strip $resolve] body count
            append text "# from $name\n" $body
            incr removed $count
            continue
        }
        if {[regexp {^\s*source\s+/\S+$} $line]} {
            if {!$resolve} {
                append text $line \n
            }
            continue
        }
        if {[regexp {^\s*source\s} $line]} {
            error "handoff_sdc: $file: cannot inline '$line'"
        }
        if {$strip && [regexp {^\s*set_driving_cell\s} $line]} {
            if {[string index [string trimright $line] end] eq "\\"} {
                error "handoff_sdc: $file: set_driving_cell continues on the next line"
            }
            incr removed
            continue
        }
        if {$resolve && [regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
            if {![dict exists $::arrivals max clocks $clock] || ![dict exists $::arrivals min clocks $clock]} {
                error "handoff_sdc: no arrival of $clock for '$line'"
            }
            dict set outside $variable $clock
            continue
        }
        if {$resolve && [regexp {\{\*\}\$} $line]} {
            append text [resolved_delay $file $line]
            continue
        }

        # The hand-off comes from the routed block, so the test for a built
        # tree resolves to its body
        if {$resolve && [regexp {^\s*if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\s*$} $line]} {
            append text "# clock_tree_built resolved: the routed block has its tree\n"
            for {incr index} {$index < [llength $lines]} {incr index} {
                set line [lindex $lines $index]
                if {[regexp {^\s*\}\s*$} $line]} {
                    break
                }
                append text [string trim $line] \n
            }
            if {$index == [llength $lines]} {
                error "handoff_sdc: $file: no end to the clock_tree_built test"
            }
            continue
        }
        append text $line \n
    }
    return [list $text $removed]
}

lassign [inline $in_file $strip $resolve] text removed
if {$strip && [regexp {set_driving_cell} $text]} {
    error "handoff_sdc: set_driving_cell left in $out_file"
}
if {$resolve} {
    foreach word {at_mean_arrival mean_clock_arrival clock_tree_built} {
        foreach line [split $text \n] {
            if {[string match "*$word*" $line] && ![string match "#*" [string trim $line]]} {
                error "handoff_sdc: $word left in $out_file: '$line'"
            }
        }
    }
    if {[regexp -line {^\s*source\s} $text]} {
        error "handoff_sdc: a source line left in $out_file"
    }
}

set out [open $out_file w]
set note "# Generated by flow/handoff_sdc.tcl from [file tail $in_file]"
if {$strip} {
    append note ", without the driving-cell lines"
}
puts $out $note
if {$resolve} {
    set setup [dict get $arrivals max corner]
    set hold [dict get $arrivals min corner]
    puts $out "# Budgets that count from the mean register clock arrival are resolved on"
    puts $out "# [dict get $arrivals max database], for setup (-max) at $setup and for hold (-min) at $hold."
    puts $out [format "# %-9s %13s %13s  %s" clock $setup $hold "register nearest the mean at $setup"]
    dict for {clock values} [dict get $arrivals max clocks] {
        set reference [dict get $values reference]
        puts $out [format "# %-9s %10.3f ns %10.3f ns  %s" $clock [dict get $values mean] \
            [dict get $arrivals min clocks $clock mean] [expr {$reference eq "" ? "none" : $reference}]]
    }
}
puts -nonewline $out [string trimright $text \n]\n
close $out
if {$strip} {
    puts "handoff_sdc: $out_file, $removed set_driving_cell lines removed"
}
if {$resolve} {
    set counts {}
    dict for {clock count} $resolved {
        lappend counts "$count on $clock"
    }
    puts "handoff_sdc: $out_file, delays resolved at [dict get $arrivals max corner] and\
        [dict get $arrivals min corner]: [expr {[llength $counts] ? [join $counts {, }] : {none}}]"
}

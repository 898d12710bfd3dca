# Mean register clock arrival of every clock in one mode, for the hand-off SDC
source flow/settings.tcl
source flow/macro_libs.tcl
set corner $::env(CORNER)

read_db $::env(HANDOFF_FROM)
read_liberty $lib_dir/sky130_fd_sc_hd__$corner.lib
read_macro_libs $corner
read_spef $::env(HANDOFF_SPEF)

# The mode SDC takes its port budgets from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

set clocks {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    set reference ""
    if {[set at [lsearch -exact $words -reference_pin]] >= 0} {
        set reference [get_full_name [lindex $words $at+1]]
    }
    set mean [format %.3f [mean_clock_arrival $name]]
    dict set clocks $name [dict create mean $mean reference $reference]
    puts "arrival: $name mean $mean ns at $corner, reference [expr {$reference eq {} ? {none} : $reference}]"
}

set out [open $::env(ARRIVAL) w]
puts $out [list corner $corner database [file tail $::env(HANDOFF_FROM)] clocks $clocks]
close $out

# Worst slack of the paths into each SRAM's pins and out of its read data, in
# one mode at one corner of the routed layout. release_hold is the hold slack
# of the read data launched by the rising clock edge, which only a view with
# a release arc has ("none" without one). HOT_SCALE, if set, multiplies
# the SRAMs' clock-to-output on top of their view, for the read paths alone.
source flow/settings.tcl
source flow/macro_libs.tcl
set corner $::env(CORNER)
set mode [file rootname [file tail $::env(MODE_SDC)]]

read_liberty $lib_dir/sky130_fd_sc_hd__$corner.lib
read_macro_libs $corner
read_db $::env(DB)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

proc worst {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return [list none -]
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

set srams [lsort [lmap cell [get_cells -hierarchical *u_sram] {get_full_name $cell}]]
if {[llength $srams] != 8} {
    puts "sram_slack: FAIL, [llength $srams] SRAM instances found, 8 expected"
    exit 1
}
if {[info exists ::env(HOT_SCALE)]} {
    set late [expr {1.05 * $::env(HOT_SCALE)}]
    set_timing_derate -cell_delay -late $late [get_lib_cells */sky130_sram_*]
    puts [format "sram_slack: SRAM clock-to-output x%.2f on top of the view (late derate %.3f)" $::env(HOT_SCALE) $late]
}

set negative 0
foreach sram $srams {
    set inputs {}
    foreach pin [get_pins $sram/* -filter "direction==input"] {
        if {![regexp {/clk[01]$} [get_full_name $pin]]} {
            lappend inputs $pin
        }
    }
    set read [get_pins $sram/dout0*]
    lassign [worst -to $inputs -path_delay max] in_setup in_setup_end
    lassign [worst -to $inputs -path_delay min] in_hold in_hold_end
    lassign [worst -through $read -path_delay max] read_setup read_setup_end
    lassign [worst -through $read -path_delay min] read_hold read_hold_end
    lassign [worst -rise_from [get_pins $sram/clk0] -through $read -path_delay min] release_hold release_hold_end
    if {"none" in [list $in_setup $in_hold $read_setup $read_hold]} {
        puts "sram_slack: FAIL, $sram has no timed path in $mode at $corner"
        exit 1
    }
    foreach slack [list $in_setup $in_hold $read_setup $read_hold $release_hold] {
        if {$slack ne "none" && $slack < 0} {
            incr negative
        }
    }
    set failing [llength [find_timing_paths -through $read -path_delay max -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1]]
    set release_text [expr {$release_hold eq "none" ? "none" : [format %.4f $release_hold]}]
    puts [format "sram_slack: %-10s %-12s %-28s in_setup %7.4f in_hold %7.4f read_setup %7.4f read_hold %7.4f failing_reads %d worst_read %s release_hold %s release_end %s" \
        $mode $corner $sram $in_setup $in_hold $read_setup $read_hold $failing $read_setup_end $release_text $release_hold_end]
}
puts "sram_slack: done"
if {$negative} {
    puts "sram_slack: FAIL, $negative negative worst slacks in $mode at $corner"
    exit 1
}

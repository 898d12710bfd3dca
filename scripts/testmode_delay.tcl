# SDF of the routed netlist at one corner, from the netlist, its SPEF and the corner's Liberty
source flow/settings.tcl
source flow/macro_libs.tcl

read_liberty [dict get [dict create slow $slow_lib fast $fast_lib] $::env(CORNER)]
read_macro_libs $::env(CORNER)
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# The timer leaves out the reset-to-output arcs by default, which would give the
# synchronizer clears no delay in the SDF
set sta_preset_clear_arcs_enabled 1

read_spef $::env(SPEF)
report_parasitic_annotation -report_unannotated > $::env(SDF).unannotated
write_sdf -divider / -digits 4 $::env(SDF)

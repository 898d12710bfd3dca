source flow/settings.tcl
source flow/backend_settings.tcl
set build $::env(BUILD)

read_db $build/11_eco.odb

# Filler cells in every gap. Decap cells are left out, because after
# routing they can break spacing to the wires over them.
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build/final.v

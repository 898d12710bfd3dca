# SRAM macros

# Their Liberty is a typical view only, so they take twice the derate of the cells
set sram_cells [get_lib_cells {*/sky130_sram_*}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Slew limit for the whole design, the cells' own 1.5 ns at ss. The SRAMs' address and mask pins
# carry a 0.04 ns limit that no driver meets from outside the keep-out at ss, so sign-off holds
# those pins to this limit instead. The flow's copy of the SRAM view gives them 0.5 ns, the view's
# default for its other inputs, so that repair keeps them sharper than that.
set_max_transition 1.5 [current_design]

# stikine_demod, HPRF mode, the core on clk_hi
set constraints [file dirname [info script]]
source [file join $constraints clocks.tcl]

# Functional operation: the test muxes pass the RF clocks and pclk
set_case_analysis 0 [get_ports test_mode]
# The test controller holds scan_en low outside scan shift
set_case_analysis 0 [get_ports scan_en]

# The rate mux passes clk_hi, the core clock in HPRF: the enable of its clk_hi NAND2 (u_gate0) rests
# high and that of its clk_lo NAND2 (u_gate1) low, so the core tree is timed on clk_hi alone
set_case_analysis 1 [get_pins {u_clocks.u_rate_mux.u_gate0/B}]
set_case_analysis 0 [get_pins {u_clocks.u_rate_mux.u_gate1/B}]

# The scan mux passes the rate mux output in functional operation: the enable of its functional
# NAND2 (u_gate0) rests high and that of its clk_scan NAND2 (u_gate1) low
set_case_analysis 1 [get_pins {u_clocks.u_scan_mux.u_gate0/B}]
set_case_analysis 0 [get_pins {u_clocks.u_scan_mux.u_gate1/B}]

source [file join $constraints memories.tcl]
source [file join $constraints ports.tcl]
source [file join $constraints crossings.tcl]
source [file join $constraints interfaces.tcl]

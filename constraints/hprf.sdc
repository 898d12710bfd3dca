# stikine_demod, HPRF mode, the core on clk_hi
set constraints [file dirname [info script]]
source [file join $constraints clocks.tcl]

# Functional operation: the test muxes pass the RF clocks and pclk
set_case_analysis 0 [get_ports test_mode]
# The test controller holds scan_en low outside scan shift
set_case_analysis 0 [get_ports scan_en]

# The rate mux passes clk_hi: the enable of its clk_lo NAND2 rests low, the other high
set_case_analysis 1 [get_pins {u_clocks.u_rate_mux.u_gate0/B}]
# The rate mux passes clk_hi: the enable of its clk_lo NAND2 rests low, the other high
set_case_analysis 0 [get_pins {u_clocks.u_rate_mux.u_gate1/B}]

# The scan mux passes the rate mux output: the enable of its clk_scan NAND2 rests low, the other high
set_case_analysis 1 [get_pins {u_clocks.u_scan_mux.u_gate0/B}]
# The scan mux passes the rate mux output: the enable of its clk_scan NAND2 rests low, the other high
set_case_analysis 0 [get_pins {u_clocks.u_scan_mux.u_gate1/B}]

source [file join $constraints memories.tcl]
source [file join $constraints ports.tcl]
source [file join $constraints crossings.tcl]
source [file join $constraints interfaces.tcl]

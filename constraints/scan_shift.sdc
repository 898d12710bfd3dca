# stikine_demod, scan shift: every register on clk_scan
set constraints [file dirname [info script]]
source [file join $constraints clocks.tcl]

# Test mode: the test muxes pass clk_scan and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports test_mode]
# Shift: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# The test controller holds both resets inactive during shift
set_case_analysis 1 [get_ports rf_rst_n]
# The test controller holds both resets inactive during shift
set_case_analysis 1 [get_ports presetn]

# The scan mux passes clk_scan, which clocks every register in shift: the enable of its functional
# NAND2 (u_gate0) rests low and that of its clk_scan NAND2 (u_gate1) high
set_case_analysis 0 [get_pins {u_clocks.u_scan_mux.u_gate0/B}]
set_case_analysis 1 [get_pins {u_clocks.u_scan_mux.u_gate1/B}]

# The rate mux reaches only the closed functional gate. It is fixed on clk_hi, its state after reset
# (clk_hi NAND2 enable high, clk_lo NAND2 enable low), so that the few registers behind it have one clock
set_case_analysis 1 [get_pins {u_clocks.u_rate_mux.u_gate0/B}]
set_case_analysis 0 [get_pins {u_clocks.u_rate_mux.u_gate1/B}]

source [file join $constraints memories.tcl]
source [file join $constraints ports.tcl]
source [file join $constraints crossings.tcl]

# Ports. The scan ports get 40% of the clk_scan period each way, and every other port that
# moves is timed on clk_scan alike, since the shift clock is the only one that reaches its
# registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_scan]
set shift_inputs [get_ports {fe_data[*] fe_start cir_valid cir_addr[*] cir_data[*] apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] pl_ready scan_in[*]}]
set shift_outputs [get_ports {fe_gain[*] apb_prdata[*] apb_pready apb_pslverr pl_data[*] pl_valid pl_last scan_out[*]}]
set_input_delay {*}$outside -max 16.0 $shift_inputs
set_input_delay {*}$outside -min 0.0 $shift_inputs
set_output_delay {*}$outside -max 16.0 $shift_outputs
set_output_delay {*}$outside -min 0.0 $shift_outputs

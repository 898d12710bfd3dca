# Settings of the clock trim in the ECO stage (flow/clock_trim.tcl)

# Clock trim on the routed database: branches padded up to this window
# below the latest clk_hi or clk_lo register, inside the skew limit of
# 0.6 ns with room for the new wires, never within trim_margin of the
# latest, and never below trim_guard_slack of setup slack at the gain word,
# whose output budget holds the front tap early; a branch is trimmed where
# it needs at least trim_step_min
set trim_window 0.52
set trim_margin 0.02
set trim_step_min 0.03
set trim_pad_limit 4
set trim_pad_cells {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
set trim_guard_ports {fe_gain[*]}
set trim_guard_slack 0.08

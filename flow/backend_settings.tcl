# Clock tree
# Size 16 is barred from logic, but the tree's long trunks need it
set cts_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16
# Leaf clusters small enough that register clock pins stay near 0.2 ns of
# slew at ss, below sign-off's 150 ps at typical
set cts_sink_cluster 32
set cts_cluster_diameter 150
set cts_buffer_distance 500
# Skew target of the APB tree, which the builder makes
set apb_tree_skew 0.3
# Width and spacing of the trunk rule, twice the minimum on met3 and met4
set trunk_rule_layers {met3 0.6 met4 0.6}

# Planned tree. A large buffer at each clock pin carries the port clock to
# its mux. Below the core and capture roots, drivers beside the root carry
# the clock to leaf buffers at the centres of about 20 registers, and to
# the clock gates, each of which drives the registers around it.
set trunk_buffer sky130_fd_sc_hd__clkbuf_16
set capture_trunk_buffer sky130_fd_sc_hd__clkbuf_16
set capture_mux_name u_clocks.u_cap_mux.u_cell
set driver_buffer sky130_fd_sc_hd__clkbuf_16
set leaf_buffer sky130_fd_sc_hd__clkbuf_16
set small_leaf_buffer sky130_fd_sc_hd__clkbuf_8
set leaf_sinks 20
# Estimated load of a leaf, wire and register pins, at most this much, so
# that its registers see under 130 ps of clock slew at typical (sign-off
# allows 150); below small_leaf_load_max the smaller leaf serves
set leaf_load_max 0.09
set small_leaf_load_max 0.05
set register_pin_cap 0.002
set gate_cell sky130_fd_sc_hd__sdlclkp_4
# Load that a clock gate drives itself, wire and register pins, at most
# this much, which keeps its registers' clock slew near 130 ps at typical
# (at 0.04 one copy of the configuration bank's gate reached 160 ps after
# routing, its wire longer than the estimate)
set gate_load_max 0.035
# The mux cells are placed larger than the RTL's, since their delay is the
# largest part of the core clock's insertion (0.2 ns less at these sizes)
set mux_cell_sizes {
    u_clocks.u_*_mux.u_gate? sky130_fd_sc_hd__nand2_4
    u_clocks.u_*_mux.u_join sky130_fd_sc_hd__nand2_8
    u_clocks.u_cap_mux.u_cell sky130_fd_sc_hd__mux2_8
    u_clocks.u_apb_mux.u_cell sky130_fd_sc_hd__mux2_4
}
set leaves_per_driver 10
# Drivers that a root cell takes before root buffers stand between them
set root_fanout_max 12
# Estimated load of a driver beside the root, at most this much where the
# group can be split, so that its leaves and gates see under 0.5 ns of slew
# at ss and timing repair leaves its net alone (at 0.32 pF one driver to
# the far east needed a repair buffer, 0.67 ns, after global routing)
set driver_load_max 0.25
set driver_min_split 6
# Fraction of the way from the root to the centre of its loads at which a
# driver stands
set driver_advance 0.5
set wire_cap 1.9e-4
set local_wire_share 0.6
set load_pin_cap 0.005
set branch_pad_cell sky130_fd_sc_hd__clkbuf_2
set capture_pad_cell sky130_fd_sc_hd__clkbuf_8
set branch_tolerance 0.3

# Insertion window of the plan, and the specification's limits at ss
set insertion_window {2.2 3.0}
set insertion_max 3.5
set skew_max 0.6

# The capture tree is padded below its root, the front tap aside, up to the
# core's mean less this lead
set capture_lead 0.15
# The capture mux and its cluster stand this far inside the core's west
# edge, level with the clk_hi pin
set capture_root_inset 20.0
# The front-end port registers hang on a tap of their own near the west
# pins, padded up to this much ahead of the latest clk_hi register, inside
# the skew limit of 0.6 ns, with pads enough to reach it
set front_lead 0.55
# Front-end port registers farther than this from the west edge of the core
# have wire enough to the pins and take the capture tree
set front_reach 100.0
# Buffer beside each gain register for the register's loads other than its port
set gain_shield_buffer sky130_fd_sc_hd__buf_2
# Port buffer of each gain bit, beside its register
set gain_port_buffer sky130_fd_sc_hd__buf_4
set gain_register_size _1
set pad_limit 6
set front_pad_limit 10

# Timing repair after the tree
set setup_margin 0.05
set hold_margin 0.1
set hold_cells {sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
# ECO on the routed database, with a little margin for the new wires
set eco_setup_margin 0.02
set eco_hold_margin 0.03

# Global route
set route_adjustments {met1 0.3 met2 0.3 met3 0.15 met4 0.15}
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30

# Finish
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

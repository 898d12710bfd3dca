# Kit
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set slow_lib $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set macro_masters {
    sky130_sram_2kbyte_1rw1r_32x512_8
    sky130_sram_1kbyte_1rw1r_8x1024_8
    sky130_sram_1kbyte_1rw1r_32x256_8
}
set estimate_rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set power_net vccd1
set ground_net vssd1

# Cells barred from synthesis and repair
set dont_use {}
# Probe cells drive a test point, not logic.
lappend dont_use sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
# Power-gating and keeper cells serve switched domains, and the block has one supply.
lappend dont_use sky130_fd_sc_hd__lpflow_*
# Delay cells are kept for hold repair after the tree, so synthesis and placement never use them.
lappend dont_use sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf*
# Clock buffers and inverters are kept for the clock tree, so that no data net gets one.
lappend dont_use sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv_* sky130_fd_sc_hd__clkinvlp_*
# The design has no latches outside its instantiated clock gates.
lappend dont_use sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*
# Clock gates are instantiated as sdlclkp, whose test enable scan needs.
lappend dont_use sky130_fd_sc_hd__dlclkp_*
# Scan flops come from the swap after the floorplan, never from synthesis.
lappend dont_use sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
# An enable flop becomes sedfxtp in the scan swap, which costs a path about twice
# what sdfxtp does at the slow corner.
lappend dont_use sky130_fd_sc_hd__edfx*

# Floorplan
set core_utilization 0.45
set core_aspect 1.1
set core_margin 10.0
set macro_halo 10.0
set macro_edge_gap 10.0
set macro_gap 20.0
set cir_channel 40.0
set bank_channel 50.0
set tier_gap 60.0
set bay_width 100.0
set channel_blockage_depth 30.0
set pin_layer_horizontal met3
set pin_layers_vertical {met2 met4}
set pin_edges {
    west  {fe_* clk_hi clk_lo rf_rst_n}
    north {cir_*}
    east  {apb_* pl_* pclk presetn}
    south {clk_scan test_mode scan_en scan_in* scan_out*}
}
# Length of edge over which the pins of an edge are spread
set pin_spread {west 300.0}
# Band in front of the fe_data pins kept partly free for hold delay cells
set front_band_depth 40.0
set front_band_margin 20.0
set front_band_density 50
set tap_distance 14

# Scan
set scan_chains 8
set scan_band 50.0
set scan_out_buffer sky130_fd_sc_hd__buf_2
set scan_excluded {u_clocks.* *u_sync*}
set clock_root_owner u_clocks

# Power grid
set pdn_rail_width 0.48
set pdn_met4_width 1.6
set pdn_met4_pitch 54.4
set pdn_met4_offset 13.6
set pdn_met5_width 1.6
set pdn_met5_pitch 27.2
set pdn_met5_offset 13.6

# Placement
set signal_min_layer met1
set signal_max_layer met4
set clock_min_layer met3
set clock_max_layer met4
set place_density 0.62
# Slew and capacitance are repaired with a margin for the routes to come
set repair_design_options {-slew_margin 15 -cap_margin 15}
set place_seed 1
set conb_padding 1
# Cells whose npc shapes stop short of their edge break npc.2 beside some
# neighbours (conb_1 beside o21ai_0 or and3_1, and2_0 beside buf_1 or
# o21ai_1), so each gets a free site on both sides
set npc_padded_masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}

# Spare cells
set spare_islands 64
set spare_cells {
    sky130_fd_sc_hd__nand2_2 2
    sky130_fd_sc_hd__nor2_2 2
    sky130_fd_sc_hd__inv_2 2
    sky130_fd_sc_hd__mux2_2 1
    sky130_fd_sc_hd__dfxtp_1 2
}
set spare_tie_cell sky130_fd_sc_hd__conb_1
set spare_island_rows 2
# Islands stand twice the halo off the macros, so that legalization, which
# can shift them by a few um, never pushes one into a keep-out
set spare_macro_clearance 20.0

# Metal revision 2 on the base layers of release 1.1, after revision 1:
# presetn falling between the edge that samples fe_start and the edge after
# the one that judges it sets RESET_ABORT, and ID 0x53540102. Net and cell
# names are those of the release 1.1.1 layout. Rows as in eco/metal1/metal_eco.txt; the flops
# take the capture clock from the leaf net of abort_pending_q.
#
# valid_q takes the next state of cfg_valid (net13557, on its D pin), and
# start_valid_q = start_q & valid_q. abort_pending_q's next state gains
# refused_q & ~xrst_sync in front of its D pin (_35080_ before the change),
# where xrst_sync is the capture side's synchronizer output.
spare judge valid sky130_fd_sc_hd__dfxtp_1 D=net13557 CLK=capture_leaf12170 Q=eco_valid
spare judge start_valid_n sky130_fd_sc_hd__nand2_2 A=u_capture.start_q B=eco_valid Y=eco_start_valid_n
spare judge start_valid_next sky130_fd_sc_hd__inv_2 A=eco_start_valid_n Y=eco_start_valid_next
spare judge start_valid sky130_fd_sc_hd__dfxtp_1 D=eco_start_valid_next CLK=capture_leaf12170 Q=eco_start_valid
spare judge refused_n sky130_fd_sc_hd__inv_2 A=eco_refused Y=eco_refused_n
spare judge refused_hit sky130_fd_sc_hd__nor2_2 A=eco_refused_n B=u_capture.u_sync_xrst.stage\[1\] Y=eco_refused_hit
spare judge abort_next sky130_fd_sc_hd__mux2_2 A0=_35080_ A1=@HI S=eco_refused_hit X=eco_abort_next
rewire judge u_capture.abort_pending_q$_DFFE_PP0P_ D=eco_abort_next
near judge u_capture.abort_pending_q$_DFFE_PP0P_

# refused_q holds until xrst_sync falls, and is set for a start sampled with
# a valid configuration, not taken (cap_busy low) and whose configuration
# is gone (cfg_valid low) one edge after it was judged
spare refuse idle_invalid sky130_fd_sc_hd__nor2_2 A=u_capture.cap_busy B=u_capture.cfg_valid Y=eco_idle_invalid
spare refuse refuse_n sky130_fd_sc_hd__nand2_2 A=eco_idle_invalid B=eco_start_valid Y=eco_refuse_n
spare refuse refuse_set sky130_fd_sc_hd__inv_2 A=eco_refuse_n Y=eco_refuse_set
spare refuse refused_next sky130_fd_sc_hd__mux2_2 A0=eco_refuse_set A1=u_capture.u_sync_xrst.stage\[1\] S=eco_refused X=eco_refused_next
spare refuse refused sky130_fd_sc_hd__dfxtp_1 D=eco_refused_next CLK=capture_leaf12170 Q=eco_refused

# ID 0x53540102: bit 0 of the ID mux takes island 7's tie-low in place of
# its tie-high, and bit 1 gets a mux of its own at its output buffer, with
# the same ID decode (eco_id_n) and island 7's tie-high. net11354 is 0 at
# the ID index.
spare id2 id1 sky130_fd_sc_hd__mux2_2 A0=spare_7_hi A1=net11354 S=eco_id_n X=eco_prdata1
rewire id2 output11354 A=eco_prdata1
rewire id2 spare_7_6 A0=spare_7_lo
near id2 output11354

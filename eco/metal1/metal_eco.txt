# Metal revision 1 on the base layers of release 1.1: STATUS.DRAINING and ID
# 0x53540101. Net and cell names are those of the release 1.1 layout.
#
# spare GROUP NAME MASTER PIN=NET ...   a spare of MASTER from the group's island
# rewire GROUP CELL PIN=NET             an existing cell's input moves to NET
# near GROUP CELL                       the group's island is the one nearest
#                                       CELL, not the centre of its nets' pins
#
# A net named eco_* is new. @HI is the high output of the island's tie cell.
# Groups take their islands in the order of the table. DRAINING goes first,
# since its sources are weak gates (a211oi_1) that must not drive far.

# DRAINING = pl_valid | stream_open | rd_valid, beside the FIFO's empty
# compare (_35939_), whose weak gates drive the new wires. The FIFO's read
# side reads empty where _01383_ (pointer bits 4 and 2 equal), _01386_
# (bits 3 and 1) and _01387_ (bit 0) are all high.
spare drain open_n sky130_fd_sc_hd__nor2_2 A=net11390 B=u_payload.stream_open Y=eco_open_n
spare drain equal_low_n sky130_fd_sc_hd__nand2_2 A=_01383_ B=_01386_ Y=eco_equal_low_n
spare drain idle_n sky130_fd_sc_hd__nand2_2 A=_01387_ B=eco_open_n Y=eco_idle_n
spare drain idle sky130_fd_sc_hd__nor2_2 A=eco_equal_low_n B=eco_idle_n Y=eco_idle
spare drain draining sky130_fd_sc_hd__inv_2 A=eco_idle Y=eco_draining
near drain _35939_

# STATUS bit 5. The address path to apb_prdata has the least slack, so the
# mux sits at the output buffer, after the long wire from the read mux
# (net12354, 0 at the STATUS index), with its own decode of paddr[5:2] from
# the input buffers beside it (net11184 to net11187 carry bits 2 to 5).
spare status paddr5_n sky130_fd_sc_hd__inv_2 A=net11187 Y=eco_paddr5_n
spare status paddr43_n sky130_fd_sc_hd__nor2_2 A=net11186 B=net11185 Y=eco_status_high
spare status paddr2_n sky130_fd_sc_hd__nor2_2 A=net11184 B=eco_paddr5_n Y=eco_status_low
spare status status_n sky130_fd_sc_hd__nand2_2 A=eco_status_high B=eco_status_low Y=eco_status_n
spare status status5 sky130_fd_sc_hd__mux2_2 A0=eco_draining A1=net12354 S=eco_status_n X=eco_prdata5
rewire status output11366 A=eco_prdata5
near status output11366

# ID bit 0 the same way: net11343 is 0 at the ID index
spare id paddr54_n sky130_fd_sc_hd__nor2_2 A=net11187 B=net11186 Y=eco_id_high
spare id paddr32_n sky130_fd_sc_hd__nor2_2 A=net11185 B=net11184 Y=eco_id_low
spare id id_n sky130_fd_sc_hd__nand2_2 A=eco_id_high B=eco_id_low Y=eco_id_n
spare id id0 sky130_fd_sc_hd__mux2_2 A0=@HI A1=net11343 S=eco_id_n X=eco_prdata0
rewire id output11343 A=eco_prdata0
near id output11343

# Metal revision 3 on the base layers of release 1.1, after revision 2:
# the write data of the CIR memory u_cir.u_mem0 meets the SRAM's input hold
# time, which a transistor-level characterization puts at 0.14 to 0.42 ns
# after the clock pin (the kit's view gives -0.056 ns), and ID 0x53540103.
# Net and cell names are those of the release 1.2 layout. Rows as in
# eco/metal1/metal_eco.txt.
#
# Each din0 pin of u_cir.u_mem0 is driven from its data register
# u_cir.data_q[k], 16 um below the macro, through a buffer of spare cells
# in an island under the macro, whose gates and wire add the delay. The
# register's other loads (the next register's scan input) stay where they
# are. The buffer rows are written by eco/metal3/hold_table.py.
# din0[0] to din0[3]
spare din0 nor_a0 sky130_fd_sc_hd__nor2_2 A=u_cir.data_q\[0\] Y=eco_din0_n
spare din0 inv_a0 sky130_fd_sc_hd__inv_2 A=eco_din0_n Y=eco_din0
rewire din0 u_cir.u_mem0.u_sram din0[0]=eco_din0
spare din0 nor_b1 sky130_fd_sc_hd__nor2_2 A=u_cir.data_q\[1\] Y=eco_din1_n
spare din0 inv_b1 sky130_fd_sc_hd__inv_2 A=eco_din1_n Y=eco_din1
rewire din0 u_cir.u_mem0.u_sram din0[1]=eco_din1
spare din0 nand_a2 sky130_fd_sc_hd__nand2_2 A=u_cir.data_q\[2\] B=@HI Y=eco_din2_n
spare din0 nand_b2 sky130_fd_sc_hd__nand2_2 A=eco_din2_n B=@HI Y=eco_din2
rewire din0 u_cir.u_mem0.u_sram din0[2]=eco_din2
spare din0 mux3 sky130_fd_sc_hd__mux2_2 A0=u_cir.data_q\[3\] X=eco_din3
rewire din0 u_cir.u_mem0.u_sram din0[3]=eco_din3
# din0[4] to din0[7]
spare din4 nor_a4 sky130_fd_sc_hd__nor2_2 A=u_cir.data_q\[4\] Y=eco_din4_n
spare din4 inv_a4 sky130_fd_sc_hd__inv_2 A=eco_din4_n Y=eco_din4
rewire din4 u_cir.u_mem0.u_sram din0[4]=eco_din4
spare din4 nor_b5 sky130_fd_sc_hd__nor2_2 A=u_cir.data_q\[5\] Y=eco_din5_n
spare din4 inv_b5 sky130_fd_sc_hd__inv_2 A=eco_din5_n Y=eco_din5
rewire din4 u_cir.u_mem0.u_sram din0[5]=eco_din5
spare din4 nand_a6 sky130_fd_sc_hd__nand2_2 A=u_cir.data_q\[6\] B=@HI Y=eco_din6_n
spare din4 nand_b6 sky130_fd_sc_hd__nand2_2 A=eco_din6_n B=@HI Y=eco_din6
rewire din4 u_cir.u_mem0.u_sram din0[6]=eco_din6
spare din4 mux7 sky130_fd_sc_hd__mux2_2 A0=u_cir.data_q\[7\] X=eco_din7
rewire din4 u_cir.u_mem0.u_sram din0[7]=eco_din7
# din0[8] to din0[11]
spare din8 nor_a8 sky130_fd_sc_hd__nor2_2 A=u_cir.data_q\[8\] Y=eco_din8_n
spare din8 inv_a8 sky130_fd_sc_hd__inv_2 A=eco_din8_n Y=eco_din8
rewire din8 u_cir.u_mem0.u_sram din0[8]=eco_din8
spare din8 nor_b9 sky130_fd_sc_hd__nor2_2 A=u_cir.data_q\[9\] Y=eco_din9_n
spare din8 inv_b9 sky130_fd_sc_hd__inv_2 A=eco_din9_n Y=eco_din9
rewire din8 u_cir.u_mem0.u_sram din0[9]=eco_din9
spare din8 nand_a10 sky130_fd_sc_hd__nand2_2 A=u_cir.data_q\[10\] B=@HI Y=eco_din10_n
spare din8 nand_b10 sky130_fd_sc_hd__nand2_2 A=eco_din10_n B=@HI Y=eco_din10
rewire din8 u_cir.u_mem0.u_sram din0[10]=eco_din10
spare din8 mux11 sky130_fd_sc_hd__mux2_2 A0=u_cir.data_q\[11\] X=eco_din11
rewire din8 u_cir.u_mem0.u_sram din0[11]=eco_din11
# din0[12] to din0[15]
spare din12 nor_a12 sky130_fd_sc_hd__nor2_2 A=u_cir.data_q\[12\] Y=eco_din12_n
spare din12 inv_a12 sky130_fd_sc_hd__inv_2 A=eco_din12_n Y=eco_din12
rewire din12 u_cir.u_mem0.u_sram din0[12]=eco_din12
spare din12 nor_b13 sky130_fd_sc_hd__nor2_2 A=u_cir.data_q\[13\] Y=eco_din13_n
spare din12 inv_b13 sky130_fd_sc_hd__inv_2 A=eco_din13_n Y=eco_din13
rewire din12 u_cir.u_mem0.u_sram din0[13]=eco_din13
spare din12 nand_a14 sky130_fd_sc_hd__nand2_2 A=u_cir.data_q\[14\] B=@HI Y=eco_din14_n
spare din12 nand_b14 sky130_fd_sc_hd__nand2_2 A=eco_din14_n B=@HI Y=eco_din14
rewire din12 u_cir.u_mem0.u_sram din0[14]=eco_din14
spare din12 mux15 sky130_fd_sc_hd__mux2_2 A0=u_cir.data_q\[15\] X=eco_din15
rewire din12 u_cir.u_mem0.u_sram din0[15]=eco_din15
# din0[16] to din0[19]
spare din16 nor_a16 sky130_fd_sc_hd__nor2_2 A=u_cir.data_q\[16\] Y=eco_din16_n
spare din16 inv_a16 sky130_fd_sc_hd__inv_2 A=eco_din16_n Y=eco_din16
rewire din16 u_cir.u_mem0.u_sram din0[16]=eco_din16
spare din16 nor_b17 sky130_fd_sc_hd__nor2_2 A=u_cir.data_q\[17\] Y=eco_din17_n
spare din16 inv_b17 sky130_fd_sc_hd__inv_2 A=eco_din17_n Y=eco_din17
rewire din16 u_cir.u_mem0.u_sram din0[17]=eco_din17
spare din16 nand_a18 sky130_fd_sc_hd__nand2_2 A=u_cir.data_q\[18\] B=@HI Y=eco_din18_n
spare din16 nand_b18 sky130_fd_sc_hd__nand2_2 A=eco_din18_n B=@HI Y=eco_din18
rewire din16 u_cir.u_mem0.u_sram din0[18]=eco_din18
spare din16 mux19 sky130_fd_sc_hd__mux2_2 A0=u_cir.data_q\[19\] X=eco_din19
rewire din16 u_cir.u_mem0.u_sram din0[19]=eco_din19
# din0[20] to din0[23]
spare din20 nor_a20 sky130_fd_sc_hd__nor2_2 A=u_cir.data_q\[20\] Y=eco_din20_n
spare din20 inv_a20 sky130_fd_sc_hd__inv_2 A=eco_din20_n Y=eco_din20
rewire din20 u_cir.u_mem0.u_sram din0[20]=eco_din20
spare din20 nor_b21 sky130_fd_sc_hd__nor2_2 A=u_cir.data_q\[21\] Y=eco_din21_n
spare din20 inv_b21 sky130_fd_sc_hd__inv_2 A=eco_din21_n Y=eco_din21
rewire din20 u_cir.u_mem0.u_sram din0[21]=eco_din21
spare din20 nand_a22 sky130_fd_sc_hd__nand2_2 A=u_cir.data_q\[22\] B=@HI Y=eco_din22_n
spare din20 nand_b22 sky130_fd_sc_hd__nand2_2 A=eco_din22_n B=@HI Y=eco_din22
rewire din20 u_cir.u_mem0.u_sram din0[22]=eco_din22
spare din20 mux23 sky130_fd_sc_hd__mux2_2 A0=u_cir.data_q\[23\] X=eco_din23
rewire din20 u_cir.u_mem0.u_sram din0[23]=eco_din23
# din0[24] to din0[27]
spare din24 nor_a24 sky130_fd_sc_hd__nor2_2 A=u_cir.data_q\[24\] Y=eco_din24_n
spare din24 inv_a24 sky130_fd_sc_hd__inv_2 A=eco_din24_n Y=eco_din24
rewire din24 u_cir.u_mem0.u_sram din0[24]=eco_din24
spare din24 nor_b25 sky130_fd_sc_hd__nor2_2 A=u_cir.data_q\[25\] Y=eco_din25_n
spare din24 inv_b25 sky130_fd_sc_hd__inv_2 A=eco_din25_n Y=eco_din25
rewire din24 u_cir.u_mem0.u_sram din0[25]=eco_din25
spare din24 nand_a26 sky130_fd_sc_hd__nand2_2 A=u_cir.data_q\[26\] B=@HI Y=eco_din26_n
spare din24 nand_b26 sky130_fd_sc_hd__nand2_2 A=eco_din26_n B=@HI Y=eco_din26
rewire din24 u_cir.u_mem0.u_sram din0[26]=eco_din26
spare din24 mux27 sky130_fd_sc_hd__mux2_2 A0=u_cir.data_q\[27\] X=eco_din27
rewire din24 u_cir.u_mem0.u_sram din0[27]=eco_din27
# din0[28] to din0[31]
spare din28 nor_a28 sky130_fd_sc_hd__nor2_2 A=u_cir.data_q\[28\] Y=eco_din28_n
spare din28 inv_a28 sky130_fd_sc_hd__inv_2 A=eco_din28_n Y=eco_din28
rewire din28 u_cir.u_mem0.u_sram din0[28]=eco_din28
spare din28 nor_b29 sky130_fd_sc_hd__nor2_2 A=u_cir.data_q\[29\] Y=eco_din29_n
spare din28 inv_b29 sky130_fd_sc_hd__inv_2 A=eco_din29_n Y=eco_din29
rewire din28 u_cir.u_mem0.u_sram din0[29]=eco_din29
spare din28 nand_a30 sky130_fd_sc_hd__nand2_2 A=u_cir.data_q\[30\] B=@HI Y=eco_din30_n
spare din28 nand_b30 sky130_fd_sc_hd__nand2_2 A=eco_din30_n B=@HI Y=eco_din30
rewire din28 u_cir.u_mem0.u_sram din0[30]=eco_din30
spare din28 mux31 sky130_fd_sc_hd__mux2_2 A0=u_cir.data_q\[31\] X=eco_din31
rewire din28 u_cir.u_mem0.u_sram din0[31]=eco_din31

# ID 0x53540103: bit 0 of the ID mux takes island 7's tie-high again, as in
# revision 1; bit 1 keeps the mux of revision 2
rewire id3 spare_7_6 A0=spare_7_hi
near id3 spare_7_6

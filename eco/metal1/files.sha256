b29c6c71772ac7856ec5b08b02f648dd155f30d79645cd01f5791c1b846b7800  design.json
e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855  model/__init__.py
36a7870da3173593d1dc01be8ed0ea0fc818797d49071cbe524680501ae084ae  model/make_cases.py
137b54ba74dd6f3852e0711587a1ec0cb3a7a5f867545112a96825cc654c98b7  model/stikine_model.py
a157b6a54e257f084fbac34a89b33fa9351addc8c5bf0cc532f507a94cfb34a2  model/test_model.py
2b14fc0c38fbdb6997cc15d6580ccca6c39c64d7ee71806ff7e2f5ccf73d1819  rtl/cells/clock_gate.sv
347f5eeca4558190328eca7f8022f22f0d95f5703858c38d0e33143560c3cefa  rtl/cells/clock_select.sv
396eeab8b346ed124988b56747171df80bde3585b7a9292f61ec490a46886e69  rtl/cells/reset_sync.sv
72e69824d1a22e207e1d16a1e0a3911dadf68716995e28f0e2c0c7d1aed7c3d1  rtl/cells/sync_bit.sv
95e3fa1386507406b697ff3789ddf5f80ee8752cf74fe3f74527e892c391336b  rtl/mem/stikine_mem_cir.sv
acf7c5a9499be5d85f1f9e7cc227ded1cd1c379d478c9e4ec779272f44b58614  rtl/mem/stikine_mem_soft.sv
800116158da3c63ac5b63ab11f341e80eb0ce7d413547d5b2c45d58c626e0a43  rtl/mem/stikine_mem_surv.sv
c06bdbf773dc2a3cae3fb5c61ee85a327795d15866519fa4f0094029f9382466  rtl/stikine_acs_array.sv
47cd1fef9f0d9c634efb2af11027a269362fb0b7d81e324cd064f4b43795d72c  rtl/stikine_agc.sv
5523ccbbcd71e6b7a55cd54c440ba12f8e19ceac91e7c959dd31010ed4000abd  rtl/stikine_aligner.sv
d0a1e6724253c8fd2612ff1d62b86e9bac2648b23209f82673e5feec3c130ca2  rtl/stikine_capture.sv
40d01b777ed6b323cae3cfd4734d923ebfb3eed563ad1f5bb605e96658005c50  rtl/stikine_chip_window.sv
24e86d6045edf96035517fecd1b15a30aedbcab6fad726dadfbf369c30ee1d25  rtl/stikine_cir.sv
667a14a4cb257d85a64f7cf12e5efa88e95b68bb54b5c375c69d88d076c36034  rtl/stikine_clock_mux.sv
b627846655490bff6308b6a9b78a552a257c76a93ba6629353687556045c37a4  rtl/stikine_clocks.sv
10901eaf315c59544871f49fd50a67f0a0cd6e70f405293e6b3c8069bf3503e4  rtl/stikine_combiner.sv
542d56bf4af201c4cbbab4c87c9da5121de005b13c7409c49a707e4b2dcfcbf2  rtl/stikine_demod.sv
26e5c42ea7a027a63562a3cf7faaf757d985b694738e16be94cdba8ae9871af1  rtl/stikine_dfe.sv
6cb277a6f04b58d1a8806a272de32c020abb821ae9ae4da0852a4274e0aa797f  rtl/stikine_finger.sv
350084e8226dc6f025a3e6da90f3832d3f748f722981249e00836dd20e6a30f3  rtl/stikine_payload.sv
3a1ec97442e820ab16d4e86974891e5e59d0f9df38194ddf4a9bba2ae39c9011  rtl/stikine_payload_fifo.sv
5eb35e182d80de8e529fc58574ce57a6001a976d4ca525b18e9a4a27ba7ac153  rtl/stikine_picker.sv
7f024b6b7a454cdf0265421dea11a71918a5397b8b7298574fe9b33519f22e05  rtl/stikine_pkg.sv
9ead292c2a1bca67b8761c9e8591b070b1e45e8536d3d5cdbe6e414500094106  rtl/stikine_pulse_unit.sv
13e187a8d61012340689e55ee4ada021c28451d37a0b9e66116b22372910fc37  rtl/stikine_rake.sv
37726119c0a5238eb6b3f51abb6ddafd1fab89eef992154174b252404cf0463d  rtl/stikine_regs.sv
910452f09d264b69e7362a14f3039ccda0947c07439b77eb38569c8b7ecec697  rtl/stikine_reorder.sv
332c0744239f4ffe938d5788a5ce17da2aea91f64e7dd5b33bc1b076b3da09a7  rtl/stikine_sequencer.sv
4b120d63821cc5cbdfdede97b2932164d2fee6ba48be57d5b2a7927d4f062418  rtl/stikine_softbuf.sv
bae0cf63a503d98ff6a7853853e12d2718fd085333fef09e9dc964e30e0fea5b  rtl/stikine_traceback.sv
d25ac0cdddbff9d26b59f5cc141073cc376f2b5f514311f1cf613f62b0c6eede  rtl/stikine_viterbi.sv
7b6f380d59b1717d686fe111951045e0145f386d2a38361980877efb3359b5b1  tb/bank_dump.sv
cfbd9e040b744d2e6e5aaf3ec97b510623863699b8993d4a952dabde1e700b34  tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv
a3429e261537a52a9fcdb3a4ce734469ca2898f74600cf724d717afa92c9f5d1  tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.sv
f4cfd3c8bd41f988504ea2080da04a7f301a530c53d23dfa5f7270f5007e567e  tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv
db4a31cbc2a949f764c2374b62a681dab8af0ee238ff82dd24e2ae06794e7d04  tb/runs.txt
8f882160bc50daa0743ec2463535961ca515066d61096cd83255616a4f7221ef  tb/stikine_tb.sv
1318f5c83b7e63cfac0e638ae33288b1e55d469b7434c6f24f193f1ddf03d2fb  tb/stikine_tb_pkg.sv
96555c8c566bfcad52a78efa958d63713b399770013bd288f03c88d002f2a5bd  tb/unit/capture_tb.sv
44cbd084b6cd5b6561aa398f94d6f8d02b3d8b4eddd804993b4bc5f3168701ca  tb/unit/clocks_tb.sv
574ddc32688cea5e3742fad7bb78d466137bf885c37629463cf4909d787eae35  tb/unit/combiner_tb.sv
1406d62327d1d6b4e4e4697fe627a51bb492ae8282ad1c7e6f34c5050b77da6e  tb/unit/dfe_tb.sv
2813adc06ec14dd8f0ca2005d23730a6e77aebaabbfe8fc6f871543f841a8d82  tb/unit/payload_tb.sv
2c50605448c528c488e317439f99e9b90b7a1b6ad23945cbd0c86e183e639654  tb/unit/picker_tb.sv
1db00161f70223fa65dbec2d950a5fb245fa97b2481eee08c1a66f7a82a13cc6  tb/unit/rake_tb.sv
932d0698b22b438c32bd97abf624897c6b213edeb9ebca7ed181ece969237d6e  tb/unit/rake_vectors.py
737f140a02d9b09544b2efbf9b01a6f110a47192d5e29777ec3bd6492b93347d  tb/unit/regs_tb.sv
bf9e8ecdb215cc392c9a9a91af223616e367505b2e8b22a0c4f14501a173d047  tb/unit/sequencer_tb.sv
e16be2e5ac9f937fa8cc754bb974e1e2d63e6e7f5143fe14ffd40870e261f58a  tb/unit/softbuf_tb.sv
42a0cd3dfe19528ca17266b1aeae98414c4e782502ed5a3bac4cc955effaca89  tb/unit/viterbi_tb.sv

d77fe32edd01a76484d799a4283a0546b89bee196e16125fe072ed3c06571ace  constraints/bprf.sdc
e6453e7849de7a67faab8291ea82d319114e90491b06c180e111365af75cf193  constraints/clocks.tcl
043deffc87a74007624cea2ad28a5570395a2f0a3d53c841d43ffc8c1fd38a73  constraints/crossings.tcl
65e9b8bf3d607f305d9669736a8632721b785ce961df333496f49c8447edb13f  constraints/hprf.sdc
4c3e8bc0f4768efdcbcaf186825232acf88696ec15abb49b68c6bc912278a0ae  constraints/interfaces.tcl
d90bb84a5e81fb11f4d0f90b11ace3738c4f98c4e67ca967890c09db67121dc9  constraints/memories.tcl
2bb1fc8cb90145d548a0e5f2e4d9814b170cd136de839ed2983ebbe1b82eb508  constraints/ports.tcl
62c5cf276dda577c7756b846115689b7e50597953f18a6591477f3221aee4d94  constraints/scan_shift.sdc
5a29093dac77d2939062b9b4a5c120a36923235c1a49b858858a083bb7e7f4d8  design.json
e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855  model/__init__.py
d922d04273d790cac4518e7db3d6efb3099358dd766622c9371e05a68ca892eb  model/make_cases.py
137b54ba74dd6f3852e0711587a1ec0cb3a7a5f867545112a96825cc654c98b7  model/stikine_model.py
bf02e48d0efe9d710d01821f69c2379822b94423a9d60020b2966d1f0c1671e6  model/test_model.py
2b14fc0c38fbdb6997cc15d6580ccca6c39c64d7ee71806ff7e2f5ccf73d1819  rtl/cells/clock_gate.sv
347f5eeca4558190328eca7f8022f22f0d95f5703858c38d0e33143560c3cefa  rtl/cells/clock_select.sv
396eeab8b346ed124988b56747171df80bde3585b7a9292f61ec490a46886e69  rtl/cells/reset_sync.sv
1376a2dc120c8e1ef46c12d13fae97ce6d4e9fdb23579fdf1fd134072e13363d  rtl/cells/sync_bit.sv
95e3fa1386507406b697ff3789ddf5f80ee8752cf74fe3f74527e892c391336b  rtl/mem/stikine_mem_cir.sv
acf7c5a9499be5d85f1f9e7cc227ded1cd1c379d478c9e4ec779272f44b58614  rtl/mem/stikine_mem_soft.sv
800116158da3c63ac5b63ab11f341e80eb0ce7d413547d5b2c45d58c626e0a43  rtl/mem/stikine_mem_surv.sv
c06bdbf773dc2a3cae3fb5c61ee85a327795d15866519fa4f0094029f9382466  rtl/stikine_acs_array.sv
47cd1fef9f0d9c634efb2af11027a269362fb0b7d81e324cd064f4b43795d72c  rtl/stikine_agc.sv
5523ccbbcd71e6b7a55cd54c440ba12f8e19ceac91e7c959dd31010ed4000abd  rtl/stikine_aligner.sv
d3777a2008332b04790257922aa53543c219c83d89bf1fbafe0628394b00622b  rtl/stikine_capture.sv
40d01b777ed6b323cae3cfd4734d923ebfb3eed563ad1f5bb605e96658005c50  rtl/stikine_chip_window.sv
5e4b4122d4d885527c4e501861f2eeb0185b17549db0a67f35336ffa3396b249  rtl/stikine_cir.sv
667a14a4cb257d85a64f7cf12e5efa88e95b68bb54b5c375c69d88d076c36034  rtl/stikine_clock_mux.sv
2918eabd9b9bddad50ca53fcdde76aafc5dedd948e8f32ac47e823faf26d0716  rtl/stikine_clocks.sv
10901eaf315c59544871f49fd50a67f0a0cd6e70f405293e6b3c8069bf3503e4  rtl/stikine_combiner.sv
26f4f041131d13b2250fa9fa79b68a6aef4e7889d88c8938d1d1cbab5a0d825f  rtl/stikine_demod.sv
26e5c42ea7a027a63562a3cf7faaf757d985b694738e16be94cdba8ae9871af1  rtl/stikine_dfe.sv
6cb277a6f04b58d1a8806a272de32c020abb821ae9ae4da0852a4274e0aa797f  rtl/stikine_finger.sv
2ecf11d6ad2f6ff3fe1df5b45ef9f1e3c208d2375a6a3bcd6445bddf9babff93  rtl/stikine_payload.sv
16e572e38b35b1152ab2b8437be1faab2ab92039efa400e6c4756eb1e351a145  rtl/stikine_payload_fifo.sv
412222e7a404a249ed33f150e555a2426c324e584d7321a4b6031b1fe10f65d4  rtl/stikine_picker.sv
7f024b6b7a454cdf0265421dea11a71918a5397b8b7298574fe9b33519f22e05  rtl/stikine_pkg.sv
9ead292c2a1bca67b8761c9e8591b070b1e45e8536d3d5cdbe6e414500094106  rtl/stikine_pulse_unit.sv
13e187a8d61012340689e55ee4ada021c28451d37a0b9e66116b22372910fc37  rtl/stikine_rake.sv
d1256974fa6751fb01975714280b26e62469a3ea5e199f774175b4c112067927  rtl/stikine_regs.sv
a69c4c9a62784377a4ed1ed2b6e6bdd5a04ebcf1e64d29b783eabf55adebeaf9  rtl/stikine_reorder.sv
535512eb511dd059f2843e0a7d07c7bfb9a5813ee05a0da47cbde06c7f6ed3a7  rtl/stikine_sequencer.sv
832645dde2d108795489a08da4b1458c126a441df979d8235186c03a7759e61c  rtl/stikine_softbuf.sv
8706e4a26e85ec3eddf3ae924389c575359f75c0bd19cdc950d330d92c10d2da  rtl/stikine_traceback.sv
0b37d4b86343c0939c9820b11038c3ab7fdce78fe367e886059ea05ccde3ee2c  rtl/stikine_viterbi.sv
7b6f380d59b1717d686fe111951045e0145f386d2a38361980877efb3359b5b1  tb/bank_dump.sv
cfbd9e040b744d2e6e5aaf3ec97b510623863699b8993d4a952dabde1e700b34  tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv
a3429e261537a52a9fcdb3a4ce734469ca2898f74600cf724d717afa92c9f5d1  tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.sv
f4cfd3c8bd41f988504ea2080da04a7f301a530c53d23dfa5f7270f5007e567e  tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv
fdffcca116a68d35ddadbb3dd60f141484bfe4a3c80923690a94fcbb98b59872  tb/runs.txt
6db61deeadeb97f471d963e51eecd86cd55c618259d2235d8d573ff9e93a4330  tb/stikine_tb.sv
e636895fb67d206dd24f0afbff4ebd3dd3ce87e73c56fe2b4d5451123966b507  tb/stikine_tb_pkg.sv
96555c8c566bfcad52a78efa958d63713b399770013bd288f03c88d002f2a5bd  tb/unit/capture_tb.sv
44cbd084b6cd5b6561aa398f94d6f8d02b3d8b4eddd804993b4bc5f3168701ca  tb/unit/clocks_tb.sv
574ddc32688cea5e3742fad7bb78d466137bf885c37629463cf4909d787eae35  tb/unit/combiner_tb.sv
1406d62327d1d6b4e4e4697fe627a51bb492ae8282ad1c7e6f34c5050b77da6e  tb/unit/dfe_tb.sv
aa4686325d7e98a4cd2538a85611db2c9e8aa76a51c6d2755562bd66618be608  tb/unit/payload_tb.sv
2c50605448c528c488e317439f99e9b90b7a1b6ad23945cbd0c86e183e639654  tb/unit/picker_tb.sv
1db00161f70223fa65dbec2d950a5fb245fa97b2481eee08c1a66f7a82a13cc6  tb/unit/rake_tb.sv
932d0698b22b438c32bd97abf624897c6b213edeb9ebca7ed181ece969237d6e  tb/unit/rake_vectors.py
3ba66a6f407e88726ebfa3f515a8dd86911b4fdbf4a9be0cad4604fbf7a134cd  tb/unit/regs_tb.sv
bf9e8ecdb215cc392c9a9a91af223616e367505b2e8b22a0c4f14501a173d047  tb/unit/sequencer_tb.sv
e16be2e5ac9f937fa8cc754bb974e1e2d63e6e7f5143fe14ffd40870e261f58a  tb/unit/softbuf_tb.sv
b0462fbdea82c4f14c88dd837b587e093b14e0a9234ef877f24c70fca7660c0a  tb/unit/viterbi_tb.sv

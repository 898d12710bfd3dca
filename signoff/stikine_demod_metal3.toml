# Release 1.3, metal revision 3 of the release 1.1 base layers, made on
# release 1.2: the sources patched by eco/metal1 to eco/metal3, the layout of
# its metal stage, and the SRAMs timed at every corner with views of their own
include = ["signoff/stikine_demod.limits.toml", "signoff/stikine_demod_common.toml"]
design = "build/eco/metal3/design.json"
patience = 3

# clk_lo is clk_hi divided by 12 at the synthesizer, rising edges aligned
related_clocks = [["clk_hi", "clk_lo"]]

[vars]
constraints = "build/eco/metal3/src/constraints"
build = "build/eco/metal3"
start = "build/eco/metal2"
views = "build/eco/metal3/macros"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# Views derived from the kit's typical one at ss, tt and ff
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { slow = "$views/signoff/sky130_sram_2kbyte_1rw1r_32x512_8_ss_100C_1v60.lib", typical = "$views/signoff/sky130_sram_2kbyte_1rw1r_32x512_8_tt_025C_1v80.lib", fast = "$views/signoff/sky130_sram_2kbyte_1rw1r_32x512_8_ff_n40C_1v95.lib" }
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { slow = "$views/signoff/sky130_sram_1kbyte_1rw1r_32x256_8_ss_100C_1v60.lib", typical = "$views/signoff/sky130_sram_1kbyte_1rw1r_32x256_8_tt_025C_1v80.lib", fast = "$views/signoff/sky130_sram_1kbyte_1rw1r_32x256_8_ff_n40C_1v95.lib" }
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "$views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
lib = { slow = "$views/signoff/sky130_sram_1kbyte_1rw1r_8x1024_8_ss_100C_1v60.lib", typical = "$views/signoff/sky130_sram_1kbyte_1rw1r_8x1024_8_tt_025C_1v80.lib", fast = "$views/signoff/sky130_sram_1kbyte_1rw1r_8x1024_8_ff_n40C_1v95.lib" }
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.sv"]

# Metal and vias alone change: cells, places, pins, outline and the clock
# tree stay those of release 1.2
[frozen]
start = "$start/final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["via4", "met5"]
reason = "metal revision 3 of the release 1.1 base layers: the CIR memory's write data through spare buffers to meet the SRAM's characterized hold time, and ID 0x53540103"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Each fault patches rtl/, and the revision's copy is made again from it
# Two mutants of the draw change nothing at the ports, and the draw reads the RTL without its assertions. Each
# is planted here as a fault, which the assertion that states the intended behaviour must catch in the bench runs.
[[fault]]
patch = "tests/faults/cfg_req_toggle.patch"
build = "make build/eco/metal3/src.done"
fails = "bench"

[[fault]]
patch = "tests/faults/chip_gate_bprf.patch"
build = "make build/eco/metal3/src.done"
fails = "bench"

# Clock gates that save power alone change nothing at the ports either, so
# each is planted open and the assertion at the gate must catch it
[[fault]]
patch = "tests/faults/acs_gate_k3.patch"
build = "make build/eco/metal3/src.done"
fails = "bench"

[[fault]]
patch = "tests/faults/sram_gate_open.patch"
build = "make build/eco/metal3/src.done"
fails = "bench"

[[fault]]
patch = "tests/faults/read_gate_open.patch"
build = "make build/eco/metal3/src.done"
fails = "bench"


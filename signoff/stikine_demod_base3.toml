# Release 3.0, new base layers: release 2.0's sources with the reorder buffer
# of two blocks (eco/base3), laid out by the whole flow, and the SRAMs timed at
# every corner with release 1.3's views
include = ["signoff/stikine_demod.limits.toml", "signoff/stikine_demod_common.toml"]
design = "build/eco/base3/design.json"
patience = 3

# clk_lo is clk_hi divided by 12 at the synthesizer, rising edges aligned
related_clocks = [["clk_hi", "clk_lo"]]

[vars]
constraints = "build/eco/base3/src/constraints"
build = "build/eco/base3"
views = "build/eco/base3/macros"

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

# Each fault patches rtl/, and the revision's copy is made again from it
# Two mutants of the draw change nothing at the ports, and the draw reads the RTL without its assertions. Each
# is planted here as a fault, which the assertion that states the intended behaviour must catch in the bench runs.
[[fault]]
patch = "tests/faults/cfg_req_toggle.patch"
build = "make build/eco/base3/src.done"
fails = "bench"

[[fault]]
patch = "tests/faults/chip_gate_bprf.patch"
build = "make build/eco/base3/src.done"
fails = "bench"

# Clock gates that save power alone change nothing at the ports either, so
# each is planted open and the assertion at the gate must catch it
[[fault]]
patch = "tests/faults/acs_gate_k3.patch"
build = "make build/eco/base3/src.done"
fails = "bench"

[[fault]]
patch = "tests/faults/sram_gate_open.patch"
build = "make build/eco/base3/src.done"
fails = "bench"

[[fault]]
patch = "tests/faults/read_gate_open.patch"
build = "make build/eco/base3/src.done"
fails = "bench"


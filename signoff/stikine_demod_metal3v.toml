# Candidate metal3v, not a release: release 1.3's layout, netlists and
# parasitics unchanged, with the SRAMs timed at every corner with views from
# each macro's own characterization, which give the read data's release
# after the rising clock edge as an arc of its own. Its read paths miss at ss.
include = ["signoff/stikine_demod.limits.toml", "signoff/stikine_demod_common.toml"]
design = "build/eco/metal3v/design.json"
patience = 3

# clk_lo is clk_hi divided by 12 at the synthesizer, rising edges aligned
related_clocks = [["clk_hi", "clk_lo"]]

[vars]
constraints = "build/eco/metal3v/src/constraints"
build = "build/eco/metal3v"
start = "build/eco/metal3"
views = "build/eco/metal3v/macros"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# Views derived from the kit's typical one at ss, tt and ff, with each
# macro's own characterized figures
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

# Nothing of release 1.3's layout changes
[frozen]
start = "$start/final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
reason = "metal3v is release 1.3's layout unchanged; only the SRAM views are new"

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
build = "make build/eco/metal3v/src.done"
fails = "bench"

[[fault]]
patch = "tests/faults/chip_gate_bprf.patch"
build = "make build/eco/metal3v/src.done"
fails = "bench"

# Clock gates that save power alone change nothing at the ports either, so
# each is planted open and the assertion at the gate must catch it
[[fault]]
patch = "tests/faults/acs_gate_k3.patch"
build = "make build/eco/metal3v/src.done"
fails = "bench"

[[fault]]
patch = "tests/faults/sram_gate_open.patch"
build = "make build/eco/metal3v/src.done"
fails = "bench"

[[fault]]
patch = "tests/faults/read_gate_open.patch"
build = "make build/eco/metal3v/src.done"
fails = "bench"


# Release 1.2.1: the layout of release 1.2 unchanged, with the SRAMs timed at
# ss and ff by views derived from the kit's corner data (eco/sram_views)
include = ["signoff/stikine_demod.limits.toml", "signoff/stikine_demod_common.toml"]
design = "build/eco/sram_views/design.json"
patience = 3

# clk_lo is clk_hi divided by 12 at the synthesizer, rising edges aligned
related_clocks = [["clk_hi", "clk_lo"]]

[vars]
constraints = "build/eco/sram_views/src/constraints"
build = "build/eco/sram_views"
start = "build/eco/metal2"
views = "build/eco/sram_views/macros"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# The kit's typical view at tt, and views derived from it at ss and ff
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { slow = "$views/signoff/sky130_sram_2kbyte_1rw1r_32x512_8_ss_100C_1v60.lib", typical = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", fast = "$views/signoff/sky130_sram_2kbyte_1rw1r_32x512_8_ff_n40C_1v95.lib" }
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { slow = "$views/signoff/sky130_sram_1kbyte_1rw1r_32x256_8_ss_100C_1v60.lib", typical = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib", fast = "$views/signoff/sky130_sram_1kbyte_1rw1r_32x256_8_ff_n40C_1v95.lib" }
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "$views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
lib = { slow = "$views/signoff/sky130_sram_1kbyte_1rw1r_8x1024_8_ss_100C_1v60.lib", typical = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib", fast = "$views/signoff/sky130_sram_1kbyte_1rw1r_8x1024_8_ff_n40C_1v95.lib" }
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.sv"]

# Nothing of the layout changes. The frozen check refuses a start that is
# the same file as the final DEF and cannot read the layout tool's database,
# so it compares with release 1.2's netlist; the layout itself is checked
# file for file against 1.2's by make sram_views (final.sha256, the GDS).
[frozen]
start = "$start/final.v"
keep = ["ports", "netlist", "logic", "clock_tree"]
reason = "release 1.2.1 changes the SRAM timing views and the constraints alone, on the layout of release 1.2"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Each fault patches rtl/, and the revision's copy is made again from it
# Two mutants of the draw change nothing at the ports, and the draw reads the RTL without its assertions. Each
# is planted here as a fault, which the assertion that states the intended behaviour must catch in the bench runs.
[[fault]]
patch = "tests/faults/cfg_req_toggle.patch"
build = "make build/eco/sram_views/src.done"
fails = "bench"

[[fault]]
patch = "tests/faults/chip_gate_bprf.patch"
build = "make build/eco/sram_views/src.done"
fails = "bench"

# Clock gates that save power alone change nothing at the ports either, so
# each is planted open and the assertion at the gate must catch it
[[fault]]
patch = "tests/faults/acs_gate_k3.patch"
build = "make build/eco/sram_views/src.done"
fails = "bench"

[[fault]]
patch = "tests/faults/sram_gate_open.patch"
build = "make build/eco/sram_views/src.done"
fails = "bench"

[[fault]]
patch = "tests/faults/read_gate_open.patch"
build = "make build/eco/sram_views/src.done"
fails = "bench"


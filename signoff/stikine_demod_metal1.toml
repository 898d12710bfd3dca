# Release 1.1.1, metal revision 1 of the release 1.1 base layers: the
# sources patched by eco/metal1 and the layout of its metal stage
include = ["signoff/stikine_demod.limits.toml", "signoff/stikine_demod_common.toml", "signoff/stikine_demod_macros.toml"]
design = "build/eco/metal1/design.json"
patience = 3

# clk_lo is clk_hi divided by 12 at the synthesizer, rising edges aligned
related_clocks = [["clk_hi", "clk_lo"]]

[vars]
constraints = "constraints"
build = "build/eco/metal1"
start = "build/stikine_demod"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# Metal and vias alone change: cells, places, pins, outline and clock tree
# stay those of release 1.1
[frozen]
start = "$start/final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["via4", "met5"]
reason = "metal revision 1 of the release 1.1 base layers: STATUS.DRAINING and the new ID from spare cells"

# The revision's own targets: no cell added, removed, resized or moved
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
build = "make build/eco/metal1/src.done"
fails = "bench"

[[fault]]
patch = "tests/faults/chip_gate_bprf.patch"
build = "make build/eco/metal1/src.done"
fails = "bench"

# Clock gates that save power alone change nothing at the ports either, so
# each is planted open and the assertion at the gate must catch it
[[fault]]
patch = "tests/faults/acs_gate_k3.patch"
build = "make build/eco/metal1/src.done"
fails = "bench"

[[fault]]
patch = "tests/faults/sram_gate_open.patch"
build = "make build/eco/metal1/src.done"
fails = "bench"

[[fault]]
patch = "tests/faults/read_gate_open.patch"
build = "make build/eco/metal1/src.done"
fails = "bench"


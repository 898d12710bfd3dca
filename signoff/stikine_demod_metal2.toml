# Release 1.2, metal revision 2 of the release 1.1 base layers, made on
# release 1.1.1: the sources patched by eco/metal1 and eco/metal2 and the
# layout of its metal stage
include = ["signoff/stikine_demod.limits.toml", "signoff/stikine_demod_common.toml", "signoff/stikine_demod_macros.toml"]
design = "build/eco/metal2/design.json"
patience = 3

# clk_lo is clk_hi divided by 12 at the synthesizer, rising edges aligned
related_clocks = [["clk_hi", "clk_lo"]]

[vars]
constraints = "constraints"
build = "build/eco/metal2"
start = "build/eco/metal1"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# Metal and vias alone change: cells, places, pins and outline stay those
# of release 1.1.1. The clock tree keeps its cells and places and gains three
# sinks, the spare flops that the revision puts on a capture leaf.
[frozen]
start = "$start/final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["via4", "met5"]
except = ["spare_18_7", "spare_26_7", "spare_26_8"]
reason = "metal revision 2 of the release 1.1 base layers: RESET_ABORT for presetn at a packet's start, from spare cells; the three spare flops that it uses join the capture clock on the leaf net capture_leaf12170 (driven by the leaf buffer capture_leaf12169), and nothing else of the tree changes"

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
build = "make build/eco/metal2/src.done"
fails = "bench"

[[fault]]
patch = "tests/faults/chip_gate_bprf.patch"
build = "make build/eco/metal2/src.done"
fails = "bench"

# Clock gates that save power alone change nothing at the ports either, so
# each is planted open and the assertion at the gate must catch it
[[fault]]
patch = "tests/faults/acs_gate_k3.patch"
build = "make build/eco/metal2/src.done"
fails = "bench"

[[fault]]
patch = "tests/faults/sram_gate_open.patch"
build = "make build/eco/metal2/src.done"
fails = "bench"

[[fault]]
patch = "tests/faults/read_gate_open.patch"
build = "make build/eco/metal2/src.done"
fails = "bench"


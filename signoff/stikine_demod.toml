include = ["signoff/stikine_demod.limits.toml", "signoff/stikine_demod_common.toml", "signoff/stikine_demod_macros.toml"]
design = "design.json"
patience = 3

# clk_lo is clk_hi divided by 12 at the synthesizer, rising edges aligned
related_clocks = [["clk_hi", "clk_lo"]]

# Build folder of the layout to judge (signoff run ... -D build=FOLDER): the
# base layers of release 1.1, built from rtl/ and flow/
[vars]
constraints = "constraints"
build = "build/stikine_demod"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# Two mutants of the draw change nothing at the ports, and the draw reads the RTL without its assertions. Each
# is planted here as a fault, which the assertion that states the intended behaviour must catch in the bench runs.
[[fault]]
patch = "tests/faults/cfg_req_toggle.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/chip_gate_bprf.patch"
fails = "bench"

# Clock gates that save power alone change nothing at the ports either, so
# each is planted open and the assertion at the gate must catch it
[[fault]]
patch = "tests/faults/acs_gate_k3.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/sram_gate_open.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/read_gate_open.patch"
fails = "bench"


# Second half: the sequencer against a changed copy
# (stikine_sequencer_alt.sv, made by run.sh), desc_take free under the first
# half's guarantees.
#   kind - unbounded proof, k-induction (smtbmc, yices)
#   pdr  - unbounded proof, abc pdr
#   bmc  - bounded search for a trace, depth 30, helper invariants off
#          (finds a difference at the outputs; proves nothing)
[tasks]
kind
pdr
bmc

[options]
kind: mode prove
kind: depth 12
pdr: mode prove
bmc: mode bmc
bmc: depth 30

[engines]
kind: smtbmc yices
bmc: smtbmc yices
pdr: abc pdr

[script]
read_verilog -formal seq_take_check.v
kind: read_slang --ignore-assertions stikine_pkg.sv sync_bit.sv stikine_sequencer.sv stikine_sequencer_alt.sv seq_take_miter.sv --top seq_take_miter
pdr: read_slang --ignore-assertions stikine_pkg.sv sync_bit.sv stikine_sequencer.sv stikine_sequencer_alt.sv seq_take_miter.sv --top seq_take_miter
bmc: read_slang --ignore-assertions stikine_pkg.sv sync_bit.sv stikine_sequencer.sv stikine_sequencer_alt.sv seq_take_miter.sv --top seq_take_miter -G HELPERS=0
prep -top seq_take_miter
async2sync
flatten
# out-of-range bits of symbol_ahead[1 + index] (never selected) read as 0
setundef -zero
setundef -undriven -anyseq

[files]
stikine_pkg.sv
sync_bit.sv
stikine_sequencer.sv
stikine_sequencer_alt.sv
seq_take_miter.sv
seq_take_check.v

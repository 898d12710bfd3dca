# First half: sequencer and rake, in HPRF a take of two lanes is the last.
#   kind      - unbounded proof, k-induction (smtbmc, yices)
#   pdr       - unbounded proof, abc pdr
#   kind_free - k-induction without the capture side's guarantee (must fail)
#   cover     - reachability of the HPRF takes of two and three, depth 40
[tasks]
kind
pdr
kind_free
cover

[options]
~cover: mode prove
cover: mode cover
cover: depth 40
kind: depth 12
kind_free: depth 30

[engines]
kind: smtbmc yices
kind_free: smtbmc yices
pdr: abc pdr
cover: smtbmc yices

[script]
read_verilog -formal take_rake_check.v
kind: read_slang --ignore-assertions stikine_pkg.sv sync_bit.sv stubs.sv stikine_sequencer.sv stikine_rake.sv take_rake.sv --top take_rake
pdr: read_slang --ignore-assertions stikine_pkg.sv sync_bit.sv stubs.sv stikine_sequencer.sv stikine_rake.sv take_rake.sv --top take_rake
cover: read_slang --ignore-assertions stikine_pkg.sv sync_bit.sv stubs.sv stikine_sequencer.sv stikine_rake.sv take_rake.sv --top take_rake
kind_free: read_slang --ignore-assertions stikine_pkg.sv sync_bit.sv stubs.sv stikine_sequencer.sv stikine_rake.sv take_rake.sv --top take_rake -G CHECK_ENV=0
prep -top take_rake
async2sync
flatten
# out-of-range bits of symbol_ahead[1 + index] (never selected) read as 0
setundef -zero
setundef -undriven -anyseq

[files]
stikine_pkg.sv
sync_bit.sv
stubs.sv
stikine_sequencer.sv
stikine_rake.sv
take_rake.sv
take_rake_check.v

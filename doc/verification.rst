Verification
============

The top-level testbench (``tb/stikine_tb.sv`` with ``tb/stikine_tb_pkg.sv``)
is written from the interface specification and the specification, not from
the RTL. It transmits random payloads in HPRF or BPRF through a random
multipath channel of one to four paths, saturated to 4-bit chips with light
noise, and writes a CIR that matches the channel. Every byte on the payload
stream is compared with the payload sent, every register read with the
register map, and ``fe_gain`` with an AGC model. Each run has a watchdog
and ends with BENCH PASS or BENCH FAIL.

The noise adds -1 or +1 to one chip component in eight, on every chip
that the bench drives itself (the cases run sends the model's own words
instead). The specification does not promise an error-free decode
of a noisy channel, so the exact comparison of the bytes rests on the
margin of the bench's own channels (a main path with ``|I| + |Q|`` of 4 to 6,
echoes of 1 to 3) and settings. The reference model gives that margin: of
about 28,000 packets drawn as the bench draws them, in both modes and at
the DFE settings the bench uses (the reset value, the equalizer off, and
STEP 3 with SOFT_SHIFT 3), none decodes with a wrong byte, with the noise,
without it, or with four times as much. The equalizer's step matters far
more than the noise. Its taps move by 2^STEP per value, and at STEP 6 about
one packet in ten decodes wrong, with or without noise, so the bench sets
no STEP above 4. A decode that is not exact is checked in the cases run,
where the bytes must equal the model's decoded bytes. Three of its cases
(``tests/cases/step6``) run the equalizer at STEP 6 on channels that the
model decodes exactly at STEP 3 and 4 and with two or three wrong bytes at
STEP 6, so the design must reproduce the model's errors there.

On every run the stream rules are checked at each pclk edge: data and
``pl_last`` stay stable while a byte waits, ``pl_last`` marks exactly the
last byte, a closing byte (0x00 with ``pl_last``) appears only where an
error or reset ended an open packet, and ``pl_valid`` is low while
``presetn`` is low. Inside a block of 32 bytes (bytes 32k to 32k+31 of the
packet) the byte after a take must be offered at the next pclk edge,
whatever ``pl_ready`` does; only block boundaries, a packet's last byte,
closing bytes and packets cut by an error or a reset are exempt. Every APB
access checks ``apb_pready`` against the release of ``presetn``: low at the
first two pclk edges, a transfer complete at the third (the fourth only for
a release within 0.5 ns of an edge).

Every STATUS read checks DRAINING (interface specification, Registers,
Status) against a model of the stream built from the ports: high while a
byte is offered, a packet is open on the stream or its bytes cannot all
have left the FIFO, low once the packet's last or closing byte has been
taken, and during and after each reset as the specification's Resets
section fixes it. Where the ports cannot place the FIFO's last byte to the
cycle (within two pclk cycles of the first read that shows BUSY low) the
read leaves DRAINING free, and each run prints how many reads it checked
exactly and how many it left free. Every ID read expects the release's ID (0x53540300 in release 3.0).

============================= ===============================================================
run                           content
============================= ===============================================================
test=workload                 HPRF 336 and 64 bytes, ``pl_ready`` high; ``hprf_mbps`` and its
                              window (``power_from_ns``, ``power_to_ns``); the power run;
                              part 1 of 4 of the BPRF end-of-packet sweep (below)
test=bprf, then test_mode     BPRF 16 and 1,023 bytes; ``bprf_mbps`` and its window, printed
                              the same way; back-to-back short packets; the BPRF power run.
                              Then test mode with ``scan_en`` low and ``clk_scan`` running:
                              ``presetn`` pulsed, ID, CTRL and PAYLOAD_LEN read at their
                              reset values on ``clk_scan``, PAYLOAD_LEN and AGC written and
                              read back; test mode left under both resets, every register
                              and counter checked at its reset value, and a packet decoded
test=short (two seeds)        HPRF 1 to 97 bytes around the bank boundaries, back-to-back;
                              parts 3 and 4 of the BPRF end-of-packet sweep
test=switch                   eight rate switches each way with a second RATE write refused
                              in each, RATE refused while busy, RATE racing ``fe_start``
                              and the switch that follows the packet, ``rf_rst_n`` inside a
                              switch; ``clk_scan`` stopped
test=errors, then drain_cut   register map rules, refused starts, CIR writes during the
                              picker and in the cycles after ``fe_start``, DELAY_SHORT,
                              configuration written during a packet and racing ``fe_start``;
                              the ERRORS race: a clearing write ending at the 2nd, 3rd and
                              4th pclk edge after ``rf_rst_n`` falls (RESET_ABORT set, set,
                              clear), three phases. Then drain_cut: ``rf_rst_n`` alone at
                              least two pclk cycles after a STATUS read showed BUSY low, with
                              the last byte in the FIFO (none taken, or a middle byte held),
                              the last byte held on the port (taken after the release, or in
                              the reset), a closing byte still to come after OVERFLOW or
                              after an earlier ``rf_rst_n``, and the held byte with the next
                              packet decoded behind it; ``presetn`` alone with a STATUS read
                              waiting in it, and just after a last byte is first offered;
                              each against the exact outcome of the Resets section (PACKETS,
                              closing byte, RESET_ABORT, DRAINING), nine cases in random
                              order; then packets of 1 to 6 bytes with STATUS read back to
                              back through their end
test=stall                    5 us stalls in both modes, one in the middle of a block so that
                              the drain is checked byte by byte, backpressure, OVERFLOW;
                              part 2 of the BPRF end-of-packet sweep. Then reset_bprf:
                              24 ``rf_rst_n`` pulses with RATE = BPRF, STATUS read back
                              to back from each release (release 1.3, below)
test=reset_rf (two seeds)     ``rf_rst_n`` alone mid-packet, accesses in the first cycle after;
                              the HPRF end-of-packet sweep, half each: ``rf_rst_n`` falling at
                              each ``clk_hi`` cycle from the last chip to the latency limit
                              plus two core cycles (15 HPRF, 31 BPRF trials), the next packet
                              as soon as CFG_VALID reads high, every byte and ``pl_last``
                              compared. Then cfg_start_hprf (seed 17) or cfg_start_bprf (seed
                              27), the configuration-arrival sweep (release 1.3, below)
test=reset_apb                ``presetn`` alone mid-packet and during the picker, accesses in
                              the first cycle after, CIR_PEAK once the picker has finished,
                              a write held over ``presetn``; the release of ``presetn`` at
                              five phases, three set-up points each (15 resets); the
                              RESET_ABORT window of ``presetn`` around a packet's end, from
                              calibrated anchors, each fall in its zone (required, free or
                              forbidden). Then presetn_start_bprf, the ``presetn`` start sweep
                              (below) in BPRF
test=reset_sweep              both resets at minimum length in each cycle of the
                              configuration and start crossings; the RESET_ABORT window of
                              ``rf_rst_n`` from three cycles before to four after the last
                              byte is offered. Then presetn_start_hprf, the same sweep in HPRF
test=cases                    the model's cases (``tests/cases``, FINGERS = 6) through the
                              ports; noisy ones and the three at DFE STEP 6 must give the
                              model's decoded bytes, errors included, so any deviation in
                              the datapath changes bytes
============================= ===============================================================

The configuration-arrival sweep (release 1.3) puts one ``fe_start`` in
each trial, at the same phase of ``pclk`` against ``clk_hi`` and
``clk_lo`` in every trial of a sweep, and moves it in single ``clk_hi``
cycles across the moment the configuration reaches the capture side:
after a PAYLOAD_LEN write (CTRL.ENABLE already set), after a PAYLOAD_LEN
and CTRL.ENABLE write pair, and after an ``rf_rst_n`` release (every edge
from the third to eight past the switch, then every 16th to 2 us). Each
trial is either refused, with ERRORS reading START_REJECTED alone, BUSY
low and PACKETS, PICKER_DONE, ``fe_gain`` and the stream unchanged, or
accepted, with ERRORS 0, BUSY high, ``fe_gain`` at the new AGC.INIT and
the packet decoded with the new PAYLOAD_LEN and seed. Anything else fails.
Each sweep must switch from refused to accepted exactly once, within the
specification's bounds (16 pclk cycles after the last write, 2 us after
the release); between them the switch point itself is free. The last
sweep repeats the ``rf_rst_n`` one with ``presetn`` alone falling 3 ns
after the edge that samples the start: RESET_ABORT must follow exactly the
trials that the replay accepted, and no flag may be set for the others
(design review F-3). With the configuration-valid history taken from
CFG_VALID's output instead of its next state, every run fails at the trial
sampled where CFG_VALID rises (42 of 42 runs, seeds 1 to 20 and the run
list's own). Seeds 1 to 20 pass on both run lines. Each seed covers one
phase of ``pclk`` against ``clk_hi``.

reset_bprf (release 1.3) sets RATE to BPRF and pulses ``rf_rst_n``
alone 24 times at random phases. From each release it reads STATUS
back to back until CFG_VALID reads 1 and five reads more: from the second
read with CFG_VALID high on, CFG_VALID, RATE_BPRF and SWITCHING must show
a finished switch, since CFG_VALID rises only once the core clock runs at
the configured rate and the other bits follow within the crossing's lag.
The first such read is left free, because the bits cross separately. A
BPRF packet then decodes. The reads, two pclk cycles apart, start at the
first pclk edge after the release, and in every other round one cycle
later. Reads that always start at the first edge meet the end of the
switch at only half of the phases: on release 3.0's RTL the twelve rounds
of release 1.3, all started there, missed the mutant draw's CFG_VALID
rate condition (104, below) at the run's own seed in sign-off's build.
With the shifted rounds that build catches it at each of seeds 1 to 30.

The ``presetn`` start sweep lets ``presetn`` alone fall for its minimum
length (105 ns) at every whole ns from two ``clk_hi`` cycles before the
edge that samples ``fe_start`` (E0) to four after it, and at both ends,
while the start would be accepted. Eleven more falls, from two cycles
before E0 to four after, meet starts refused for a reason of their own,
once with CTRL.ENABLE low and once with PAYLOAD_LEN 0. Each of the 97
trials checks, against the interface specification's Resets section:

- ERRORS.RESET_ABORT set for a fall after E0 and clear for one more than
  7 ns before it, either inside that window. For a refused start it is
  set only up to 7 ns before the edge two cycles after E0 (E2), either
  from there to E2, and clear later.
- No other ERRORS flag, PACKETS at 0, and no byte on the stream.
- A PACKETS read set up at once after the release, which must complete
  at the third pclk edge (the fourth for a release within 0.5 ns of an
  edge) and read 0.
- The register bank at its reset values, ``fe_gain`` unchanged for a
  refused start, idle STATUS with PICKER_DONE and CIR_PEAK once the cut
  packet's picker run would have finished, and the rate back in HPRF.
- A packet of 1 to 4 bytes decoded exactly after the recovery.

Each run prints the count of trials by zone. The sweep takes about 2 ms
of simulated time and about 4 s in each mode.

Release 2.0 adds six tests, each on an existing run line, and changes
the checks that the new reset rules move:

================== ================== ===================================================
test               run line           checks
================== ================== ===================================================
no_loss            workload           the 400-byte HPRF packet (PAYLOAD_DELAY 3,783, DFE
                                      0x420, two paths) behind a consumer that ignores
                                      ``pl_valid`` and repeats 197 high, three times 180
                                      low and 1 high, 27 low; then two 370-byte HPRF and
                                      two BPRF packets behind random consumers (low runs
                                      of 1 to 180 cycles, highs of 1 to 4, forced high
                                      where a 20 us window would fall below a quarter),
                                      each pattern checked against the rule first: every
                                      byte, ``pl_last`` on the last, no closing byte,
                                      ERRORS 0, PACKETS counted
cir_dropped        cases              30 bursts of dropped CIR writes (two at E+20 and
                                      E+21, one to three from E+2, pairs, lengths 1 to 16
                                      at random offsets): CIR_DROPPED alone after each,
                                      CIR_PEAK and the store unchanged
rf_fifo_loss       short (seed 23)    a held last byte with a whole packet in the FIFO
                                      behind it, ``rf_rst_n`` alone: the held byte only,
                                      PACKETS counts both, RESET_ABORT alone
reset_status_read  switch             STATUS or CIR_PEAK read ending at each edge 1 to
                                      14 after ``presetn`` alone and ``rf_rst_n`` alone
                                      rise: PSLVERR before the bound edge (7 and 3),
                                      never from it, and then the capture domain's state
delay_short_series errors             five packets in a row that end with DELAY_SHORT,
                                      with no reset between and two of them started as
                                      soon as STATUS shows BUSY low: each sets
                                      DELAY_SHORT alone again after a clearing write,
                                      no byte, PACKETS unchanged
rf_phase_drain     short (seed 13)    ``rf_rst_n`` alone falling at 27 phases 0.96 ns
                                      apart across the edge at which byte 8, then the
                                      last byte, of a draining 16-byte packet is due,
                                      with a RATE write ending 0 to 3 edges after it:
                                      the stream rules, the held byte, one closing byte,
                                      RESET_ABORT, and PSLVERR against the edge rule
================== ================== ===================================================

The stream checker of every run takes the ``rf_rst_n`` cut at the second
pclk edge after the fall (the third within 0.5 ns), not at the fall, and
every PSLVERR check after a reset counts edges from the pins' changes by
the rule of Registers. drain_cut now requires RESET_ABORT where the cut
discards bytes from the FIFO. On the 1.3 RTL no_loss, cir_dropped,
rf_fifo_loss, reset_status_read, rf_phase_drain (its RATE rule) and
drain_cut fail; the stream part of rf_phase_drain passes there, since a
zero-delay simulation cannot show the asynchronous clear's race, which the
timed rf_rst_n sweep (Checks outside sign-off) does. The BPRF packets of
no_loss arrive whole on 1.3 as well, since BPRF has room under the old
buffer. With the reset copy on pclk one stage late, or refusing from the
fall, the changed checks fail.

Release 3.0 adds one packet to no_loss, after the others: a 1,023-byte
HPRF packet (PAYLOAD_DELAY 3,360, DFE 0x570 with the equalizer off, AGC
0x1088, SCRAMBLE_SEED 0x5731, two paths) behind the 767-cycle consumer,
with the same checks. The BPRF rate run of test=bprf takes a 1,023-byte
packet, whose window holds 28 blocks, so that one pclk cycle in it moves
``bprf_mbps`` by about 0.0002 Mb/s, under the limit's margin over the air
rate. The viterbi unit testbench stalls longer in its cases where the ACS
must wait for the traceback, since two blocks now wait in the reorder
buffer.

A run may name a second test with ``+then=NAME``, which follows the first
on the same bench and state, so the two new tests of release 1.1.1 ride on
existing runs and sign-off's limit of twelve runs holds.

Sign-off runs the bench in Verilator. ``make bench-four-state`` runs every
run again in the four-state simulator with the kit's cell models; all
twelve pass there too (bench commit that adds ``+then``, 45 s).

Unit testbenches
----------------

Each unit has its own testbench under ``tb/unit/``, which compares the unit
with the reference model (``model/stikine_model.py``), with the
specification's formulas or with its own reading of the interface
specification, and ends with a PASS or FAIL line. ``make unit`` runs them
all in the four-state simulator with the kit's own cell models
(``primitives.v`` and ``sky130_fd_sc_hd.v``, functional and without delays)
and the SRAM models under ``tb/models/``, so every kit cell that the RTL
instantiates (clock gates, latches, NAND2 and mux2 cells) is the kit's
model. The rake, combiner, equalizer and picker vectors are written first
by ``tb/unit/rake_vectors.py`` from the reference model. The target prints
one line per run and the count of runs passed and failed, and CI runs it
together with ``make unit-fails``.

============ ============================================================== ==========================
testbench    content                                                        compared with
============ ============================================================== ==========================
capture      configuration handshake, packet start rules, rate register,    interface specification
             chip alignment at every phase in both modes, AGC
clocks       see below                                                      Clocking and resets
combiner     burst sums of 5 packets, 220 outputs                           reference model
dfe          soft values of 7 packets, 1,800 values                         reference model
payload      FIFO order, stream rules, closing bytes, each reset alone and  interface specification
             both together
picker       CIR store and finger picker, 30 model cases and 12 random      reference model and its
             CIRs, run at FINGERS 8, 6 and 10                               own reading
rake         pulse values, tags and latency of 8 packets, 7,744 pulses      reference model
regs         register map, configuration transfer, RATE refusal, events,    interface specification
             each reset, with a model of the rate register and core clock
sequencer    pulse order and takes, 1 to 1,023 bytes, aborts, resets        scrambler and pulse rules
softbuf      ring order, overflow at the 2,049th value, aborts              its own reference
viterbi      K=7 and K=3 decoding with noise, stalls, aborts and overflow,  decoder written from the
             through the soft buffer and straight                           specification
============ ============================================================== ==========================

All thirteen runs pass, in about 3 s together on one core (``make unit``
with ``THREADS=1``, on the RTL with the two-NAND2 clock mux).

The clock testbench drives ``u_clocks`` at its ports only and checks every
``core_clk`` phase as it happens. A high phase must start and end with one
high phase of a single input clock, and no phase, high or low, may be
shorter than 6.0 ns. At the end it reports how often each of these cases
ran, and it fails if one never ran:

- rate switches each way at random phases, and a rate taken back inside a
  switch
- switches each way with ``clk_lo`` stopped: towards it ``core_clk`` rests
  low until ``clk_lo`` runs again, and away from it the switch completes
  without a ``clk_lo`` edge
- ``rf_rst_n`` asserted inside a switch each way: ``core_clk`` rests low
  through the reset and restarts in HPRF
- test mode entered and left with ``clk_scan`` running and with it
  stopped, entered with the RF clocks stopped, and left inside a
  ``clk_scan`` high phase that is held for 60 to 200 ns
- each reset alone, and the resets in scan shift

Test mode is entered at a random point of a ``clk_hi`` period; the
testbench has no delays, and the entry near a rising edge with cell and
wire delays is the test-mode timing check's. A switch
towards ``clk_lo`` with ``clk_hi`` stopped is not run, since the rate
register runs on ``clk_hi``.

``make unit-fails`` runs the clock testbench on doctored copies of the
glitch-free mux, written under the build folder, and passes only if each
copy fails for its own reason:

=============== ================================================= =========================================
copy            change                                            failure seen
=============== ================================================= =========================================
latch_high      enable latches open while the clock is high       ``core_clk`` unknown
latch_open      enable latches always open                        a high phase that is not a whole input phase
no_handshake    synchronizers loaded without waiting for the      a high phase that is not a whole input phase
                other side's enable to fall
no_clear        deselected side not cleared                       the switch never completes
no_reset_clear  reset clears neither side                         ``core_clk`` runs during ``rf_rst_n``
=============== ================================================= =========================================

Only the exit inside a held ``clk_scan`` phase shows the handshake. In every
other case the new side's synchronizer outlasts the old side's last high
phase, so the copy without the handshake passes them.

For release 3.0 (``make release-unit-fails``) the same target also plants
the faults under ``tests/unit_faults/base2/`` and
``tests/unit_faults/base3/`` in copies of the release's own modules. Each
file is a unified diff of one module with the testbench that must fail and
the message (an extended regular expression) that its log must hold, and
the target fails if a diff does not apply, if the testbench passes or if
it fails without that message. They give the checks of the payload and
register benches added for release 2.0, and the reorder buffer's two
assertions, a bad input each.
Three of the payload faults act only on a byte that has been held on the
port for 256 pclk cycles or more, which only the stalled cases reach; the
bench stops at 20 errors, and a fault that also acts in the random reset
cases would stop it before those cases run.

========================== ============================================== ============================================
fault                      change                                         failure seen
========================== ============================================== ============================================
payload_read_not_cut       the FIFO's read side neither cleared nor       ``FIFO read ... while fifo_live is low``
                           disabled while ``fifo_live`` is low
fifo_pointer_kept          the read pointer keeps its place in the clear  ``FIFO read pointer at ...``
payload_held_changed       a long-held byte inverted during the clear     ``held byte ... became`` (stalled cases)
payload_lost_byte_offered  after a long stall one discarded FIFO entry    ``3 bytes taken after the reset,
                           is offered again after the closing byte        expected 2`` (stalled cases)
payload_loss_unreported    after a long stall, bytes discarded from the   no ``ev_reset_close`` at the 3rd edge
                           FIFO raise no ``ev_reset_close``               (stalled case, FIFO full)
regs_event_last_kept       the detectors' last values kept through the    ERRORS reads 0x1f where 0x00 is due
                           crossing reset
regs_event_unmasked        no event mask and no synchronizer clear while  ERRORS reads 0x1f where 0x00 is due (the
                           ``xrst_live`` is low                           case whose toggles clear one edge late)
regs_pair_merged           DELAY_SHORT not set in a cycle that also sees  ERRORS reads 0x10 where 0x11 is due
                           RESET_ABORT
regs_rising_only           PACKETS counts only rising flips of its toggle PACKETS 2 short after four flips 8
                                                                          ``clk_hi`` cycles apart
regs_peak_late             CIR_PEAK loaded one pclk cycle after           ``CIR_PEAK at edge 7 after presetn rises``
                           PICKER_DONE's synchronized rise
traceback_bank_busy        the traceback starts a block whether or not a  ``reorder: bits written into a bank that
                           reorder bank is free                           still holds a block`` (viterbi)
reorder_bank_kept          bytes keep leaving from the first reorder bank ``reorder: a later block is held while the
                                                                          earlier bank is empty`` (viterbi)
========================== ============================================== ============================================

The expected register values in the regs lines are those of the bench as it
stands (seed 1); a change to the bench that moves the PACKETS count moves
them too, and the target then fails until they are set again. Three further
changes of the register bank were tried and pass every unit testbench:
``picker_done_last`` reset to 1, ``picker_done_last`` following the
synchronizer while ``xrst_live`` is low, and (before the late-clear case
was added) the event mask and synchronizer clear removed together. The
first two change nothing that the design's ports can show, since
PICKER_DONE's synchronizer has three stages and ``xrst_live`` two, so the
synchronized rise after a reset always comes after ``xrst_live`` rises, and
the picker cannot finish during a reset. The third led to the regs case in
which the capture side's toggles clear 0.5 ns after the pclk edge that first
samples ``rf_rst_n`` low, which catches it (``regs_event_unmasked``).

Checks outside sign-off
-----------------------

The project's own scripts measure what the sign-off command does not. Each
prints one PASS or FAIL line with its figure, and a check that cannot run
fails.

==================== ================================================================ ===========================
target               what                                                             input
==================== ================================================================ ===========================
check-latency        pin to soft-buffer write, core cycles, both modes, worst case    RTL
check-xreset         four-state simulation from X, no control output unknown after    RTL, synthesized netlist
                     reset, ``clk_scan`` stopped
check-rate-switch    zero-delay netlist, eight switches each way, no ``core_clk``     synthesized netlist
                     phase under 6.0 ns, a 16-byte packet after each
check-scan-shift     a pattern through every chain, RF clocks stopped                 scan-stitched netlist
check-testmode-delay ``test_mode`` entry and exit swept in 50 ps steps over a period  routed netlist, SDF at ss
                     of the rate clock, HPRF and BPRF: no ``core_clk`` phase shorter  and ff from its SPEF
                     than its source's (less the steady-state distortion), no mux
                     enable changing while its clock is high
check-floorplan      utilization, keep-outs, pin edges, macro orientation, chains,    placed layout, settings
                     routing layers
clock-report         insertion at most 3.5 ns and skew at most 0.6 ns per mode and    routed layout
                     root, clock gating at both glitch-free muxes
handoff-check        each hand-off SDC, SPEF and Liberty view loaded alone, the       hand-off views
                     abstract's outline, pins, obstructions and supplies
prove-scrambler      the scrambler's arm for a take of two lanes in HPRF changes no   RTL of the sequencer and
                     output (Mutants, below), by k-induction in two halves            the rake
equivalence-metal    the start layout's routed netlist with the metal table applied   start netlist, metal table,
                     is equivalent to the revision's RTL                              RTL
mask-diff            the GDS layers whose shapes differ from the start layout are     both GDS files
                     metal and via layers only
check-reset-sweep    ``rf_rst_n`` alone falling across a pclk edge in 50 ps steps     routed netlist's pclk
                     over a whole period while the stream drains, a byte is held,     side, SDF at ss and ff
                     the port is idle or the packet has closed, with a RATE write
                     ending at the 1st edge after the fall (or the edge before it),
                     in each case again at the 2nd or 3rd, and in a drain at the
                     1st or 2nd: bytes in order, the held byte unchanged, one
                     closing byte, no X, RESET_ABORT and PSLVERR as the release's
                     rules say, no D change in a register's setup or hold window
                     but at synchronizer inputs
pin-skew             hold margin between the ``clk_hi`` and ``clk_lo`` pins, each     hand-off views at ff
                     launching into the other
check-presetn-window where ``presetn`` meets the capture registers at ss, tt and ff,  routed netlist, SPEF
                     against the 7 ns window of the interface specification
sram-slack           worst slack into and out of each SRAM per mode at ss and ff      routed layout, SRAM
                                                                                      views
check-bench-seeds    every bench run with seeds 1 to 30 in place of its own, from     RTL
                     zeros (360 runs)
sweep fail test      the ``presetn`` start sweep fails on the capture side of         RTL with revision 2's
                     release 1.1.1 (``make release-check-presetn-sweep-fails``)       RTL patch reversed
==================== ================================================================ ===========================

equivalence-metal and mask-diff run on a metal revision's patched copy
(``make ECO=NAME``, see the integration notes, Source tree and releases)
and belong to the releases up to 1.3; releases 2.0 and 3.0 are laid out
whole and have neither. The bench, unit benches, seed sweep, proof, mutants and
coverage in CI judge the release's copy, and so does the flow through
placement with the floorplan check, the equivalence of the placed netlist
and the early sign-off.

The bench's runs use one seed each in sign-off, so check-bench-seeds
runs them with 30 others in Poppy's Verilator-compatible build. All 360
pass on release 3.0. Poppy's
random draws differ from those of the machine's Verilator 5.046 for the
same seed, so the seed numbers below do not carry over between the two.
``make check-bench-seeds-fails`` turns the errors test's equalizer back to
STEP 6 in a copy of the bench and sees the errors run fail at seeds 3
and 4 of 1 to 12.

``make checks`` runs the five from check-latency to check-testmode-delay;
CI runs ``make checks-placed``, the same without the test-mode timing
check, which needs the routed layout, and the floorplan check and the
proof with their fail tests. ``make signoff`` runs the five on the routed
netlist with the test-mode check's fail test, then the clock report, the
hand-off check, the pin skew, the rf_rst_n sweep, the presetn window and
the SRAM slack, with the fail tests of the test-mode check, the sweep and
the window.
The test-mode timing check cuts the clock network out of the routed
netlist (the cells of ``u_clocks`` and the rate register that drives the
rate mux, 121 cells, each net with its parasitics), writes SDF from the
whole netlist, simulates with the cell models' delays and timing checks
off, and measures phases at the scan mux output, so the tree below it is
left out. ``scan_en`` stays low and no rate switch runs across test mode.
``make checks-fail-routed`` holds the rate mux latches open in the routed
netlist and sees it fail.

``make checks-fail`` builds a bad input for each check (a late soft value,
the scan mux without its deselect clear, an unreset gain register, the
rate mux's enable latches held open, a broken chain) and expects it to
fail; ``make clock-report-fails`` and ``make handoff-check-fails`` do the
same for the clock report and the hand-off check. ``make
prove-scrambler-fails`` runs the proof on a copy that holds the scrambler
on a take of three lanes and expects it to fail; ``make
equivalence-metal-fails`` swaps the ID mux's inputs in a copy of the metal
table and expects ``apb_prdata[0]`` among the points that differ; ``make
mask-diff-fails`` moves one cell by a site in a copy of the new GDS and
expects the base layers to differ. ``make check-reset-sweep-fails`` ties
``pl_data[3]`` to a FIFO entry in a copy of the routed netlist and sees
every trial fail, holds the copy of BUSY that decides RESET_ABORT at 1
in another copy and sees every closed trial fail (RESET_ABORT set with no
byte closed or lost), and gives the register bank's ``status_open`` gate a
1 in place of ``xrst_live`` in a third (``scripts/open_refusal.py``) and
sees every RATE write that ends at the 3rd edge after the fall taken
without PSLVERR, in each state; on release 1.3's netlist the sweep itself fails (stale
bytes, bytes of two entries, a false ``pl_last`` and RATE written under
PSLVERR in a 4.7 ns band at ss and 1.3 ns at ff), which is the fault that
release 2.0 mends.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic.
Release 1.0 caught 26 of 30 and 18 of 20, release 1.0.1 28 of 30 and 18 of
20. The RTL changes of release 1.1 (clock gates at the SRAMs, the memories'
read-data registers and the ACS banks, and the clock select wrapper) moved
the draw, and it caught 27 of 30 and 19 of 20 (layout of commit
da3e90e). One more mutant of each draw is proved equivalent: the soft
buffer's read flag stuck at 1, which only opens the read-data gate on idle
cycles. One control mutant (``soft_last`` without reset) was set aside by
the draw's rule for reads that no output uses. On the RTL of metal
revision 1.1.1 (STATUS.DRAINING, new ID), with the bench's test_mode and
drain_cut tests, the draw catches 28 of 30 and 18 of 20, again with one
more of each proved equivalent (run record of metal revision 1.1.1): the
APB test mux's ``clk_scan`` stuck at 0 is now caught, and ``soft_last``
without reset is now left a survivor rather than set aside. The capture
change of release 1.2 moved the control draw: the scrambler arm (110)
left it and CFG_VALID's rate condition read as HPRF (104) came in and
survived, which the 1.2 record did not list. The bench of release 1.3
catches it with reset_bprf, and the draw on 1.3's sources catches 28 of
30 and 19 of 20, one more of each proved equivalent. The RTL of release
2.0 moves the draw again (numbers below are its own): a first run caught
27 of 30 and 19 of 20, with survivor 3, the DELAY_SHORT hold counter that
never counts down, so that no DELAY_SHORT after the first of a reset
period is reported. The bench's delay_short_series catches it (11 of 11
seeds with the mutant planted by hand), and the draw then catches
28 of 30 and 19 of 20, one more of each proved equivalent. The RTL of
release 3.0 moves it once more: a first run caught 28 of 30 and 18 of 20,
with CFG_VALID's rate condition (100 in that draw) alive because
reset_bprf's twelve rounds all missed it in sign-off's build. With 24
rounds and every other round's reads one pclk cycle later (above), the
draw catches 28 of 30 and 19 of 20, one more of each proved equivalent.
Its survivors are 7 (the chip-stage gate), 15 (the configuration request
toggle, 13 on 1.3) and 108 (the scrambler arm, 110 on 1.2 and 109 on
2.0), all in the table, whose numbers are those of the draw that first
listed each. The survivors:

======================================== ================================================================
survivor                                 status
======================================== ================================================================
configuration request toggling with      survives the draw, which reads the RTL without assertions. The
nothing to send (13)                     register bank's assertion (one toggle per send, none otherwise)
                                         states the intended behaviour; the same change, planted as a
                                         sign-off fault (``tests/faults/cfg_req_toggle.patch``), fails the
                                         bench on it
finger's chip-stage gate enabled in      equivalent at the ports, argued below (it costs only power); the
BPRF (7)                                 pulse unit's assertion (gate shut in BPRF, where the register is
                                         bypassed) sees it, fault ``tests/faults/chip_gate_bprf.patch``
``clk_scan`` stuck at 0 at the APB test  caught since 1.1.1 by the test_mode test, which writes and
mux (28)                                 reads the registers on ``clk_scan`` in test mode. Before it, only
                                         the scan shift check saw it (798 of 798 bits wrong on the APB
                                         chain)
``soft_last`` without reset (103,        a survivor since 1.1.1; argued below, unchanged
control)
CFG_VALID's rate condition read as       survived the draw on the 1.2 RTL. In the mutant, CFG_VALID rises
HPRF (104, control)                      after a reset with RATE = BPRF while the core clock is still
                                         switching, 60 to 72 ns early. Caught since 1.3 by reset_bprf,
                                         which reads STATUS back to back after each ``rf_rst_n``
                                         pulse; since 3.0 every other pulse's reads start one pclk
                                         cycle later (100 in 3.0's draw)
scrambler held on a take of two lanes    left the draw with release 1.2; the proof still runs in CI. The
in HPRF (110, control)                   bench reaches the arm but never uses the scrambler after it.
                                         ``make prove-scrambler`` proves that the arm changes no output,
                                         in two halves: the sequencer with and without the mutant's arm
                                         gives the same ports over every take sequence that the rake can
                                         ask for, and the rake asks for a take of two lanes only at a
                                         packet's last take, after which the next packet reloads the
                                         scrambler from its seed. Both halves pass by k-induction (about
                                         40 s). The proof assumes the capture side's stated guarantee
                                         (no packet start while the core is busy in HPRF) and does not
                                         prove it; it is a proof at the units' ports, not on the whole
                                         block. ``make prove-scrambler-fails`` holds the scrambler on a
                                         take of three lanes instead and sees the proof fail
======================================== ================================================================

The gates that save power alone change nothing at the ports either. Each
has an assertion at its gated clock (``a_sram_edge``, ``a_read_edge``,
``a_high_shut``, ``a_decision_edge``), on in every bench run, and three of
them are planted open as sign-off faults (``tests/faults/acs_gate_k3.patch``,
``sram_gate_open.patch``, ``read_gate_open.patch``); the bench catches all
five faults.

``soft_last`` without reset: in the mutant the register keeps its value
through a reset (the reset branch no longer assigns it) and loads
``e_last`` at the first core edge after the release, the same edge at
which ``soft_valid`` loads ``e_valid``. ``soft_valid`` is reset, and
``e_valid`` and ``e_last`` are reset too, so from the reset until that
edge ``soft_valid`` is low, and after it both registers hold the same
values as in the design. The soft buffer reads ``soft_last`` only through
``write_end`` under ``write``, which needs ``soft_valid``, and through
``end_last``, loaded under the same ``write``. A stale ``soft_last`` is
therefore never read, and no input sequence can show it. The bench sweeps
``rf_rst_n`` over every ``clk_hi`` cycle from a packet's last chip to two
core cycles past the latency limit in both modes, which covers the cycle
in which ``soft_last`` is high, and the next packet decodes as the model
says in every trial.

Chip-stage gate enabled in BPRF: the mutant clocks a finger's chip
register ``chip_q`` in BPRF as well. In BPRF the finger reads ``chip_d``
instead (``chip = mode_lo ? chip_d : chip_q``), so ``chip_q`` is read only
in HPRF, and there only by the product register under ``chip_valid``,
which follows by one cycle the ``pair_valid`` that loads ``chip_q``. Every
read of ``chip_q`` in HPRF thus takes a value loaded in the cycle before,
whatever it held in BPRF, and the mode changes only while the decoder is
idle. The mutant changes the chip register's contents and the power
drawn, and nothing that any output shows. The draw's own proof allows for
such an enable but did not decide on a design of this size. The pulse
unit's assertion ``a_chip_shut`` states the intended behaviour (the gate
stays shut in BPRF outside shift), and the planted fault sees the bench
fail on it.

Metric restart, a survivor of release 1.0.1 that the new draw no longer
holds: the draw's change (the ACS array's metric register of
state 47 taking the trellis step instead of the start value when the
packet start and a step come in the same cycle) matters only when
``start`` and ``acs_fire`` coincide. ``acs_fire`` needs ``bm_valid``,
which is set only by a value accepted while the decoder is active and
cleared by a step, by ``start`` and by an abort; a packet ends only
after its last step has been taken and traced, or by an abort. The
capture side accepts ``fe_start`` only with no packet in progress, which
includes the core's busy flag, so ``start`` never meets a pending step.
The Viterbi unit's assertion ``a_start_alone`` states this and holds in
every bench run on the RTL (the netlists carry no assertions); a copy in which ``start`` forces a step fails
it at the first packet. This is an argument and an assertion run, not a
proof: no bounded proof reaches a packet start from reset within a
tractable depth.

Known gaps
----------

- Three mutants of the sign-off draw survive (Mutants, above); the draw
  on 1.2 left a fourth, CFG_VALID's rate condition, which reset_bprf
  catches with a check that holds only from the second STATUS read after
  CFG_VALID, so one reset sees it only at some phases. On release 3.0's
  RTL its twelve rounds missed it in sign-off's build, and it now runs 24
  rounds with every other round's reads one pclk cycle later. The
  configuration request toggling with nothing to send is neither caught
  at the ports nor equivalent: it moves the cycle at which a
  configuration reaches the capture side, which the interface
  specification does not fix to the cycle, and only the register bank's
  assertion sees it. The chip-stage gate enabled in BPRF is argued
  equivalent and also seen by an assertion. The draw cannot count an
  assertion failure because it reads the RTL without assertions
  (sign-off's fault check plants both and sees the bench catch them;
  ``tb/pending`` lists this as ``mutant_assertions``, a limit of the
  sign-off command). The APB test mux's ``clk_scan`` stuck at 0 is caught
  by the test_mode test since 1.1.1. The scrambler held on a take of two
  lanes is proved harmless at the sequencer's and the rake's ports under
  the capture side's guarantee, which the proof assumes.
- The exact comparison of decoded bytes rests on the margin measured with
  the reference model on the bench's own channel draws, not on a bound, so
  a rare draw could still decode with a wrong byte. The errors test used to
  re-enable the equalizer at STEP 6 for its last packets and for the start
  of drain_cut, and there the run ``test=errors,seed=15,then=drain_cut``
  failed on some random streams (the RTL with seeds 3 and 9, the routed
  netlist's simulation in two drain_cut packets). With the chip noise set
  to zero it failed as often (41 of seeds 1 to 120 on the RTL), and the
  model decodes the same wrong bytes. At STEP 3 the RTL passes the run with
  seeds 1 to 300, in Verilator 5.046 and in check-bench-seeds, and
  sign-off's netlist simulation passes every run on both netlists. STEP 6
  is checked instead by the three cases of ``tests/cases/step6``, whose
  expected bytes are the model's own output.
- Releases 1.1 and 1.1.1 (the base layers and metal revision 1): with
  ``presetn`` alone falling after the edge that samples an ``fe_start``
  and before the next (4.3 to 10.8 ns after it in Verilator, at a
  12.019 ns period), RESET_ABORT stays clear, where the Resets section
  requires it. The capture side judges the start one edge later, and
  ``presetn`` clears the configuration there at once, so the start is
  refused, and the refusal sets no flag because the error events'
  crossing is in reset too. The reset_apb run found it in Verilator 5.046
  (seed 26 of 1 to 30). Release 1.2 (metal revision 2) counts such a
  start as a packet cut by the reset. The ``presetn`` start sweep fails on
  the capture side of 1.1.1 at every fall from 2 to 12 ns after the
  sampling edge of a start to be accepted, and at every fall tried from
  2 ns after that edge to the one before E2 outside the window for a
  refused start, and passes on that of 1.2.
- Release 1.2: that the acceptance and the refusal cannot both miss a
  start whose configuration the reset clears at E1 rests on the refusal
  being judged one edge later from registered values, which the review of
  release 1.3 traced again; the zero-delay simulations cannot show a
  split under gate delays. The bench checks the picker run and
  ``fe_gain`` exactly for falls between E0 and E1, which the interface
  specification leaves free since release 1.3 (the zero-delay RTL gives
  one outcome). The three new flops stand outside the scan chains, and
  the project makes no structural patterns. The start sampled at the edge
  where CFG_VALID rises has a bench case since release 1.3
  (cfg_start); each seed covers one phase of ``pclk`` against ``clk_hi``.
- Releases 1.3 to 3.0: the SRAMs' delays at ss and ff are scaled from the kit's
  typical view, not characterized (Clocking and resets, SRAM timing by
  corner), and the kit's own views of the sibling macro disagree by a
  factor of 13 at 100 C. The hold time comes from a transistor-level
  simulation of one macro (the 2 KB one, applied to all three) on the
  kit's schematic netlist, which has no wiring parasitics; the views take
  it with 20% added. With that, the least hold slack into an SRAM pin is
  0.215 ns at ff in release 3.0 (``u_cir.u_mem0``). The read delay is
  known only from below, and the read data's release after the next
  rising edge is not checked by any timer (``tb/pending``,
  ``sram_read_delay`` and ``sram_read_release``).
- Release 1.2: eqcheck of the 1.1.1 netlist against the RTL of 1.2 as it
  stands gives no answer (exit 2), since the new registers have no
  partner and others are then paired by behaviour wrongly. The comparison
  outside the changed cone is made the other way round instead (``make
  ECO=metal1 equivalence-outside NEXT=metal2``): 1.2's routed netlist with
  its three moved pins put back and its spare flops left out is
  EQUIVALENT to the RTL of 1.1.1.
- The bench runs the RTL from Verilator's default start only. Built with
  random initial values of every variable, the RTL fails about 28% of
  starts (assertions at the first ``clk_hi`` edge, stray bytes on the
  stream, a PACKETS count of 2 after reset). Probes traced each case to
  the simulator: it acts on an asynchronous reset only at a falling edge,
  so a reset net or synchronizer stage that starts low never falls, and
  the registers behind it keep their random values until their own clock
  ticks. With the reset pins, ``either_rst_n`` and the reset synchronizer
  stages starting released, no assertion fires and no stray byte appears
  in 1,440 runs; the 17 left are the scan clock mux's enable synchronizer,
  whose reset is ``test_mode`` and low from the start (the same artefact),
  and the ``presetn`` window above. The netlist's cells clear on the reset
  level, and sign-off's netlist simulation from random starts passes.
- The DRAINING checks leave reads free within two pclk cycles of the
  first read that shows BUSY low, where the ports cannot place the FIFO's
  last byte; the FIFO's term of DRAINING is checked exactly only by the
  drain_cut case that holds the next packet behind a held byte.
- The equivalence of the metal table leaves the spare flops out of the
  compared netlist, and its fail test ends with eqcheck's exit 2 (no
  answer) rather than exit 1, with ``apb_prdata[0]`` named among the
  points that differ.
- The power-only clock gates of release 1.1 are seen by assertions and
  planted faults, not at the ports. Their saving at the SRAMs rests on
  the macros' typical-only Liberty views, which give the clock pin the
  same energy whatever the chip select.
- The reorder bits, the payload FIFO entries and the configuration shadow
  are idle on most clock edges and have no clock gate (run record of the
  power recovery).
- The RESET_ABORT windows are checked with anchors that the ports show;
  where the bench cannot place the packet's end exactly, the outcome is
  free over a few cycles more than the design's own window. Since 1.1.1
  the random resets hold the window sweep's stricter rule for ``presetn``
  too.
- After ``rf_rst_n`` alone, a packet whose last byte had entered the FIFO
  but had not been offered is counted in PACKETS and also reported as
  RESET_ABORT (its stream was cut and closed), as the interface
  specification's Resets section states; the bench checks that outcome
  exactly outside the stated window (drain_cut).
- The test-mode timing check measures phases at the scan mux output and
  leaves the tree below it, ``scan_en`` shift and a rate switch across
  test mode out; resets near a clock edge are not swept.
- The RTL check of sign-off proves the next states of 6,006 of 6,169
  registers and rests the other 163 on random runs (64 of 20,000 cycles,
  no difference) rather than a proof (layout of commit da3e90e).
- BPRF latency sits at its limit (13 of 13 core cycles).
- The unit testbenches run without delays; delays are the test-mode
  timing check's, on the clock network alone.
- Release 2.0: the configuration-arrival sweep's first trial takes the
  first ``clk_hi`` edge whose phase leaves at least 1 ns before the order
  of pclk and ``clk_hi`` edges over the sweep changes. Phases with less
  room (about 6% of the ``rf_rst_n`` sweep's and 1% of the write sweeps'),
  which the search could take tens of thousands of edges to meet again,
  are no longer drawn.
- Release 2.0: the new unit-bench checks were each seen to fail on a
  planted fault of the release's modules (``make release-unit-fails``,
  above). Three of the payload faults are made to act only on bytes held
  for 256 pclk cycles or more, so that the stalled cases are reached before
  the bench's error limit; a fault that acts at every reset is caught first
  by the random reset cases' older checks.
- Release 2.0: the rf_rst_n sweep counts edges at the registers' mean
  clock arrival, as the interface specification states, and makes one RATE
  write per trial.
- Release 3.0: the no-loss test runs the rule's 767-cycle example consumer
  on one 1,023-byte HPRF packet, at one phase against the packet's start,
  on one channel draw per seed; the rule allows any phase and any pattern
  within it, and the random consumers run only 370-byte packets. A probe
  outside the bench ran the same consumer from random phases (34 to 469
  cycles into its period) on HPRF packets of 750, 760, 900 and 1,023 bytes
  (three of them) and from phase 0 on a 1,023-byte BPRF packet, at seed
  11, and each arrived whole. The interface specification's argument that
  a consumer taking its quarter in one stretch receives at least 81 bytes
  in each 20 us is reasoned from the buffer figures, not simulated over
  every pattern.
- Release 2.0: the soft buffer's write queue was full and held a read in
  a stress bench at one value every cycle with a stop-start decoder, at a
  cost of about 600 decoder cycles in 20,000 values; the chip's input
  rate never fills it (queue peak 1 in every bench run).

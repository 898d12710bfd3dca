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

On every run the stream rules are checked at each pclk edge: data and
``pl_last`` stay stable while a byte waits, ``pl_last`` marks exactly the
last byte, a closing byte (0x00 with ``pl_last``) appears only where an
error or reset ended an open packet, and ``pl_valid`` is low while
``presetn`` is low.

============================= ===============================================================
run                           content
============================= ===============================================================
test=workload                 HPRF 336 and 64 bytes, ``pl_ready`` high; ``hprf_mbps`` and its
                              window (``power_from_ns``, ``power_to_ns``); the power run
test=bprf                     BPRF 16 and 272 bytes; ``bprf_mbps`` and its window, printed
                              the same way; back-to-back short packets; the BPRF power run
test=short (two seeds)        HPRF 1 to 97 bytes around the bank boundaries, back-to-back
test=switch                   eight rate switches each way with a second RATE write refused
                              in each, RATE refused while busy, RATE racing ``fe_start``
                              and the switch that follows the packet, ``rf_rst_n`` inside a
                              switch; ``clk_scan`` stopped
test=errors                   register map rules, refused starts, CIR writes during the
                              picker and in the cycles after ``fe_start``, DELAY_SHORT,
                              configuration written during a packet and racing ``fe_start``
test=stall                    5 us stalls in both modes, backpressure, OVERFLOW
test=reset_rf (two seeds)     ``rf_rst_n`` alone mid-packet, accesses in the first cycle after
test=reset_apb                ``presetn`` alone mid-packet and during the picker, accesses in
                              the first cycle after, CIR_PEAK once the picker has finished,
                              a write held over ``presetn``
test=reset_sweep              both resets at minimum length in each cycle of the
                              configuration and start crossings
test=cases                    the model's cases (``tests/cases``, FINGERS = 6) through the
                              ports; noisy ones must give the model's decoded bytes, errors
                              included, so any deviation in the datapath changes bytes
============================= ===============================================================

Sign-off runs the bench in Verilator. ``make bench-four-state`` runs every
run again in the four-state simulator with the kit's cell models; all
twelve pass there too (commit after the clock-gate banks).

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
softbuf      bank order, overflow at the 2,049th value, aborts              its own reference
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
check-floorplan      utilization, keep-outs, pin edges, macro orientation, chains,    placed layout, settings
                     routing layers
clock-report         insertion at most 3.5 ns and skew at most 0.6 ns per mode and    routed layout
                     root, clock gating at both glitch-free muxes
handoff-check        each hand-off SDC, SPEF and Liberty view loaded alone, the       hand-off views
                     abstract's outline, pins, obstructions and supplies
==================== ================================================================ ===========================

``make signoff`` runs these on the routed netlist and layout as well.

``make checks-fail`` builds a bad input for each check (a late soft value,
the scan mux without its deselect clear, an unreset gain register, the
rate mux's enable latches held open, a broken chain) and expects it to
fail; ``make clock-report-fails`` and ``make handoff-check-fails`` do the
same for the clock report and the hand-off check.

Known gaps
----------

- Six mutants of the sign-off draw survive: a one-cycle gap on
  ``pl_valid`` after each byte, a configuration request that toggles
  while nothing changed, the APB reset synchronizer bypassed, the
  equalizer's ``soft_last`` without reset, a metric restart that can
  only coincide with a trellis step in a state the design never reaches,
  and a finger's chip-stage clock gate left enabled in BPRF, which costs
  power only. None changes what the specification fixes at the ports,
  and no bench check can see them there.
- The RTL check of sign-off rests 163 of 18,923 compare points on random
  cycles rather than a proof.
- BPRF latency sits at its limit (13 of 13 core cycles).
- The bench allows RESET_ABORT either way inside the synchronizer windows
  that the interface specification states; the window for a packet that
  ended just before a reset is never entered by the runs.
- The unit testbenches run without delays, so a ``core_clk`` phase that
  a test-mode entry close to a ``clk_hi`` edge shortens is never seen
  there.

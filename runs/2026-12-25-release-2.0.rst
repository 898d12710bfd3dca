Release 2.0
===========

Release 2.0 is new base layers: release 1.3's sources with five repairs,
laid out by the whole flow from synthesis on the floorplan of release 1.1
(``eco/base2``). ID reads 0x53540200. The repairs change RTL that spares
cannot reach (a new soft buffer, new synchronizer stages on every
crossing), so the layout is made again rather than patched.

What the repairs are
--------------------

- Back-pressure. The decoder could read a soft bank only once it was
  closed, at one value per core cycle, so it could fall behind by about
  341 cycles per bank, and nothing else absorbed a stall. The soft buffer
  is now a ring of 2,048 values that the decoder reads while it fills,
  interleaved over the two macros (value k in macro k[0]) on port 0 alone,
  with a four-entry write queue behind the read. The no-loss rule of the
  interface specification is restated so that a design can meet it: it
  bounds ``pl_ready`` in the cycles where a byte waits.
- CIR_DROPPED. The drop toggle flipped on every dropped write, and two
  flips within a pclk period cancelled. It now flips at most once in eight
  ``clk_hi`` cycles and flips once more at the end of that time for drops
  in between, as the refusal toggle does. DELAY_SHORT, which can come two
  cycles apart, is held the same way.
- ``rf_rst_n`` alone with bytes in the FIFO. The FIFO's pclk end now
  records whether a byte stays after each edge, and bytes it still held
  when the reset reached it set RESET_ABORT.
- STATUS and CIR_PEAK after ``presetn``. Their reads, and a RATE write,
  give PSLVERR until the synchronized copies hold the capture domain's
  state (the 7th pclk edge after the rise), and CIR_PEAK loads on a
  PICKER_DONE that is already high after the reset.
- The crossing reset on pclk. The pclk side is reset by ``presetn`` alone
  and takes ``rf_rst_n`` through ``xrst_live``, a two-stage synchronizer
  of the two pins, which clears the crossing registers synchronously and
  masks the output stage's load, the event detection and the CIR_PEAK
  load. Every synchronizer from the RF side has three stages, so the copy
  shows a reset before any change that its asynchronous clear makes at the
  source. The core end of the FIFO takes ``presetn`` in the same way.

The bench patch adds a test for each (verification notes) and moves the
checks that the new rules change.

Layout runs
-----------

All runs at four threads on cores 6 to 9, from the same floorplan
settings as release 1.1. Figures are the flow's own timing after the ECO
stage, then sign-off.

======= ================================= ======== ======= ========== ==========================
run     change                            setup ns hold ns skew ns    outcome
======= ================================= ======== ======= ========== ==========================
1       ring on port 1 of the soft banks  -0.110   +0.100  0.625      fe_gain misses, 16 pins
                                                                      over the SRAM's output
                                                                      capacitance
2       interleaved ring on port 0        +0.200   +0.110  0.548      sign-off hold -0.102 ns at
                                                                      SRAM data pins
3       SRAM views by corner in the flow  +0.090   +0.100  0.523      sign-off slack passes
4       run 3 rebuilt by ``make base2``   +0.090   +0.100  0.523      routed DEF equal to run 3's
======= ================================= ======== ======= ========== ==========================

Run 1. Port 1's pins of the 8x1024 macro sit at its top right corner: for
``u_bank0`` in the 20 um channel between the two soft banks, for
``u_bank1`` at the die's east edge, both inside the keep-out. The port-1
clock gates stood below the macros, 200 to 660 um from their driver, and
that branch (two sinks, 3.139 ns) set the core tree's reference, so 81 of
89 branches were padded. The ``fe_gain`` registers then came too late for
their output budget (-0.112 ns), the skew reached 0.625 ns, and
``dout1`` drove 0.08 to 0.11 pF against the view's 0.03 pF with no room
for a buffer near the pin. Port 1 was given up for the interleaved ring.

Run 2. The tree's reference fell to 2.780 ns (22 branches padded) and the
flow closed. Sign-off, which times the SRAMs with release 1.3's views by
corner, found hold misses at SRAM data pins (worst -0.102 ns at tt,
``u_viterbi.u_surv_a1`` ``din0[21]``): the base flow timed the macros with
the kit's typical view, whose hold time is -0.056 ns. With
``SRAM_CORNER_VIEWS`` the flow now reads the ss view at the slow corner
and the tt view at the fast one, so that hold repair at ff meets the
longer tt hold time too.

Run 4. ``make base2`` from the top first placed the copy with the tree's
constraints, which the parent make exports as ``PLACE_SDCS``; a routed DEF
that differed from run 3's was caught by the checksum. New base layers now
set their own ``PLACE_SDCS``, and the rebuild gave run 3's DEF
(``40fb29ce...``, ``eco/base2/final.sha256``).

Global routing ends with 350 tracks over the adjusted capacity on 341
gcell edges, each with free tracks (2,108 on release 1.1's layout), and
detailed routing with no violation.

.. image:: layout-2.0.png
   :width: 600

Project checks on the routed netlist
------------------------------------

From ``make ECO=base2`` on the layout of run 3 (equal to run 4's)::

    LATENCY PASS: max latency HPRF 11 (limit 12), BPRF 13 (limit 13) core cycles
    XRESET PASS (rtl) and (final.v): no control output unknown after release
    RATE_SWITCH PASS (final.v): 8 switches each way, 16 packets; shortest core clock phase 6.009 ns
    SCAN PASS (final.v): 8 chains shift, lengths 554, 553, 955, 955, 955, 955, 953, 222
    TESTMODE_DELAY PASS (final.v, steps of 50 ps)
    clock_report: skew 0.523 ns (hprf), 0.541 ns (bprf); core insertion 3.222 / 3.241 / 3.353 ns
    pin_skew: clk_lo launches, clk_hi captures: hold slack 0.155 ns
    pin_skew: clk_hi launches, clk_lo captures: hold slack 0.151 ns
    RESET_SWEEP PASS (final.v, release 2.0, steps of 50 ps, 44 s)
    presetn_window: PASS at ss, tt and ff (boundaries -4.0 to -0.7 ns, window 7 ns)
    sram_slack: least input hold 0.224 ns at ff (u_viterbi.u_surv_b0), least read setup 2.393 ns at ss (u_cir.u_mem1)

The fail tests of the test-mode check, the rf_rst_n sweep, the presetn
window and the SRAM views fail as they should.

The rf_rst_n sweep on release 1.3's routed netlist (``make ECO=metal3
check-reset-sweep``) fails, which is the fault that this release mends::

    ss_stream misses: 76 trials (stale bytes, bytes of two entries, a false pl_last,
                      RATE written under PSLVERR), offsets -9.671 to -4.971 ns
    ff_stream misses: 21 trials, offsets -2.72 to -1.42 ns

Pin skew. Measured the same way on release 1.3's hand-off views, the
margins are 0.193 ns where ``clk_lo`` launches and 0.127 ns where
``clk_hi`` launches, so the 0.15 ns that the integration notes gave from
release 1.0's views did not hold for releases 1.1 to 1.3. Release 2.0's
views give 0.155 and 0.151 ns, and the notes now state 0.15 ns each way.

Sign-off
--------

``signoff run signoff/stikine_demod_base2.toml`` on the layout of run 4,
with ``--record`` first to write the configuration's figures to
``runs/signoff.csv``, then with the final bench to compare them::

    PASS  bench        18 of 18 items passed
    PASS  coverage     3 of 3 items passed (lines 100 %, branches 99.679 %)
    PASS  mutants      2 of 2 items passed (all 93.3 %, 28 of 30; control 95 %, 19 of 20)
    PASS  gatesim      24 of 24 items passed
    PASS  slack        72 of 72 items passed
          output_setup/hprf/ss_100C_1v60 0.17283 ns, u_capture.u_agc.gain[4] to fe_gain[4]
          setup/scan_shift/ss_100C_1v60 1.6329 ns
    PASS  ir           drop/vccd1 0.051889 %, drop/vssd1 0.0325 %
    PASS  power        power_mw=111.02
    OPEN  goals        4 of 5 items passed
          fail bench_bprf_mbps: 6.808 (at least 6.809) [open: ...]
    PASS  faults       5 of 5 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF OPEN stikine_demod_base2 (not signed off): 30 passed; open: goals;
                 not applicable: frozen, rebuilt, levels

The BPRF net rate reads 6.808 Mb/s against the limit of 6.809. The bench
prints each block's first byte (run ``test=bprf,seed=12``)::

    bprf_mbps: block 1 first byte at 126769.0 ns
    bprf_mbps: block 5 first byte at 258072.8 ns
    bprf_mbps: k 2, block 1 at 126769.0 ns, block 5 at 258072.8 ns, 131303.8 ns apart
    FIGURE bprf_mbps 6.808

Its intervals are 1,260 or 1,261 pclk cycles (32,812.9 or 32,839.0 ns)
about the air rate's 1,260.29, and the four in the window hold two long
ones. The mean over the run's seven intervals is 32,820.4 ns, the air
rate. One pclk cycle in the window moves the figure by 0.0014 Mb/s, more
than the limit's margin of 0.0005 over the air rate, so the limit stands
in ``tb/pending`` and the design is not changed for it. Release 2.0 is
therefore not signed off.

BPRF power: 77.79 mW (``signoff/stikine_demod_bprf_power.toml``,
``--only power``).

A first sign-off run of this layout left mutant survivors 3, 7, 15 and
109 (all 90 %, 27 of 30). 7, 15 and 109 are the known ones (verification
notes, Mutants). Survivor 3, the DELAY_SHORT hold counter that never
counts down, was new: no DELAY_SHORT after the first of a reset period
would be reported. The bench's delay_short_series (five DELAY_SHORT
packets in a row, each cleared and set again) fails with it planted by
hand at 11 of 11 seeds, and the run above, with that test, catches it.

Not run
-------

- The SRAM read paths under the characterized views (candidate
  ``eco/metal3v``'s views) were not timed on this layout.
- The releases up to 1.3 were rebuilt after the change to
  ``flow/timing.tcl`` (``make metal3``): the base layers of 1.1, and 1.1.1,
  1.2 and 1.3, each to its recorded routed DEF. Their sign-off and their
  project checks were not run again.

Checks added after the sign-off
-------------------------------

On the same layout and netlist, with the unit benches and the
``rf_rst_n`` sweep extended; the sign-off inputs (RTL, bench, design
file, layout) are unchanged.

``make release-unit-fails``: each new check of the payload and register
unit benches fails on a planted fault of the release's modules
(``tests/unit_faults/base2``, verification notes)::

    fails as expected: fifo_pointer_kept, 3 lines with 'FIFO read pointer at [0-9]+ while fifo_live is low'
    fails as expected: payload_held_changed, 4 lines with 'held byte [0-9a-f]+ became'
    fails as expected: payload_loss_unreported, 1 lines with 'bytes lost from a full FIFO: ev_reset_close at edges'
    fails as expected: payload_lost_byte_offered, 2 lines with '[0-9]+ bytes taken after the reset, expected [0-9]+'
    fails as expected: payload_read_not_cut, 1 lines with 'FIFO read [0-9a-f]+ while fifo_live is low'
    fails as expected: regs_event_last_kept, 2 lines with 'read 024: 0000001f, expected 00000000'
    fails as expected: regs_event_unmasked, 1 lines with 'read 024: 0000001f, expected 00000000'
    fails as expected: regs_pair_merged, 1 lines with 'read 024: 00000010, expected 00000011'
    fails as expected: regs_peak_late, 2 lines with 'CIR_PEAK at edge 7 after presetn rises'
    fails as expected: regs_rising_only, 1 lines with 'read 028: 00000007, expected 00000009'

The register bank without its event mask and synchronizer clear passed
the register bench as it was; the bench's new case, whose toggles clear
0.5 ns after the pclk edge that first samples ``rf_rst_n`` low, fails on
it (``regs_event_unmasked``), and ``make release-unit`` passes 13 of 13.
A fault that the bench passes makes the target fail (``FAIL
regs_unmasked_probe: the regs testbench passed the fault``, tried with
that copy before the new case).

``make release-check-reset-sweep`` with the closed packet, the RATE
write one edge later in a drain (``late1``) and two edges later in each
state (``late2``, ``held_late2``, ``empty_late2``, ``closed_late2``)::

    ss_closed stream: 521 closed by the packet's last byte
    ss_late2 RATE write: refused at -13021..129, accepted at 179..12979
    ss_late2 RATE write ends: at edge 2 after the fall in 223 trials, at edge 3 after the fall in 298 trials
    ff_late2 RATE write: refused at -13021..29, accepted at 79..12979
    (ss and ff: the nine runs PASS, each state's late2 with the same refusal band)
    RESET_SWEEP PASS (build/eco/base2/final.v, release 2.0, steps of 50 ps, 88 s)

``make release-check-reset-sweep-fails``: besides ``pl_data[3]`` tied to
a FIFO entry, the copy of BUSY that decides RESET_ABORT held at 1 fails
every closed trial (``ss_closed misses: registers 521 in 521 trials``,
RESET_ABORT set with no byte closed or lost), and the ``status_open`` gate
given 1 in place of ``xrst_live`` (``_35011_`` pin A, by
``scripts/open_refusal.py``) fails every late2 trial whose write ends at
the 3rd edge outside the recovery window (``ss_late2 misses: registers
264 in 264 trials``, 262 at ff, in each state), while the runs with the
write at the 1st or 2nd edge pass it, as they should. Release 1.3's netlist
(``make ECO=metal3 check-reset-sweep``, with the stream's late writes
only) still fails in its stream band (ss_stream 76 trials, ff_stream 21)
and in the late writes' stream (53 and 13 trials); its closed trials miss only where RATE is written
under PSLVERR or its register's input moves in its window (27 trials at
ss, 8 at ff; every miss listed with the checker's --show 1000), and none
sets RESET_ABORT.

``signoff run signoff/stikine_demod_base2.toml --only mutants`` again
under signoff 1.6d: PASS, 2 of 2, survivors 7, 15 and 109 as before.

``signoff run signoff/stikine_demod_base2.toml -j 8`` at commit cfe695c
(25 minutes)::

    PASS  mutants      2 of 2 items passed, 1280 s
    OPEN  goals        4 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_hprf_mbps=27.23 bench_bprf_mbps=6.808 cell_area_um2=4.4991e+05 power_mw=111.02
             setup_slack_ns=0.17283 hold_slack_ns=0.092969
    SIGNOFF OPEN stikine_demod_base2 (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, levels

The same verdict and figures as the run above; the survivors are 7, 15
and 109 again.

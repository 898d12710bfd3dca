Release 3.0
===========

Release 3.0 is new base layers: release 2.0's sources with a reorder
buffer of two traceback blocks, laid out by the whole flow from synthesis
on the floorplan rules of release 1.1 (``eco/base3``). ID reads
0x53540300. The change adds 256 flip-flops that spares cannot give, so the
layout is made again rather than patched.

Cause
-----

Release 2.0 lost payload bytes of long HPRF packets behind the stream's
own example consumer (interface specification, Payload stream: 197 pclk
cycles high, three times 180 low and 1 high, 27 low, every 767 cycles).
Decoded bytes leave only through the reorder buffer, which held one block,
and the traceback launched a block only once that buffer was empty. A
block takes 322 core cycles to trace before its first byte is known. While
``pl_ready`` was low, the FIFO (16 bytes) and the reorder buffer (32)
filled, and the ACS stopped two blocks ahead of the traceback. When the
consumer's stretch began only those bytes were ready, and the next block
followed 3.9 us later, so the consumer received about 63 bytes per 767
cycles against the 78 that the front end delivers. The ring's backlog then
grew until it overflowed.

Fix: the reorder buffer has two banks. The traceback writes a block into a
free bank while the bytes of the block before leave from the other, so at
the start of a stretch 81 bytes wait (two blocks, the FIFO and the port),
and the traceback starts again as soon as the first bank is free. The
interface specification's buffer figures follow: the block holds at most
273 bytes of a packet, and a packet of 275 bytes or more always ends with
OVERFLOW under a stall from its first byte to after its last chip.

Test
----

The bench's no_loss test (run ``test=workload,seed=11``) ends with a
1,023-byte HPRF packet behind the 767-cycle consumer (PAYLOAD_DELAY 3,360,
DFE 0x570, AGC 0x1088, SCRAMBLE_SEED 0x5731, two paths). The release's
bench on release 2.0's RTL (Poppy's Verilator-compatible build, the same
run line; the ID check fails there too)::

    ERROR at 1558798.920 ns: pl_last: high on byte 576 of a 1023-byte packet (data 0x00, expected 0x6b)
    ERROR at 1558904.088 ns: FAIL no_loss: 767-cycle consumer, 1023-byte HPRF packet: 577 bytes
        taken (0 closing) by 204.3 us after the start word, ERRORS 0x08; expected 1023 bytes,
        pl_last on byte 1022, ERRORS 0

and on release 3.0's RTL::

    no_loss: 767-cycle consumer, 1023-byte HPRF packet whole, closed 281.2 us after the start word

The 400-byte packet behind the same consumer closes 122.4 us after the
start word on release 3.0 and 142.8 us on release 2.0. The test passes at
seeds 1 to 3 of ``+test=no_loss`` and at seeds 1 to 30 of every run
(``make release-check-bench-seeds``, 360 runs).

Two more bench changes:

- The viterbi unit testbench's cases in which the ACS must wait for the
  traceback stall the output for 2,500 (K=7) and 6,000 (K=3) cycles in
  place of 600 and 2,500, since two blocks now wait in the reorder buffer;
  with the old lengths the ACS never waited and the testbench failed.
- The first sign-off run of this layout left the mutant draw's CFG_VALID
  rate condition (100 in this draw) alive: reset_bprf's twelve rounds all
  missed it in sign-off's Verilator build at the run's seed. Its reads,
  two pclk cycles apart, always started at the first edge after the
  release, so they met the end of the rate switch at only half of the
  phases. The test now has 24 rounds, and every other round starts its
  reads one cycle later. Planted through the draw's own netlist, the
  mutant fails the stall run at each of seeds 1 to 30, and the clean RTL
  passes at seeds 1 to 10.

Two unit faults plant the new logic wrong (``tests/unit_faults/base3``):
the traceback launching whether or not a bank is free, and the read bank
never advancing. The viterbi testbench fails on each with the reorder
buffer's assertions.

Layout run
----------

One run, at four threads on cores 6 to 9, from the settings of release
2.0. Synthesis gives 41,095 cells (39,876 for release 2.0) and 370,260 um2
of standard cells. The floorplan rules derive a larger outline from it:
1,729 x 1,575 um (die 2,722,700 um2, under the 2,740,000 um2 limit).

============================== =========== ===========
figure                         release 2.0 release 3.0
============================== =========== ===========
cells at synthesis             39,876      41,095
flow setup after the ECO stage +0.090 ns   +0.130 ns
flow hold after the ECO stage  +0.100 ns   +0.090 ns
global route overflow          350 tracks, 401 tracks,
                               341 edges   381 edges
detailed route violations      0           0
skew, hprf / bprf              0.523 /     0.516 /
                               0.541 ns    0.530 ns
latest core insertion, hprf /  3.22 / 3.24 3.10 / 3.12
bprf / scan_shift              / 3.35 ns   / 3.24 ns
============================== =========== ===========

Each overflowing gcell edge has free tracks, and detailed routing ends
with no violation. The ECO stage found nothing to repair; it then wrote
no parasitics, which the checks on the routed netlist read, so the stage
now writes those of the detailed route in that case (the routed DEF is
unchanged, ``d6db7d26...``, ``eco/base3/final.sha256``).

.. image:: layout-3.0.png
   :width: 600

Project checks on the routed netlist
------------------------------------

From ``make ECO=base3`` on the recorded layout::

    LATENCY PASS: max latency HPRF 11 (limit 12), BPRF 13 (limit 13) core cycles
    XRESET PASS (build/eco/base3/src/rtl) and (build/eco/base3/final.v)
    RATE_SWITCH PASS (build/eco/base3/final.v, core clock net _00418_): 8 switches each way, 16 packets;
        shortest core clock phase high 6.009 ns, low 6.009 ns over 54982 phases
    SCAN PASS (build/eco/base3/final.v): 8 chains shift, lengths 554, 553, 1008, 1008, 1008, 1008, 1007, 222
    TESTMODE_DELAY PASS (build/eco/base3/final.v, steps of 50 ps, 20 s)
    clock_report: skew 0.516 ns (hprf), 0.530 ns (bprf)
    pin_skew: clk_lo launches, clk_hi captures: hold slack 0.176 ns
    pin_skew: clk_hi launches, clk_lo captures: hold slack 0.155 ns
    RESET_SWEEP PASS (build/eco/base3/final.v, release 3.0, steps of 50 ps, 96 s)
    presetn_window: PASS at ss, tt and ff
    sram_slack: least input hold 0.215 ns at ff (u_cir.u_mem0), least read setup 2.745 ns at ss (u_cir.u_mem1)
    BENCH_SEEDS PASS: 360 runs, seeds 1-30
    unit: 13 passed, 0 failed; unit-fails: 17 fail as expected

The fail tests of the test-mode check, the ``rf_rst_n`` sweep (three bad
inputs), the ``presetn`` window and the SRAM views fail as they should.

Sign-off
--------

``signoff run signoff/stikine_demod_base3.toml`` on the recorded layout.
The first run, before the reset_bprf change, failed only its record check
(no figures for the configuration yet) and left the mutant survivors 7,
15, 100 and 108 (control 90 %, 18 of 20). The second, at commit 1cc6daf
with ``--record``::

    PASS  bench        18 of 18 items passed
    PASS  coverage     3 of 3 items passed (lines 100 %, branches 99.69 %)
    PASS  mutants      2 of 2 items passed (all 93.3 %, 28 of 30; control 95 %, 19 of 20)
          survivors 7, 15 and 108
    PASS  gatesim      24 of 24 items passed
    PASS  slack        72 of 72 items passed
          output_setup/hprf/ss_100C_1v60 0.24233 ns, u_capture.u_agc.gain[4] to fe_gain[4]
          hold/bprf/ff_n40C_1v95 0.082845 ns
          setup/scan_shift/ss_100C_1v60 1.7468 ns
    PASS  ir           drop/vccd1 0.052056 %, drop/vssd1 0.034778 %
    PASS  power        111.8 mW on the workload run, mode hprf, corner tt_025C_1v80
    PASS  goals        5 of 5 items passed
          bench_hprf_mbps 27.23, bench_bprf_mbps 6.809, die_area_um2 2.7227e+06,
          power_mw 111.85, cell_area_um2 4.6208e+05
    PASS  faults       5 of 5 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS stikine_demod_base3: 30 passed; not applicable: frozen, rebuilt, levels, record

BPRF power: 78.03 mW (``signoff/stikine_demod_bprf_power.toml``,
``--only power``, window of the 1,023-byte packet).

The BPRF rate window now holds 28 blocks of the 1,023-byte packet. The
locked bench reads 6.809 Mb/s on release 2.0's RTL as well (``--only
bench`` on ``signoff/stikine_demod_base2.toml`` at commit ec1755b), where
the 272-byte packet's four-block window had read 6.808.

The whole sign-off again at commit 6409d6c, in the project's workspace
with the figures recorded::

    PASS  lock         2 of 2 items passed
    PASS  mutants      2 of 2 items passed (survivors 7, 15 and 108)
    PASS  record       19 of 19 items passed
    SIGNOFF PASS stikine_demod_base3: 31 passed; not applicable: frozen, rebuilt, levels

Clean clone
-----------

``make signoff`` on a clean clone of commit e103bec (``CPUS=8-11``,
``THREADS=4``, 80 minutes beside the CI run) rebuilt the routed DEF of
``eco/base3/final.sha256``, passed every project check and gave::

    PASS  record       19 of 19 items passed
    SIGNOFF PASS stikine_demod_base3: 30 passed; not applicable: lock, frozen, rebuilt, levels

and 78.03 mW for the BPRF workload. The lock check needs the locked
limits beside the project, which the clone does not have; it passes in the
project's workspace. One step failed: the SRAM view fail test read the
typical views from ``build/macros``, which only the build of release 1.1
writes::

    sram_typical_at_ss failed for another reason
    [ERROR STA-1000] build/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lib can't be read: No such file or directory

It now writes those views into its own folder (commit b3fe54b), and in the
same clone it fails as it should (``fails as expected:
sram_typical_at_ss``). ``make signoff`` on a clean clone of commit
cde47b9 (``CPUS=0-7``, ``THREADS=4``, 85 minutes) then rebuilt the same
routed DEF, passed every step, gave SIGNOFF PASS with 30 checks (lock not
applicable there, record 19 of 19) and 78.03 mW for BPRF, and ended with
exit 0.

CI (``.ci/run``) in a fresh clone of e103bec with an empty ``HOME``: 16 of
16 steps passed, 29 minutes.

Not run
-------

- The SRAM read paths under the characterized views (candidate
  ``eco/metal3v``'s views) were not timed on this layout.
- Releases 1.1 to 2.0 were rebuilt at commit 1cc6daf (``make gds metal1
  metal2 metal3 base2``), each to its recorded routed DEF; their sign-off
  and their project checks were not run again.

Release 1.1.1
=============

Release 1.1.1 is metal revision 1 of the release 1.1 base layers: STATUS
bit 5, DRAINING, and ID 0x53540101, made from 14 spare cells and wiring
alone. The change, its spare table, the frozen check, the masks and the
slack of the changed paths are in the run record of metal revision
1.1.1; this record is of the release build and its sign-off.

The release was built from a clean clone of commit 3236187 into an empty
build folder with ``make CPUS=0-7 THREADS=8 signoff`` (46 minutes). That
rebuilt release 1.1 from its own commit at four threads (``make base``,
"routed DEF of release 1.1 rebuilt, checksum as recorded"), ran the stage
``12_metal_eco`` on it at four threads, and wrote a routed DEF
byte-identical to that of the metal revision's record, built in the
project's folder. Later commits up to the release change the bench's seed
sweep, its simulator hook, CI's step list and documents, none of which
the layout or sign-off reads.

What changed since that record
------------------------------

The record's sign-off ended SIGNOFF OPEN on one netlist-simulation run,
``test=errors,seed=15,then=drain_cut``. Its cause was the bench, not the
layout: the errors test turned the equalizer back on at STEP 6, where the
reference model itself decodes about one packet in ten with wrong bytes,
and drain_cut inherited that setting. The bench now uses STEP 3 there, and
every other check of the bench is unchanged (metal record, The
netlist-simulation miss). The chip-noise reading that the record first
gave was wrong and is corrected there.

A new project check, ``make check-bench-seeds``, runs the twelve bench
runs with seeds 1 to 30 in place of their own (360 runs, all pass), and
its fail test (the bench copy at STEP 6) fails at seeds 3 and 4 of 12.
The errors run alone passes seeds 1 to 300.

Project checks
--------------

What ``make signoff`` printed in the clone (routed netlist):

::

    LATENCY PASS   max latency HPRF 11 (limit 12), BPRF 13 (limit 13) core cycles
    XRESET PASS    (rtl) and (final.v): no control output unknown after release
    RATE_SWITCH PASS  8 switches each way, 16 packets; shortest core clock phase 6.009 ns
    SCAN PASS      8 chains shift, lengths 549, 549, 951, 951, 951, 951, 948, 218
    TESTMODE_DELAY PASS (final.v, steps of 50 ps); the latch copy fails as expected
    clock_report   pass: skew 0.479 ns (hprf), 0.540 ns (bprf)
                   core insertion 3.076 (hprf), 3.140 (bprf), 3.210 ns (scan_shift)
    handoff_check  PASS for every SDC at ss, ff and tt
    eqcheck metal  exit 0 after 20 s; the swapped ID mux fails as expected
    mask_diff      52 layers compared, 8 differ: 67/44 68/20 68/44 69/20 69/44 70/20 70/44 71/20
                   PASS, only metal and via layers differ; one moved cell fails as expected

Sign-off
--------

``signoff run`` inside ``make signoff`` in the clone, and the BPRF power
run:

::

    PASS  frozen       9 of 9 items passed (0 changes to ports, placement,
                       base layers, pins, pin order, outline, clock tree,
                       via4, met5)
    PASS  gatesim      24 of 24 items passed
    PASS  slack        72 of 72; setup +0.216 ns (ss), hold +0.101 ns (ff)
    PASS  mutants      28 of 30 (93.3%), control 18 of 20 (90%)
    PASS  coverage     lines 100%, branches 99.48% (578 of 581)
    PASS  goals        5 of 5 (power_mw 111.57 <= 114.6, cell_area_um2
                       451,064 <= 467,000, die area, rates)
    PASS  record       19 of 19 (figures within 2% of runs/signoff.csv)
    SIGNOFF PASS stikine_demod: 31 passed; not applicable: lock, rebuilt, levels
    BPRF power     power_mw=77.547 (SIGNOFF PARTIAL, --only power)

The clone stood outside the project's folder, so ``lock`` had nothing to
compare there. ``signoff run signoff/stikine_demod.toml --release`` was
then run from the project's folder on the clone's build and base
(``-D build=`` and ``-D base=``), where ``lock`` does compare:

::

    PASS  lock         3 of 3 items passed (0 of 149 locked files missing or
                       changed, 0 pending rows off the locked list)
    PASS  frozen       9 of 9;  PASS gatesim 24 of 24;  PASS slack 72 of 72
    PASS  drc          3 of 3;  PASS lvs 12 of 12;  PASS record 19 of 19
    SIGNOFF PASS stikine_demod: 32 passed; not applicable: rebuilt, levels
    (about 18 minutes at -j 10; the release bars, nothing open)

``signoff/pending`` holds only ``mutant_assertions``, a limit of the
sign-off command. The ``presetn`` window under Open is listed in the
verification notes, since the pending list may only narrow its released
rows or name faults of the command.

Frozen check: cells added 0, removed 0, resized 0, moved 0; nets
rerouted 69. ``runs/release-1.1.1/`` holds excerpts of both reports
(``clone-excerpt.txt``, ``release-excerpt.txt``, written by
``runs/metal-1.1.1/excerpt.py``).

1.1 against 1.1.1
-----------------

================================== ========================= =========================
figure                             release 1.1.1             release 1.1
================================== ========================= =========================
power, HPRF / BPRF workload        111.57 / 77.55 mW         111.57 / 77.55 mW
placed cell area                   451,064 um2               451,064 um2
placed cells                       47,175                    47,175
setup slack at ss, hprf / bprf     +0.216 ns                 +0.216 ns
setup slack at ss, scan_shift      +2.959 ns                 +3.282 ns
hold slack at ff                   +0.101 ns                 +0.101 ns
apb_prdata[0] / [5], setup at ss   +0.39 / +0.45 ns          +1.24 / +1.15 ns
skew, hprf / bprf                  0.479 / 0.540 ns          0.479 / 0.540 ns
IR drop                            0.033% (0.60 mV)          0.033% (0.60 mV)
wire length                        2.434 m                   2.433 m
router DRC, KLayout DRC, LVS       0, 0, pass                0, 0, pass
mutants, all / control             93.3% / 90%               90% / 95%
coverage, lines / branches         100% / 99.48%             100% / 99.3%
netlist simulation                 24 of 24                  24 of 24
masks made again                   8 (mcon, met1 to met4,    all
                                   vias between them)
================================== ========================= =========================

Open
----

- A seed sweep in Verilator 5.046 found one miss of the design against
  the interface specification, in release 1.1 as well: ``presetn`` alone
  falling within one ``clk_hi`` cycle after the edge that samples an
  ``fe_start`` drops the packet without RESET_ABORT (reset_apb, seed 26 of
  30). Its fix is a base-layer change (verification notes, Known gaps).
- The sign-off draw cannot count an assertion as a kill
  (``mutant_assertions`` in ``signoff/pending``, a limit of the command).
- The RTL from random initial values fails in Verilator through the
  simulator's edge-only asynchronous reset; sign-off's netlist simulation
  from random starts passes (verification notes, Known gaps).

CI: ``.ci/run`` in a fresh clone of commit 1a9bcb8 with an empty home
folder ended "ci: 16 passed, 0 failed" in 21 minutes.

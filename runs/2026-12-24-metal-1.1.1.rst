Metal revision 1.1.1
====================

Release 1.1.1 is metal revision 1 of the release 1.1 base layers:
STATUS bit 5, DRAINING, and ID 0x53540101, made from spare cells and
wiring alone. This record is of its layout built in the project's folder
with ``make signoff CPUS=0-7 THREADS=8`` from commit 4b49099's flow and
the RTL of commit f73436b, and of the sign-off runs on it. Its sign-off
ended SIGNOFF OPEN on one netlist-simulation run, whose cause was the
bench (The netlist-simulation miss, below). With the bench corrected, the
clean-clone build of the same layout passed sign-off and ``--release``
(run record of release 1.1.1).

The change
----------

- STATUS[5] DRAINING = a byte offered on the port, or a packet open on
  the stream, or a byte at the FIFO's pclk end (``pl_valid |
  stream_open | rd_valid``), all on pclk registers with no synchronizer.
- ID 0x53540101: its low byte counts metal revisions of the 1.1 base
  layers.
- The interface specification gives DRAINING's use (wait for BUSY and
  DRAINING low before a reset or a RATE write) and the exact outcome of
  ``rf_rst_n`` alone on a stream that still drains (Registers, Status;
  Resets).

The base layout
---------------

``make base`` extracts commit a731d1f (release 1.1) into
``build/base-1.1/src`` and runs that commit's own ``make gds`` at four
threads. Its routed DEF matched the checksum in ``flow/base-1.1.sha256``
(``65688cfd...c9ac``), which is the checksum of the routed DEF of the
release 1.1 build folder; the run record of release 1.1 did not list it.
The rebuild took about 9 minutes.

Spare table
-----------

From ``flow/metal_eco.txt``, as the stage ``12_metal_eco`` placed it (its
log names each spare and island). Each group takes the free island
nearest the cell named in the table.

====== ============ ========== ====================================== ===================
island spare        master     inputs                                 output
====== ============ ========== ====================================== ===================
31     spare_31_2   nor2_2     net11390 (pl_valid), stream_open       eco_open_n
31     spare_31_0   nand2_2    _01383_, _01386_ (FIFO empty compare)  eco_equal_low_n
31     spare_31_1   nand2_2    _01387_, eco_open_n                    eco_idle_n
31     spare_31_3   nor2_2     eco_equal_low_n, eco_idle_n            eco_idle
31     spare_31_4   inv_2      eco_idle                               eco_draining
23     spare_23_4   inv_2      net11187 (paddr[5])                    eco_paddr5_n
23     spare_23_2   nor2_2     net11186, net11185 (paddr[4], [3])     eco_status_high
23     spare_23_3   nor2_2     net11184 (paddr[2]), eco_paddr5_n      eco_status_low
23     spare_23_0   nand2_2    eco_status_high, eco_status_low        eco_status_n
23     spare_23_6   mux2_2     A0 eco_draining, A1 net12354, S        eco_prdata5
                               eco_status_n
7      spare_7_2    nor2_2     net11187, net11186                     eco_id_high
7      spare_7_3    nor2_2     net11185, net11184                     eco_id_low
7      spare_7_0    nand2_2    eco_id_high, eco_id_low                eco_id_n
7      spare_7_6    mux2_2     A0 tie high (spare_7_9 HI), A1         eco_prdata0
                               net11343, S eco_id_n
====== ============ ========== ====================================== ===================

Nets joined to new loads: net11390, ``u_payload.stream_open``, _01383_,
_01386_, _01387_, net11184 to net11187, net12354, net11343. Pins moved:
``output11366/A`` from net12354 to eco_prdata5 (``apb_prdata[5]``) and
``output11343/A`` from net11343 to eco_prdata0 (``apb_prdata[0]``). The
spares' inputs leave their islands' tie-low nets; island 7's tie cell
gives its high output. Islands 31, 23 and 7 lie 62, 117 and 165 um from
the cells named in the table. Everything fitted in the spares: no part of
the change moves to a base-layer release.

The netlist written by the stage differs from release 1.1's in exactly
these 17 instances (14 spares, island 7's tie cell, two output buffers),
by a comparison of the two netlists instance by instance.

Checks
------

Equivalence of the table (``make equivalence-metal-fails``, which runs
``equivalence-metal`` first): the release 1.1 routed netlist with the
table applied is equivalent to the RTL (20 s); with the ID mux's inputs
swapped the check names ``apb_prdata[0]`` among the points that differ.

Sign-off's frozen check, layout against the release 1.1 routed DEF:

================ ===========
figure           value
================ ===========
cells added      0
cells removed    0
cells resized    0
cells moved      0
nets rerouted    69
================ ===========

Ports, placement, base layers, pins, pin order, outline, clock tree, via4
and met5: 0 changes each.

The 69 rerouted nets are the 29 nets that the stage routed and about 40
neighbouring signal nets whose wires the router moved to make room (no
clock net; design review E-9).

Masks (``make mask-diff``, 52 layers compared): 8 layers differ, all
metal and via: 67/44 mcon (113 merged shapes), 68/20 met1 (208), 68/44
via (303), 69/20 met2 (228), 69/44 via2 (126), 70/20 met3 (116), 70/44
via3 (99), 71/20 met4 (49). ``make mask-diff-fails`` moved one diode by
a site in a copy of the GDS and the check failed with 12 base layers
differing.

Slack through the changed outputs, from the stage's own timing with the
routed parasitics (ns, setup at ss, hold at ff; HPRF and BPRF read the
same):

================== ============== ============= ============== =============
endpoint           setup 1.1      setup 1.1.1   hold 1.1       hold 1.1.1
================== ============== ============= ============== =============
apb_prdata[0]      +1.24          +0.39         +0.34          +0.36
apb_prdata[5]      +1.15          +0.45         +0.62          +0.30
apb_pslverr        +1.16          +1.12         +0.52          +0.55
scan_shift, [0]    +3.53          +2.67         +0.32          +0.35
scan_shift, [5]    +3.44          +2.73         +0.54          +0.28
================== ============== ============= ============== =============

Whole block after the stage: worst setup +0.10 ns, worst hold +0.07 ns in
the stage's own timing; sign-off's figures are below.

``make signoff`` printed, among its project checks (same build):

::

    LATENCY PASS   max latency HPRF 11 (limit 12), BPRF 13 (limit 13) core cycles
    XRESET PASS    (rtl) and (final.v)
    RATE_SWITCH PASS  8 switches each way, 16 packets; shortest phase 6.009 ns
    SCAN PASS      (final.v): 8 chains shift, lengths 549, 549, 951, 951, 951, 951, 948, 218
    TESTMODE_DELAY PASS (final.v, steps of 50 ps); the latch copy fails as expected
    clock_report   pass: skew 0.479 ns (hprf), 0.540 ns (bprf)
    handoff_check  PASS for every SDC at ss, ff and tt; LEF 247 pins, outline 1719.160 x 1564.000

It stopped at the BPRF power run, whose configuration still named the
bench run by its release 1.1 name; with the name corrected, the BPRF power
run gave 77.547 mW (SIGNOFF PARTIAL, ``--only power``).

Sign-off
--------

``signoff run signoff/stikine_demod.toml -j 12`` on this build, with the
netlist simulation's miss listed in ``signoff/pending`` (938 s):

::

    PASS  frozen       9 of 9 items passed
    PASS  equiv        6 of 6 items passed (registers, clocks, resets
                       and macro inputs equal to the synthesized netlist)
    PASS  slack        72 of 72; setup +0.216 ns (ss), hold +0.101 ns (ff)
    PASS  electrical   28 of 28
    PASS  drc, lvs     3 of 3, 12 of 12
    PASS  mutants      28 of 30 (93.3%), control 18 of 20 (90%)
    PASS  coverage     lines 100%, branches 99.48% (578 of 581)
    PASS  goals        power_mw 111.57 <= 114.6, cell_area_um2 451,064
                       <= 467,000, die area, rates 27.223 / 6.81
    PASS  faults       5 of 5; PASS record 19 of 19 (within 2% of
                       runs/signoff.csv)
    OPEN  gatesim      23 of 24 items passed (final/test=errors,seed=15,
                       then=drain_cut, listed)
    SIGNOFF OPEN stikine_demod (not signed off): 31 passed; open: gatesim;
                 not applicable: rebuilt, levels

The same run without the pending row ended SIGNOFF FAIL on that item
alone. The first run also passed every other check.

1.1 against 1.1.1
-----------------

================================== ========================= =========================
figure                             metal revision 1.1.1      release 1.1
================================== ========================= =========================
power, HPRF / BPRF workload        111.57 / 77.55 mW         111.57 / 77.55 mW
placed cell area                   451,064 um2               451,064 um2
placed cells                       47,175                    47,175
cells at synthesis                 39,943                    40,088
setup slack at ss, hprf / bprf     +0.216 ns                 +0.216 ns
setup slack at ss, scan_shift      +2.959 ns                 +3.282 ns
hold slack at ff                   +0.101 ns                 +0.101 ns
skew, hprf / bprf                  0.479 / 0.540 ns          0.479 / 0.540 ns
IR drop                            0.033% (0.60 mV)          0.033% (0.60 mV)
wire length                        2.434 m                   2.433 m
router DRC, KLayout DRC, LVS       0, 0, pass                0, 0, pass
mutants, all / control             93.3% / 90%               90% / 95%
coverage, lines / branches         100% / 99.48%             100% / 99.3%
faults planted                     5 of 5 caught             5 of 5 caught
bench rates                        27.223 / 6.810 Mb/s       27.223 / 6.810 Mb/s
netlist simulation                 23 of 24 (one miss)       24 of 24
================================== ========================= =========================

The synthesized cell count is of the new RTL; the layout keeps release
1.1's cells. Setup in scan_shift falls through the APB outputs' new
gates, and the netlist simulation's miss comes from the new bench run,
not from the change (Open).

Bench against 1.1, by check
---------------------------

The bench grew by 728 lines and lost 16 (``tb/stikine_tb.sv``,
``tb/stikine_tb_pkg.sv``); ``tb/runs.txt`` changed two runs. Every earlier
check stays.

- ID: every ID read expects 0x53540101 (was 0x53540100).
- STATUS: every STATUS read checks bit 5 against a stream model from the
  ports, exactly where the ports fix it and free within two pclk cycles
  of the first read that shows BUSY low; it was checked as 0 before.
- drain_cut (new, after ``test=errors``): ``rf_rst_n`` alone with the last
  byte in the FIFO (two cases), on the port (taken after the release or in
  the reset), with a closing byte to come (after OVERFLOW, after an earlier
  ``rf_rst_n``), the held byte with the next packet behind it, and
  ``presetn`` alone (two cases); each outcome exact (PACKETS, closing
  byte, RESET_ABORT, DRAINING); then back-to-back STATUS reads through the
  end of packets of 1 to 6 bytes.
- test_mode (new, after ``test=bprf``): APB on ``clk_scan`` with
  ``scan_en`` low (reset values, writes and read-backs), test mode left
  under both resets, registers and counters at reset, a packet decoded.
- Random resets: ``presetn`` alone now holds the window sweep's stricter
  RESET_ABORT rule (forbidden for a packet whose last byte was offered
  more than two cycles before); the old rule allowed it.
- The reset case "last byte in the FIFO, not offered" no longer accepts
  either count: the outcome is exact outside the stated window.
- ``+then=NAME`` runs a second test on the same bench, so sign-off's
  limit of twelve runs holds.

Mutants: sign-off's draw on the new RTL caught 28 of 30 and 18 of 20,
with one more of each proved equivalent. ``clk_scan`` stuck at 0 at the
APB test mux (28) is now caught by the test_mode run. Survivors: the
chip-stage gate enabled in BPRF (7) and the configuration request
toggling with nothing to send (13), both seen by assertions and caught
as planted faults; ``soft_last`` without reset (103, control), which the
draw set aside in release 1.1 and now leaves a survivor (the argument of
the verification notes stands); and the scrambler held on a take of two
lanes (110, control), for which ``make prove-scrambler`` proves the arm
changes no output of the sequencer and the rake, by k-induction in two
halves, under the capture side's stated guarantee (no packet start while
the core is busy), which the proof assumes rather than proves.

The netlist-simulation miss
--------------------------

Sign-off's netlist simulation of the routed netlist failed the run
``test=errors,seed=15,then=drain_cut`` from all four starts: the first
drain_cut packet left with bytes 13 to 15 wrong and the sixth with bytes
1 to 4 wrong. The FIFO moved the bytes as written, release 1.1's routed
netlist gave the same bytes, and sign-off's equivalence holds between the
netlists. The two netlist simulations run different random draws, and the
RTL failed the same run with seeds 3 and 9 of 1 to 14.

A first reading blamed the bench's light chip noise, because a scratch
copy of the bench that drew the noise but added zero passed those three
cases. That reading was wrong: with the noise zeroed, the same run still
fails 41 of seeds 1 to 120 on the RTL, and the three cases had passed by
chance. The cause is the equalizer setting that the errors test writes
last, which drain_cut inherits: DFE 0x361, STEP 6. At that step the taps
move by 64 for each value and drift to the size of the signal, and the
decisions then go wrong in bursts that the Viterbi decoder cannot mend.
The reference model decodes the failing packets to the design's own
wrong bytes, and of 3,000 packets drawn as the bench draws them it
decodes 299 wrong at STEP 6 without noise and none at STEP 3. The
specification defines the decode exactly, not as free of errors, so the
bench must not expect the sent bytes from such a setting.

The bench now turns the equalizer back on at STEP 3 (0x331) in the errors
test. The RTL passes that run with seeds 1 to 300 (164 of 270 before, for
seeds 31 to 300), the other ten runs pass seeds 1 to 30 as before, and
sign-off's netlist simulation alone passed 24 of 24 runs on this layout;
the release record gives the whole run. The same sweep found one more
miss, in the design and in release 1.1 as well: ``presetn`` alone within
one ``clk_hi`` cycle after an ``fe_start`` is sampled drops the packet
without RESET_ABORT (reset_apb, seed 26 of 30; verification notes, Known
gaps, and ``signoff/pending``).

Files beside this record (``runs/metal-1.1.1/``): the stage's log lines
for groups, spares and pins, the mask comparison's output, and an excerpt
of sign-off's report written by ``excerpt.py`` there. The layout picture
is ``runs/layout-1.1.1.png``.

CI: ``.ci/run`` in a fresh clone of commit 42c4e89 with an empty home
folder ended "ci: 14 passed, 0 failed" in 14.9 minutes (later commits
change only documents and the pending list).

A clean-clone build of the layout and ``signoff run --release`` were not
run on this record's commit; the run record of release 1.1.1 gives both.

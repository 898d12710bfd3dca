Release 1.1
===========

The release was built from a clean clone of commit 5a746a2 into an empty
build folder. The layout stages ran with ``make gds`` at ``CPUS=0-3`` and
``THREADS=4``, the thread count of the recorded layout, and the rest with
``make signoff`` at ``THREADS=8``. The routed DEF is byte-identical to
that of the layout recorded by ``signoff run --record`` (commit da3e90e's
flow, built in the project's folder), so the flow repeated exactly. The
flow's later commit b966510 only makes the tree step stop on cases that
this layout does not have, and its tree step writes the same database.

The release recovers power and area from release 1.0.1 on the locked bench
and limits (run records of the power analysis and of the recovery, same
date). RTL changes after freeze: chip-select gates on the SRAM clocks and
the memories' read-data registers, step gates on the ACS metrics and
decisions, and the clock select wrapper of the test muxes (review rows
P-1 to P-8). Flow changes: the design slew limit at the cells' own
1.5 ns, the gain word's port buffers beside their registers, far
front-end registers on the capture tree, tapless row pieces dropped, and
64 spare-cell islands (P-9 to P-11).

What ``make signoff`` printed (project checks on the routed netlist):

::

    ECO stage      clock trim: skew 0.479 / 0.541 ns after the route; setup +0.100 ns,
                   hold +0.110 ns, 0 electrical misses (flow timing)
    LATENCY PASS   max latency HPRF 11 (limit 12), BPRF 13 (limit 13) core cycles
    XRESET PASS    (rtl) and (final.v): no control output unknown after release
    RATE_SWITCH PASS  8 switches each way, 16 packets; shortest core clock phase 6.009 ns
    SCAN PASS      8 chains shift, lengths 549, 549, 951, 951, 951, 951, 948, 218
    TESTMODE_DELAY PASS (final.v, steps of 50 ps); the bad input fails as expected
    clock_report   pass: skew 0.479 ns (hprf), 0.540 ns (bprf)
                   core insertion 3.076 (hprf), 3.140 (bprf), 3.210 ns (scan_shift)
    handoff_check  PASS for every SDC at ss, ff and tt

Then ``signoff run`` and the BPRF power run, inside ``make signoff``
(about 67 minutes for the whole ``make`` from the empty folder, beside a
CI run in another clone; exit status 0):

::

    SIGNOFF PASS stikine_demod: 30 passed; not applicable: lock, frozen,
                 rebuilt, levels
    PASS  goals    5 of 5 items passed (power_mw 111.57 <= 114.6,
                   cell_area_um2 451,064 <= 467,000, die area, rates)
    PASS  faults   5 of 5 items passed
    PASS  record   19 of 19 items passed (figures within 2% of runs/signoff.csv)
    BPRF power     power_mw=77.546 (SIGNOFF PARTIAL, --only power)

The clone stood outside the project's folder, so ``lock`` had nothing to
compare there. ``signoff run --release`` was then run from the project's
folder on the clone's build (``-D build=``), where ``lock`` does compare:

::

    PASS  lock     3 of 3 items passed
    SIGNOFF PASS stikine_demod: 31 passed; not applicable: frozen, rebuilt,
                 levels
    (2,419 s at -j 7 beside the clone's own run; signoff/pending holds only
    the project's own mutant_assertions row, a limit of the sign-off command)

================================== ========================= =========================
figure                             release 1.1               release 1.0.1
================================== ========================= =========================
power, HPRF workload               111.57 mW                 127.34 mW
power, BPRF workload               77.55 mW                  88.95 mW
placed cell area                   451,064 um2               491,594 um2
placed cells                       47,175                    53,407
cells at synthesis                 40,088                    41,234
registers behind a clock gate      67.7%                     48.7%
repair buffers                     5,937                     11,581
setup slack at ss, hprf / bprf     +0.216 ns                 +0.156 ns
setup slack at ss, scan_shift      +3.282 ns                 +1.860 ns
setup slack at tt / ff, hprf       +1.898 / +2.562 ns        +1.867 / +2.537 ns
hold slack at ff / ss / tt         +0.101 / +0.386 / +0.190  +0.094 / +0.330 / +0.194
core insertion at ss               3.076 (hprf), 3.140       3.078 (hprf), 3.083
                                   (bprf), 3.210 ns          (bprf), 3.280 ns
capture, APB insertion at ss       2.839, 2.362 ns           2.921, 2.585 ns
skew, clk_hi and clk_lo registers  0.479 (hprf), 0.540 ns    0.530 (hprf), 0.535 ns
                                   (bprf)                    (bprf)
clock-pin slew at tt               120.7 ps                  118.1 ps
port skew                          0.270 ns                  0.265 ns
IR drop                            0.033% (0.60 mV)          0.042% (0.76 mV)
die                                1,719.16 x 1,564.00 um,   1,726.52 x 1,572.16 um,
                                   2,688,766 um2             2,714,366 um2
wire length                        2.43 m                    2.39 m
router DRC, KLayout DRC, LVS       0, 0, pass                0, 0, pass
mutants, all / control             90% / 95%                 93.3% / 90%
coverage, lines / branches         100% / 99.3%              100% / 99.3%
faults planted                     5 of 5 caught             2 of 2 caught
bench rates                        27.223 / 6.810 Mb/s       same
================================== ========================= =========================

Power is from the steady state of each workload. The SRAM share (53.1 mW
in HPRF, of which 48 mW is the fixed 6 mW each) is an estimate from
typical-only views.

Mutants, the draw of sign-off: 27 of 30 over all modules and 19 of 20 in
control logic, with one more of each proved equivalent and one control
mutant set aside by rule. The four survivors (verification notes,
Mutants) are the configuration request toggling with nothing to send and
the chip-stage gate enabled in BPRF, both seen by assertions and planted
as faults; ``clk_scan`` stuck at 0 at the APB test mux, which the locked
bench cannot see since it never enters test mode, and which the scan
shift check catches on a netlist built with it (798 of 798 bits wrong on
the APB chain); and the scrambler held on a take of two lanes in HPRF,
which an assertion run on a scratch copy shows to happen only at a
packet's last take. The locked bench is unchanged.

CI: ``.ci/run`` in a fresh clone of commit 5a746a2 with an empty home
folder ended "ci: 12 passed, 0 failed" in 21.3 minutes.

The routed DEF's SHA-256 is
65688cfd855f1b9e1bba29c0ca8c1b68813f687075954328dbc301f7d3d6c9ac
(``flow/base-1.1.sha256``). It was computed later, for metal revision
1.1.1, from this run's build folder, and a rebuild of commit a731d1f at
four threads gives the same DEF.

Not run or not checked: the power-recovery step of the layout tool found
nothing to resize and is not in the flow; the SRAMs' clock energy rests on
their typical-only Liberty views; density rules are not checked by
sign-off's DRC.

Release 1.0
===========

The release was built from a clean clone of commit ba32ccc into an empty
build folder, with ``make signoff`` at the default ``CPUS=8-11`` and
``THREADS=4``. The one command synthesized the RTL, ran the flow to GDS
(placement, tree, routing, ECO stage, fill), wrote the hand-off views and
the pictures, ran the project's checks, clock report, stage table and
hand-off check on the routed layout, then ``signoff run`` and the BPRF
power run. It took 1,948 s (32.5 minutes) and ended with status 0.

::

    ECO stage      setup +0.050 ns, hold +0.030 ns, 0 electrical misses (flow timing)
    LATENCY PASS   max latency HPRF 11 (limit 12), BPRF 13 (limit 13) core cycles
    XRESET PASS    (rtl) and (final.v): no control output unknown after release
    RATE_SWITCH PASS  8 switches each way, 16 packets; shortest phase 6.009 ns
    SCAN PASS      8 chains shift, lengths 549, 549, 951, 951, 951, 951, 948, 218
    clock_report   pass (insertion 3.03 / 3.08 / 3.10 ns, skew 0.495 / 0.549 ns)
    handoff_check  PASS for every SDC at ss, ff and tt; LEF 1727.44 x 1572.16 um, 247 pins
    SIGNOFF PASS stikine_demod: 29 passed; not applicable: lock, frozen,
                 rebuilt, levels, faults
    BPRF power     power_mw=88.729 (SIGNOFF PARTIAL, --only power)

The clone stood outside the project's folder, so ``lock`` had nothing to
compare there. ``signoff run --release`` was then run from the project's
folder on the same build (``-D build=``), where ``lock`` does compare:

::

    SIGNOFF PASS stikine_demod: 30 passed; not applicable: frozen, rebuilt,
                 levels, faults

Every sign-off figure of the release run equals that of the fourth whole
sign-off run (``runs/2026-12-23-signoff-4.rst``), and so does the clock
stage table: the flow repeats exactly with pinned threads.

================================== =========================================
figure                             release run
================================== =========================================
setup slack at ss, hprf / bprf     +0.196 ns
setup slack at ss, scan_shift      +1.789 ns
setup slack at tt / ff, hprf       +1.896 / +2.573 ns
hold slack at ff / ss / tt         +0.095 / +0.174 / +0.164 ns
core insertion at ss               3.028 (hprf), 3.084 (bprf), 3.098 ns
capture, APB insertion at ss       2.823, 2.068 ns
skew, clk_hi and clk_lo registers  0.495 (hprf), 0.549 ns (bprf)
gain registers' clock at ss        2.687 ns
clock-pin slew at tt               139.3 ps
port skew                          0.460 ns
power, HPRF / BPRF workload        126.2 / 88.7 mW (62.2 mW SRAMs, estimate)
IR drop                            0.072% (1.29 mV)
die, core                          1,727.44 x 1,572.16 um, 2,715,812 um2
cell area, starting utilization    488,614 um2 routed; 45.1% at placement
cells at synthesis                 41,639
wire length                        2.34 m
router DRC, KLayout DRC, LVS       0, 0, pass
mutants, coverage                  86.7% / 90%, 100% / 99.3%
bench rates                        27.223 / 6.810 Mb/s
================================== =========================================

Every figure in the README's targets table was compared with this run
and agrees with it.

Not run: density rules (sign-off leaves them out), the unit testbenches
and ``make ci`` (run in CI, not by ``make signoff``), and the insides of
the SRAM macros, which DRC and LVS treat as the kit's black boxes.

Test-mode entry on the routed clock network
===========================================

``make check-testmode-delay`` cuts the clock network out of a routed
netlist (121 cells: ``u_clocks`` and the rate register), writes SDF from
the whole netlist and its SPEF at ss (late values) and ff (early values),
and sweeps ``test_mode`` entry and exit over one period of the rate clock
in 50 ps steps, in HPRF and BPRF. The summaries are in
``runs/testmode/``.

Layout of release 1.0
---------------------

Exit passed everywhere. Entry failed at both corners and in both modes:

============ ================================ ============================== ========
corner, mode shortest high phase at entry     worst enable margin (scan0)    misses
============ ================================ ============================== ========
ss, HPRF     0.222 ns (entry at +10.35 ns)    -0.513 ns                      18
ss, BPRF     0.205 ns (entry at +22.40 ns)    -0.546 ns                      19
ff, HPRF     0.096 ns (entry at +11.50 ns)    -0.139 ns                      5
ff, BPRF     0.105 ns (entry at +23.55 ns)    -0.148 ns                      5
============ ================================ ============================== ========

::

    ss_hprf FAIL: core clock high phase of 0.222 ns from clk_hi at 304436.451 ns, limit 5.949 ns (entry at +10.350 ns)
    ss_hprf FAIL: u_clocks.u_scan_mux.u_gate0 enable changes at 304436.289 ns while its clock is high, 0.213 ns into the phase (entry at +10.350 ns)

Diagnosis: entering test mode cleared the scan mux's functional
synchronizer asynchronously. An entry 1.3 to 1.9 ns (ss) or 0.4 to 0.6 ns
(ff) before a rising edge of the rate mux output reached the enable latch
while it was still open, and its output changed after the clock had risen
at the NAND2, cutting that high phase to a runt. ``test_mode`` has no
timing to the RF clocks, so no constraint can keep it out of that window.
The rate mux has the same structure, but its select is launched by
``cap_clk`` and meets the latch at a timed point.

Fix (commit 4042601, review row M-9): the scan mux's functional side is no
longer cleared by ``test_mode``; ``~test_mode`` enters its three-stage
synchronizer, so the enable falls at a low phase. The ``clk_scan`` side
waits for that enable to fall, or for four ``clk_scan`` edges, which only a
stopped rate clock (resting low, its NAND2 shut by its own level) reaches.

After the fix
-------------

On the new layout every sweep point passes (``TESTMODE_DELAY PASS``):
shortest phases equal the steady-state ones (5.930 ns high on ``clk_hi``,
11.950 ns on ``clk_lo`` at ss), and the worst enable margin is 0.916 ns
at ss and 0.286 ns at ff, at the scan mux's functional gate. The bad input
(rate mux latches held open, ``make checks-fail-routed``) fails with
242 to 964 misses per run.

The new netlist moved the layout. The first build had one gate copy of the
configuration bank at 160 ps of clock-pin slew at tt (11 pins over the
150 ps limit); the gate load limit went from 0.04 to 0.035 pF, after which
the clock check of sign-off passes 21 of 21. The project's clock report
then measured 0.736 ns (hprf) and 0.705 ns (bprf) of skew across the
``clk_hi``/``clk_lo`` sinks, over the 0.6 ns limit: the latest core sink
(3.168 ns) hangs on a leaf fed by a far driver of 0.28 pF, which the tree
builder did not split because it had fewer than eight loads, and the
earliest capture sink is a CIR SRAM clock pin at 2.395 ns.

Two trial layouts with the same RTL, each judged by the clock report
only, aimed at both ends: far drivers split from six loads up
(``driver_min_split`` 6) gave 0.723 ns (latest core sink 3.084 ns, but
the earliest capture sink fell to 2.214 ns); adding a padding tolerance of
0.2 ns gave 0.643 ns (core 2.575 to 3.139 ns, capture 2.347 to 2.870 ns,
28 core and 4 capture branches padded). Neither meets 0.6 ns, and neither
was taken into the release, whose settings are those of the layout signed
off (``runs/2026-12-23-release-1.0.1.rst``). The skew stays open in the
open items with its figure.

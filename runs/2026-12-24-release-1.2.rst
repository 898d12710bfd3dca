Release 1.2
===========

Release 1.2 is metal revision 2 of the release 1.1 base layers, made on
release 1.1.1 (run record of metal revision 1.2). This record is of its
build from a clean clone and of the release run on that build.

The build
---------

A clean clone of commit 56b165b, with an empty build folder, ran ``make
gds metal1 metal2 CPUS=4-7 THREADS=4`` (35 minutes) and then ``make
signoff CPUS=0-10 THREADS=11``. No make target reads git history: the base
layers come from ``rtl/`` and ``flow/``, and each revision from its patches
in ``eco/``. Every routed DEF matched its recorded checksum::

    base: routed DEF of release 1.1, checksum as recorded
    eco: patched sources of metal1 as recorded (55 files)
    eco: routed DEF of metal1, checksum as recorded
    eco: patched sources of metal2 as recorded (55 files)
    eco: routed DEF of metal2, checksum as recorded

So release 1.1 (``flow/base-1.1.sha256``), release 1.1.1
(``eco/metal1/final.sha256``) and release 1.2 (``eco/metal2/final.sha256``)
were rebuilt bit for bit, and the patched sources of 1.1.1 equal those of
commit 13db4e8, file for file.

The project's own checks on the routed netlist of 1.2 (from ``make
signoff`` in the clone)::

    LATENCY PASS: max latency HPRF 11 (limit 12), BPRF 13 (limit 13) core cycles
    XRESET PASS (build/eco/metal2/final.v): no control output unknown after release
    RATE_SWITCH PASS (build/eco/metal2/final.v, core clock net _00418_): 8 switches each way, 16 packets; shortest core clock phase high 6.009 ns, low 6.009 ns over 63212 phases
    SCAN PASS (build/eco/metal2/final.v): 8 chains shift, lengths 549, 549, 951, 951, 951, 951, 948, 218
    TESTMODE_DELAY PASS (build/eco/metal2/final.v, steps of 50 ps, 19 s)
    clock_report: pass (skew 0.480 ns hprf, 0.541 ns bprf; latest sink 3.077, 3.142, 3.212 ns)
    mask_diff: 52 layers compared, 8 differ: 67/44 68/20 68/44 69/20 69/44 70/20 70/44 71/20
    mask_diff: PASS, only metal and via layers differ
    eqcheck metal: exit 0 (metal1 and metal2 tables, each against its RTL)
    fails as expected: one cell moved by a site; the ID mux with its inputs swapped;
        the refused flag's hold mux with its inputs swapped

Sign-off in the clean clone, one configuration after another (lock not
applicable outside the project's folder)::

    SIGNOFF PASS stikine_demod: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS stikine_demod_metal1: 31 passed; not applicable: lock, rebuilt, levels
    SIGNOFF PASS stikine_demod_metal2: 31 passed; not applicable: lock, rebuilt, levels
    stikine_demod_bprf_power: power_mw=77.566 (BPRF workload, --only power)

``make signoff`` ended with exit 0. The excerpt of the release's report is
in ``runs/release-1.2/clone-excerpt.txt``. The hand-off timing-view table
of the integration notes was printed again from this build's views (``make
ECO=metal2 handoff-table``); against 1.1.1 its figures move by 2 ps at
most.

The release run
---------------

From the project's folder at commit ba3fb5b (which adds to the clone's commit the
presetn window check and one sentence of the interface specification), on
the clean clone's build::

    signoff run signoff/stikine_demod_metal2.toml --release -j 4 \
        -D build=<clone>/build/eco/metal2 -D start=<clone>/build/eco/metal1 \
        --out build/signoff/release

    PASS  lock         2 of 2 items passed
    PASS  frozen       10 of 10 items passed
    PASS  slack        72 of 72 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       5 of 5 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS stikine_demod_metal2: 32 passed; not applicable: rebuilt, levels

The lock passed with 152 locked files unchanged and no pending row outside
the locked list. Excerpt: ``runs/release-1.2/release-excerpt.txt``.

=================================== ============ ============
figure                              1.1.1        1.2
=================================== ============ ============
setup slack, ss (hprf, bprf)        +0.216       +0.215
setup slack, ss (scan_shift)        +2.959       +2.860
hold slack, ff                      +0.101       +0.101
clock skew, hprf / bprf             0.479/0.540  0.480/0.541
clock insertion, latest             3.08/3.14/   3.08/3.14/
                                    3.21         3.21
clock-pin slew                      121 ps       126 ps
power, HPRF / BPRF workload         111.57/77.55 111.59/77.57
                                    mW           mW
cells added, removed, resized,      0            0
moved
nets rerouted                       69           88
masks to make again                 8            8 (the same
                                                 layers)
=================================== ============ ============

CI
--

``.ci/run`` in a fresh clone of commit 56b165b with an empty ``HOME``:
18 steps passed, 0 failed, in 20 minutes 38 seconds. It judged the
release's patched copy (lock, design, bench, coverage, mutants, faults,
unit benches and their fail tests, the seed sweep and its fail test, the
``presetn`` sweep's fail test, the scrambler proof) and the base's design
check, and ran the base flow through placement with its floorplan check,
equivalence, early sign-off and the checks on the placed netlist.

Not run
-------

The equivalence outside the changed cone (``make ECO=metal1
equivalence-outside NEXT=metal2``, with its fail test) came two commits
after the release run and ran on the project's build, whose routed DEF has
the recorded checksum (run record of metal revision 1.2). The presetn
window check (``make release-check-presetn-window``) came in the commit
after the clone's; it was run on the project's build of the
same layout (same routed DEF checksum), with the figures in the run record
of metal revision 1.2.

Release 1.3
===========

Release 1.3 is metal revision 3 of the release 1.1 base layers, made on
release 1.2. It times the eight SRAM macros at every corner with views of
their own instead of the kit's typical view with a 10% derate, and delays
the write data of the CIR memory ``u_cir.u_mem0`` through spare cells to
meet the hold time that those views give. ID reads 0x53540103.

The work began as a timing-only release (1.2.1), the 1.2 layout under
views derived from the kit's corner data. Its review (design review,
V-1 and V-2) asked for evidence below the Liberty level, and a
transistor-level simulation of the macro's input registers showed a hold
time that the 1.2 layout misses. So the layout changed, and the release
is 1.3.

SRAM views
----------

The kit has a typical view only for our three macros. Its sibling macro
``sram_1rw1r_32_256_8_sky130`` has views at SS, FF, 1.70 V, 1.90 V, 0 C and
100 C. ``scripts/sram_corners.py`` prints its ratios by arc and the
standard cells' ratios for the same steps (``build/eco/metal3/macros/
derivation.txt``)::

    arc                  process slow  process fast  1.70 V  1.90 V  0 C    100 C
    clock to output      1.100         0.899         1.060   0.949   0.765  13.18
    setup, hold          1.000 in every view
    internal power       0.909         1.111         0.892   1.114   1.308  0.076
    leakage              1.000 in every view

    step (cells' delay arcs)        p10    median  p90    max
    tt 25 C to 100 C at 1.80 V      0.923  0.997   1.072  1.596
    tt 25 C to ss 100 C 1.60 V      1.937  2.139   2.474  2.923
    tt 25 C to ff -40 C 1.95 V      0.577  0.671   0.776  1.397

    term                                          ss_100C_1v60  ff_n40C_1v95
    process (sibling, SS or FF at 1.80 V 25 C)           1.100         0.899
    voltage (sibling, parabola through 1.7-1.9 V)         1.129         0.921
    temperature (sibling or standard cells)              1.072         0.497
    product from the sibling                             1.331         0.411
    standard cells, whole corner (p90 and p10)           2.474         0.577
    factor (larger late, smaller early)                   2.48          0.41

The rule: each delay factor is the more pessimistic of the sibling's
product (process x voltage, extrapolated along the parabola through its
three supplies, x temperature) and the standard cells' own ratio from tt
to the corner at its 90th or 10th percentile. A sibling temperature view
is taken where it lies within 10% of the cells' spread for the same step.
The 100 C view (x13.2, with internal power x0.076 and leakage unchanged)
lies far outside the cells' 0.86 to 1.60 and is not used; the late
temperature term is the cells' 90th percentile. The 0 C view (x0.765)
lies 3% under the cells' 0.79 and is taken, carried to -40 C as a ratio
per degree. The late factor is therefore the cells' (2.48), the early one
the sibling's (0.41).

``scripts/sram_spice`` simulated the 2 KB macro's clock buffer, control
logic and input registers with ngspice from the kit's netlist and device
models (bank removed, clock load exact, no wiring parasitics)::

    corner   clk0 to clk_buf0   setup rise/fall     hold rise/fall    clk0 fall to wl_en
    tt       0.297 ns           -0.235/-0.181 ns    0.239/0.181 ns    0.728 ns
    ss       0.507 ns           -0.411/-0.339 ns    0.419/0.343 ns    1.302 ns
    ff       0.185 ns           -0.139/-0.103 ns    0.143/0.103 ns    0.463 ns
    kit tt   -                  0.103 ns            -0.056 ns         (read 0.412 ns)

The kit's view gives the bare register's constraints without the ~0.3 ns
clock buffer in front of it. The views (``scripts/sram_views.py``, built
by make from the kit's typical view) therefore take:

- delays and output transitions x2.48 at ss and x0.41 at ff; the read
  delays raised so that the middle-load entry is at least the simulated
  wordline-enable time, a lower bound of the read (tt x1.98 for the 1 KB
  32x256 macro, x1.77 for the 2 KB one);
- setup, minimum pulse width and minimum period x2.48 at ss, typical at ff;
- hold 0.503 / 0.287 / 0.172 ns at ss / tt / ff, the later data edge
  with 20% added for the missing wiring, for all three macros;
- internal power x(V/1.8)^2, leakage and capacitance typical.

Per-instance derates in the constraints would have served sign-off too,
but views are what an integrator's own tools read, they carry setup and
hold apart from delay, and the block's timing views are built from them.
The constraints patch drops the 10% SRAM derate (the SRAMs take the cells'
5%) and stops any session that reads an SRAM view of another corner
(``make release-sram-view-check-fails`` shows it on the typical view at
ss).

SRAM slack, old against new
---------------------------

``make sram-slack-table`` (figures from the project's build, which the
clean clone reproduced; see below). For each macro, the worst slack in ns
over hprf, bprf and scan_shift at ss and ff: release 1.2's layout with its
own views (typical, 10%) / the same layout with 1.3's views / release 1.3,
each with its mode (H, B, S) and corner::

    SRAM               setup into pins      hold into pins               read setup           read hold            read room at ss
    u_cir.u_mem0       6.714 / 6.562 / 6.562  0.160 / -0.130 / 0.077     3.724 / 2.669 / 2.649  6.401 / 6.467 / 6.467  2.52
    u_cir.u_mem1       6.280 / 6.128 / 6.128  0.287 /  0.060 / 0.060     3.461 / 2.535 / 2.535  6.562 / 6.630 / 6.630  2.41
    u_softbuf.u_bank0  3.565 / 3.412 / 3.412  0.425 /  0.198 / 0.198     4.519 / 3.599 / 3.599  6.202 / 6.374 / 6.374  3.43
    u_softbuf.u_bank1  3.328 / 3.175 / 3.175  0.350 /  0.123 / 0.123     3.956 / 3.004 / 3.004  6.472 / 6.556 / 6.556  2.86
    u_viterbi.u_surv_a0 6.333 / 6.180 / 6.180 0.236 /  0.009 / 0.009     4.841 / 3.891 / 3.891  6.070 / 6.331 / 6.331  3.71
    u_viterbi.u_surv_a1 7.237 / 7.085 / 7.085 0.268 /  0.040 / 0.040     4.913 / 3.891 / 3.891  6.014 / 6.303 / 6.303  3.71
    u_viterbi.u_surv_b0 6.758 / 6.605 / 6.605 0.275 /  0.047 / 0.047     4.924 / 3.989 / 3.989  6.040 / 6.323 / 6.323  3.80
    u_viterbi.u_surv_b1 7.015 / 6.862 / 6.862 0.280 /  0.052 / 0.052     5.095 / 4.122 / 4.122  5.838 / 6.244 / 6.244  3.93

Setup binds at ss and hold at ff in every row, except the hold of
``u_cir.u_mem0`` on 1.2 with the new views, which is worst at ss
(-0.130 ns; -0.039 ns at ff, -0.058 ns at tt). 32 pins miss: the 32
``din0`` bits of ``u_cir.u_mem0``, driven from their registers 16 um below
the macro. "Read room" is the read delay that the worst read path at ss
could still take above the views' figure (slack over the 1.05 late
derate). With the sibling's 100 C figures taken as true (the views' read
delay at ss x6.6), the reads fail: 8 SRAMs in hprf, 2 in bprf, none in
scan_shift, worst -6.27 ns at ``u_cir.u_mem1`` (a risk figure only).

The read data leave the macros on the falling clock edge and are taken on
the next rising one, so the read hold above is half a period. The
simulation shows that the data do not stay after that rising edge: the
sense amplifiers return to precharge after the clock buffer. The views
cannot model that without a characterized release time. With the clock
buffer alone (0.185 ns at ff) as the release, ``u_viterbi.u_surv_b1``'s
read-data registers have 0.000 ns of hold; the read phase's wordline
enable falls 0.455 ns after the edge at ff (0.737 ns at tt, from a second
run of the front-end deck), which would leave about 0.27 ns. This is listed as open
(``sram_read_release``), with the read delay known only from below
(``sram_read_delay``).

The fix
-------

``eco/metal3/metal_eco.txt`` (rows written by ``eco/metal3/hold_table.py``)
drives each ``din0`` bit of ``u_cir.u_mem0`` through a buffer of spare
cells in one of the eight islands under the macro (51, 52, 57 to 62):
per island a NOR2 then an inverter for two bits, a NAND2 pair (one input
tied high) and the mux2 (select low). The first version ended the NOR2
pair on the long wire back to the macro, and sign-off's slew check
failed two pins at ss (1.70 and 1.59 ns against 1.5); with the NOR2s as
the first stage the worst ``din0`` slew is 1.04 ns. Bit 0 of the ID mux
takes island 7's tie-high again (ID 0x53540103). 56 spares, 33 pins
moved, no cell added, removed, resized or moved; 279 nets rerouted.

The table applied to 1.2's netlist is EQUIVALENT to 1.3's RTL (``make
ECO=metal3 equivalence-metal``, 19 s); the fail test (``din0[3]`` taken
from bit 7's buffer) gives no answer with points that differ, as expected.
The equivalence now keeps the spare flops that revision 2 uses and names
them after their RTL registers.

The build
---------

A clean clone of commit 22463ab, with an empty build folder, ran ``make
signoff CPUS=0-13 THREADS=14``. It rebuilt every layout from the
committed sources, each against its recorded checksum::

    base: routed DEF of release 1.1, checksum as recorded
    eco: patched sources of metal1 as recorded (55 files)
    eco: routed DEF of metal1, checksum as recorded
    eco: patched sources of metal2 as recorded (55 files)
    eco: routed DEF of metal2, checksum as recorded
    eco: patched sources of metal3 as recorded (63 files)
    eco: routed DEF of metal3, checksum as recorded

So releases 1.1, 1.1.1 and 1.2 were rebuilt bit for bit
(``flow/base-1.1.sha256``, ``eco/metal1/final.sha256``,
``eco/metal2/final.sha256``), and 1.3's routed DEF matches
``eco/metal3/final.sha256``. The routed DEFs' sha256::

    1.1    65688cfd855f1b9e1bba29c0ca8c1b68813f687075954328dbc301f7d3d6c9ac
    1.1.1  3997d6795bdffc1d6929cc2e0402da23bf0486ba2791787aefd383b04d039032
    1.2    3617f7560553f1ff27602d90844105a553de4aa288b2239c115915c58828f88f
    1.3    8d64c09c880fdbdebfca7eccbbec7dc066d6044b6f6cddcd33fd95ccc8898a6e

The project's own
checks on 1.3's routed netlist, from the same run::

    LATENCY PASS: max latency HPRF 11 (limit 12), BPRF 13 (limit 13) core cycles
    XRESET PASS (build/eco/metal3/final.v): no control output unknown after release
    RATE_SWITCH PASS (build/eco/metal3/final.v): 8 switches each way, 16 packets; shortest core clock phase 6.009 ns
    SCAN PASS (build/eco/metal3/final.v): 8 chains shift, lengths 549, 549, 951, 951, 951, 951, 948, 218
    TESTMODE_DELAY PASS (build/eco/metal3/final.v, steps of 50 ps, 13 s)
    clock_report: pass (skew 0.480 ns hprf, 0.541 ns bprf; latest sink 3.077, 3.142 ns)
    presetn_window: PASS at ss, tt and ff (E0/E2 boundaries -5.906 to -0.938 ns;
        accept cone, 64 registers, -11.006 to -0.714 ns)
    mask_diff: 52 layers compared, 8 differ: 67/44 68/20 68/44 69/20 69/44 70/20 70/44 71/20
    mask_diff: PASS, only metal and via layers differ
    eqcheck metal: exit 0 (each revision's table against its RTL)
    fails as expected: sram_slack_start (build/eco/metal2 with the views of metal3, 6 of 6 runs)
    fails as expected: sram_typical_at_ss (typical SRAM view read at ss)
    fails as expected: din0[3] of the CIR memory taken from bit 7's buffer

Sign-off in the clean clone, one configuration after another (lock not
applicable outside the project's folder)::

    SIGNOFF PASS stikine_demod: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS stikine_demod_metal1: 31 passed; not applicable: lock, rebuilt, levels
    SIGNOFF PASS stikine_demod_metal2: 31 passed; not applicable: lock, rebuilt, levels
    SIGNOFF PASS stikine_demod_metal3: 31 passed; not applicable: lock, rebuilt, levels
    stikine_demod_bprf_power: power_mw=77.81 (BPRF workload, --only power)

``make signoff`` ended without an error after 103 minutes. The excerpt of
1.3's report is in ``runs/release-1.3/clone-excerpt.txt``. The fix for CI
that came after 22463ab (f965845) touches a CI target only, which ``make
signoff`` does not run.

The hand-off of 1.3 (``build/eco/metal3/handoff``) holds the block's
views at ss, tt and ff written from the new SRAM views and the nine SRAM
views themselves; the hand-off check passes at ss and ff in every mode and
at tt in hprf (hold checked at ff only, as the integration notes say:
worst hold +0.008 ns there).

The release run
---------------

From the project's folder at commit f78f87b, with the locked ``*`` row
taken out of ``tb/pending`` (committed after as e3736c2), on the clean
clone's build. The commits after 22463ab change a CI target, documents
and ``tb/pending`` only::

    signoff run signoff/stikine_demod_metal3.toml --release -j 6 \
        -D build=<clone>/build/eco/metal3 -D start=<clone>/build/eco/metal2 \
        -D constraints=<clone>/build/eco/metal3/src/constraints \
        -D views=<clone>/build/eco/metal3/macros --out build/signoff/release13

    PASS  lock         2 of 2 items passed
    PASS  frozen       9 of 9 items passed
    PASS  slack        72 of 72 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       5 of 5 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS stikine_demod_metal3: 32 passed; not applicable: rebuilt, levels

The lock passed with 179 locked files unchanged and no pending row outside
the locked list. Excerpt:
``runs/release-1.3/release-excerpt.txt``.

=================================== ============ ============
figure                              1.2          1.3
=================================== ============ ============
SRAM views at ss / ff               typical,     derived,
                                    10% derate   5% derate
setup slack, ss (hprf, bprf)        +0.215       +0.215
setup slack, ss (scan_shift)        +2.860       +2.860
hold slack, ff                      +0.101       +0.010
hold slack, tt / ss                 +0.190 /     +0.031 /
                                    +0.386       +0.186
clock skew, hprf / bprf             0.480/0.541  0.480/0.541
clock-pin slew                      126 ps       126 ps
power, HPRF / BPRF workload         111.59/77.57 111.85/77.81
                                    mW           mW
cell area                           451,064 um2  451,064 um2
cells added, removed, resized,      0            0
moved
nets rerouted                       88           279
masks to make again                 8            8 (the same
                                                 layers)
=================================== ============ ============

The hold figures of 1.3 are those of the SRAM pins under the characterized
hold time; with 1.2's views they would be as in 1.2.

CI
--

``.ci/run`` in a fresh clone of commit f965845 with an empty ``HOME``,
beside the sign-off runs on three shared cores at low priority: 18 steps
passed, 0 failed, in 52 minutes. The first run, on 22463ab, failed one
step (the ``presetn`` sweep's fail test could no longer take out revision
2's RTL patch); f965845 fixes it. On commit e3736c2, alone on the
machine, ``.ci/run`` passed 18 steps, 0 failed, in 23 minutes 7 seconds,
about 2 minutes more than release 1.2's CI, for the bench's new tests in
the seed sweep.

Review
------

A reviewer with no part in the work read the final capture change of 1.2
and the first version of this release's derivation and constraints
(design review, V-1 to V-10). No logic error was found in the capture
change. V-1 and V-2 (model-based views, unmodelled hold) led to the
simulation and the fix; V-3 to V-7 to the bounded factors, the stricter
views and checks; V-8 to the interface specification freeing the picker
run and ``fe_gain`` for a ``presetn`` fall between E0 and E1, with the
window check now over all 64 registers that CFG_VALID feeds (at ss their
boundaries reach 11.0 ns before E1); V-9 to the earliest arrivals and the
tt corner in that check; V-10 to F-8's wording. The fixed version was not
read again.

Bench
-----

``eco/metal3/bench.patch`` adds cfg_start (the configuration-arrival
sweep, design review F-3: one ``fe_start`` per trial across a PAYLOAD_LEN
write, a PAYLOAD_LEN and CTRL.ENABLE pair and an ``rf_rst_n`` release,
each trial exactly accepted with the new configuration or refused with
START_REJECTED alone, and the same starts with ``presetn`` 3 ns after the
sampling edge, RESET_ABORT exactly where the replay accepted), reset_bprf
(catches the mutant draw's survivor 104, which the 1.2 record missed), and
ID 0x53540103. With the configuration-valid history taken from CFG_VALID's
output (the F-3 fault) every cfg_start run fails at the trial sampled
where CFG_VALID rises (42 of 42). Seeds 1 to 20 pass on both cfg_start
lines; reset_bprf catches the mutant in 60 of 60 seeds. The draw on 1.3's
sources catches 28 of 30 and 19 of 20.

Not run, open
-------------

- The full read of an SRAM was not simulated (over an hour at tt; no
  operating point at ss and ff), and the 1 KB macros were not simulated
  at all: their hold is the 2 KB macro's.
- The read data's release after the rising edge is not checked by any
  timer (0.000 ns at ``u_viterbi.u_surv_b1`` with the clock buffer alone).
- The least hold slack into an SRAM pin is 0.008 ns at ff
  (``u_viterbi.u_surv_a0``, ``din0[13]``), against a hold figure with 20%
  added to a simulation without wiring.
- mutant_assertions stays a 'tool:' row: retried under signoff 1.6d, the
  draw still reads the RTL without assertions.

Release 1.0.1
=============

The release was built from a clean clone of commit 1015098 into an empty
build folder, with ``make signoff`` at the default ``CPUS=8-11`` and
``THREADS=4``. The routed DEF is byte-identical to that of the layout
recorded by ``signoff run --record`` before it (commit 85077bf's flow,
built in the project's folder), so the flow repeated exactly.

A first build of this release, from commit 212eff5, signed off but missed
the requirements' 0.6 ns clock skew in the project's clock report (0.736 ns
in HPRF, 0.705 ns in BPRF; figures of that build are in the table's last
column). The clock tree's drivers now stand halfway out to their loads
and the ECO stage trims the tree on the routed wires
(``2026-12-23-clock-trim.rst``); the RTL and netlist are unchanged
(41,234 cells).

What ``make signoff`` printed (project checks on the routed netlist):

::

    ECO stage      clock trim: skew 0.530 / 0.535 ns after the route; setup +0.050 ns,
                   hold +0.100 ns, 0 electrical misses (flow timing)
    LATENCY PASS   max latency HPRF 11 (limit 12), BPRF 13 (limit 13) core cycles
    XRESET PASS    (rtl) and (final.v): no control output unknown after release
    RATE_SWITCH PASS  8 switches each way, 16 packets; shortest core clock phase 6.009 ns
    SCAN PASS      8 chains shift, lengths 549, 549, 951, 951, 951, 951, 948, 218
    TESTMODE_DELAY PASS (final.v, steps of 50 ps); the bad input fails as expected
    clock_report   pass: skew 0.530 ns (hprf), 0.535 ns (bprf)
                   core insertion 3.078 (hprf), 3.083 (bprf), 3.280 ns (scan_shift)
    handoff_check  PASS for every SDC at ss, ff and tt

Then ``signoff run`` and the BPRF power run, inside ``make signoff``
(4,553 s in all, beside a CI run in another clone; exit status 0):

::

    SIGNOFF PASS stikine_demod: 30 passed; not applicable: lock, frozen,
                 rebuilt, levels
    PASS  record   19 of 19 items passed (figures within 2% of runs/signoff.csv)
    mutants        28 of 30 and 18 of 20 caught; survivors 7, 13 (all),
                   103, 107 (control); 98 proved equivalent
    BPRF power     power_mw=88.952 (SIGNOFF PARTIAL, --only power)

The clone stood outside the project's folder, so ``lock`` had nothing to
compare there. ``signoff run --release`` was then run from the project's
folder on the clone's build (``-D build=``), where ``lock`` does compare:

::

    SIGNOFF PASS stikine_demod: 31 passed; not applicable: frozen, rebuilt,
                 levels
    (1,431 s at -j 8; signoff/pending holds only the project's own
    mutant_assertions row, a limit of the sign-off command)

================================== ========================= ==================
figure                             release 1.0.1             first build
                                                             (212eff5)
================================== ========================= ==================
setup slack at ss, hprf / bprf     +0.156 ns                 +0.167 ns
setup slack at ss, scan_shift      +1.860 ns                 +1.819 ns
setup slack at tt / ff, hprf       +1.867 / +2.537 ns        +1.873 / +2.544 ns
hold slack at ff / ss / tt         +0.094 / +0.330 / +0.194  +0.094 / +0.333 /
                                                             +0.202
core insertion at ss               3.078 (hprf), 3.083       3.168, 3.136,
                                   (bprf), 3.280 ns          3.125 ns
capture, APB insertion at ss       2.921, 2.585 ns           2.857, 2.620 ns
skew, clk_hi and clk_lo registers  0.530 (hprf), 0.535 ns    0.736, 0.705 ns:
                                   (bprf)                    missed
clock-pin slew at tt               118.1 ps                  131.9 ps
port skew                          0.265 ns                  0.405 ns
power, HPRF / BPRF workload        127.3 / 89.0 mW           128.4 / 89.7 mW
IR drop                            0.042% (0.76 mV)          0.105%
die                                1,726.52 x 1,572.16 um,   same
                                   2,714,366 um2
cell area                          491,594 um2 routed        491,797 um2
cells at synthesis                 41,234                    41,234
wire length                        2.39 m                    2.44 m
router DRC, KLayout DRC, LVS       0, 0, pass                0, 0, pass
mutants, coverage                  93.3% / 90%, 100% / 99.3% same
faults planted                     2 of 2 caught             2 of 2
bench rates                        27.223 / 6.810 Mb/s       same
================================== ========================= ==================

Power is from the steady state of each workload (SRAM share 62.2 mW, an
estimate from typical-only views).

Test-mode timing: every sweep point of entry and exit passes at ss and ff
in HPRF and BPRF; worst enable margin 0.868 ns at ss and 0.273 ns at ff
(0.916 and 0.286 ns on the first build, whose summary is
``runs/testmode/scan-mux-fix.txt``). On the
layout of release 1.0 the same check failed on entry with 0.222 ns (ss)
and 0.096 ns (ff) runts (``runs/testmode/release-1.0.txt``,
``runs/2026-12-23-testmode.rst``).

Mutants, the draw of sign-off (30 over all modules, 20 in control logic):

==================== ============== ==============
                     release 1.0    release 1.0.1
==================== ============== ==============
all modules          26 of 30       28 of 30
control logic        18 of 20       18 of 20
                     (1 equivalent) (1 equivalent)
==================== ============== ==============

The six survivors of release 1.0, and what each became (verification
notes, Mutants):

- ``pl_valid`` gap after each byte: caught (stream rule inside a block).
- APB reset synchronizer bypassed: caught (``apb_pready`` at the first
  edge after ``presetn`` rises, run ``test=reset_apb``).
- configuration request toggling with nothing to send: survives the draw,
  which reads the RTL without assertions; the register bank's assertion
  catches it as the planted fault ``tests/faults/cfg_req_toggle.patch``
  (sign-off ``faults``: 2 of 2 caught).
- finger chip-stage gate enabled in BPRF: argued equivalent (the chip
  register is read only in HPRF, where it is loaded the cycle before each
  read); the pulse unit's assertion sees it, planted as
  ``tests/faults/chip_gate_bprf.patch``. That the draw
  cannot count an assertion as a kill is a limit of the sign-off command;
  ``signoff/pending`` lists it as ``mutant_assertions``, with the faults
  check standing in.
- equalizer ``soft_last`` without reset: argued equivalent (never read
  while stale); the end-of-packet sweep enters its cycles.
- metric restart at a trellis step: argued equivalent, with the Viterbi
  unit's assertion ``a_start_alone`` holding in every bench run.

The three windows:

- ERRORS race: a clearing write ending at the second, third and fourth
  pclk edge after ``rf_rst_n`` falls gives RESET_ABORT set, set, clear, at
  three phases (``test=errors``): the flag stays set when the write meets
  its event, as the interface specification states.
- A packet that ended just before a reset: the bench sweeps ``rf_rst_n``
  from three cycles before to four after the last byte is offered
  (2 required, 3 free, 3 forbidden trials; all as specified) and
  ``presetn`` from calibrated anchors (2 required, 9 free, 3 forbidden).
  PACKETS counts a packet that was complete in the FIFO even when
  ``rf_rst_n`` then cuts its stream; the interface specification now says
  so.
- Test-mode entry and exit near ``clk_hi`` and ``clk_lo`` edges with
  delays: the new check above. It found the entry runt, which the scan mux
  change fixed (review row M-9).

The assertions added for the survivors do not change the netlist: at
commit 6f799c4 the synthesized netlist was byte-identical to that of
release 1.0 (41,639 cells). The scan mux change then gave 41,234 cells.

CI: ``.ci/run`` in a fresh clone of commit 1015098 with an empty ``HOME``
folder ended with "ci: 12 passed, 0 failed" in 1,329 s, run beside the
release build on other cores.

Clock skew of release 1.0.1: cause and fix
==========================================

The layout built after the scan mux fix (commit 212eff5, release 1.0.1)
measured 0.736 ns (hprf) and 0.705 ns (bprf) of skew across the ``clk_hi``
and ``clk_lo`` registers in the project's clock report, against 0.6 ns.
All figures below are mid arrivals (mean of early and late) at ss on
extracted wires, as the clock report takes them, unless marked otherwise.
Every run here started from the same detailed placement (the netlist of
212eff5 is unchanged) and ran on four threads.

Cause
-----

The arrivals of every register under the core and capture roots were
listed with the branch that feeds each one, on the routed layout and on
the tree step's database (estimated wires):

- Latest: the 116 registers of ``core_driver_16``, 2.98 to 3.02 ns, far
  east (x about 1,620 um). The driver stood beside the root (x 637 um)
  with six leaves and 0.28 pF, left whole because groups under eight loads
  were never split. Its stage took 0.579 ns, the wire to its leaves
  0.176 ns and the leaves, on its slow edge, 0.555 ns.
- Earliest: the CIR SRAMs' leaves (``capture_driver_0``, 2.28 ns) and two
  aligner clock-gate branches (2.28 to 2.39 ns); the front tap, which the
  gain word's output budget holds early, at 2.34 to 2.37 ns.
- The route moved each branch by 0.0 to 0.31 ns against the tree step's
  estimate (mean 0.22 ns, standard deviation 0.05 ns); on the estimate
  the skew read 0.93 ns. The tree step cannot balance to a few tens of
  picoseconds on those wires.

Trials
------

Three trees were routed side by side (flow to GDS, then the clock report):

=========================================== =============== ============== =====================
tree                                        skew hprf/bprf  setup ss, flow latest / earliest
=========================================== =============== ============== =====================
release 1.0.1 (drivers at the root, split   0.736 / 0.705   +0.080         3.017 / 2.281
from 8 loads)
drivers halfway out                         0.513 / 0.545   -0.010         gain word misses
drivers halfway out, split from 6 loads     0.645 / 0.650   +0.170         2.931 / 2.286 (front)
drivers 80% of the way out                  0.573 / 0.619   -0.030         gain word misses
=========================================== =============== ============== =====================

With the drivers halfway out and groups split from six loads, the far
east plain branches are no longer the latest: gated branches in the west
are (2.93 ns), 0.09 ns earlier than the old tail. The two
trees whose skew came nearest the limit missed setup at the gain word:
the front tap's target follows the earliest register at the tree step,
and moved later with them. The third tree keeps 0.17 ns at the gain word
and leaves its front tap 0.65 ns ahead of the latest register.

Clock trim in the ECO stage
---------------------------

``flow/clock_trim.tcl``, run by the ECO stage on the extracted wires of
the route, pads or resizes the pads at the input of every branch that
arrives more than 0.52 ns ahead of the latest register, while the gain
word keeps a set setup slack (``flow/trim_settings.tcl``). On the third
tree's route:

=================== ================================ ============== ===============
gain-word guard     trim                             skew, rerouted setup ss, flow
=================== ================================ ============== ===============
0.05 ns             front tap pads resized (3)       0.530 / 0.535  +0.020
0.08 ns             front tap pads resized (2)       0.530 / 0.535  +0.050
=================== ================================ ============== ===============

The earliest register is then an aligner gate branch at 2.401 ns in both,
so the tighter guard costs no skew; it was taken. The flow of commit
85077bf builds this layout (its routed DEF is byte-identical to the
trial's before the ECO stage, and after it to the guard-0.08 trial's).

Layout of commit 85077bf
------------------------

Project clock report (``make clock-report``), insertion as min mid / mean
mid / max late:

=========== ======== ========================== =========
mode        root     insertion, ns              skew, ns
=========== ======== ========================== =========
hprf        core     2.475 / 2.705 / 3.078      0.530
hprf        capture  2.401 / 2.631 / 2.921
bprf        core     2.480 / 2.710 / 3.083      0.535
scan_shift  core     2.667 / 2.897 / 3.280      n/a
scan_shift  capture  2.695 / 2.926 / 3.231
any         APB      2.436 / 2.447 / 2.585
=========== ======== ========================== =========

The latency of every stage of the earliest and latest register of each
root is in ``clock-stages/clock-trim.txt``. The project's checks on the
routed netlist pass (latency 11/13, four-state reset, eight rate switches
each way with a shortest phase of 6.009 ns, every chain shifts, test-mode
timing at ss and ff with a worst enable margin of 0.868 ns at ss and
0.273 ns at ff), and the hand-off check passes for every SDC at ss, ff
and tt.

Sign-off of this layout, ``signoff run --record -j 8`` in the project's
folder (its figures are ``signoff.csv``), and the BPRF power run:

::

    PASS  electrical   28 of 28 items passed
    PASS  slack        72 of 72 items passed
    PASS  clocks       21 of 21 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       2 of 2 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS stikine_demod: 30 passed; not applicable: frozen, rebuilt, levels, record
    BPRF power     power_mw=88.952 (--only power)

================================== =========================================
figure                             layout of commit 85077bf
================================== =========================================
setup slack at ss, hprf / bprf     +0.156 ns (gain word)
setup slack at ss, scan_shift      +1.860 ns
setup slack at tt / ff, hprf       +1.867 / +2.537 ns
hold slack at ff / ss / tt         +0.094 / +0.330 / +0.194 ns
clock-pin slew at tt               118.1 ps
port skew                          0.265 ns
power, HPRF / BPRF workload        127.3 / 89.0 mW (62.2 mW SRAMs, estimate)
IR drop                            0.042% (0.76 mV)
cell area                          491,594 um2
wire length                        2.39 m
router DRC, KLayout DRC, LVS       0, 0, pass
mutants, coverage                  93.3% / 90%, 100% / 99.3%
================================== =========================================

The release record (``2026-12-23-release-1.0.1.rst``) gives the run of
this layout from a clean clone.

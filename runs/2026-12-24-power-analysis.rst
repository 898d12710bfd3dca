Power analysis of release 1.0.1
===============================

Sign-off puts release 1.0.1 (layout of commit 85077bf) at 127.3 mW on the
HPRF workload and 89.0 mW on the BPRF run. We took the power apart to see
where a recovery can save. Here is the answer in short. The eight SRAMs
draw 62.2 mW, and 48 mW of that is the fixed share per macro. The
register clock pins draw 18.9 mW inside the registers. Repair buffers
draw 11.9 mW. The ACS path metrics (896 registers, idle at 62.5 % of the
clock edges) are the largest register bank that no clock gate covers.

Sources
-------

Every power figure comes from the sign-off power check of the 1.0.1
layout, which gives power per instance at tt_025C_1v80 with the activity
of an RTL run. The bank and SRAM figures come from our own two-state
simulation of the same RTL, dumped over the run's power window.

=====================  ========================================================================================
Figure                 Source
=====================  ========================================================================================
power per instance     sign-off record, ``power/instances.tsv``, run ``+test=workload +seed=11 +end_bprf=1of4``
register groups        ``power/clocks.log`` of the same check
activity (HPRF)        ``activity/activity.tcl`` of the same check, 53,548 to 86,387 ns
BPRF                   the same files of the BPRF power run, ``+test=bprf +seed=12``, 194,504 to 325,782 ns
connectivity           routed DEF of the record, identical to ``build/base/final.def`` of the rebuild
stage of a buffer      ``build/base/4_gplace.def`` and the stage logs ``4_gplace.log`` to ``11_eco.log``
pin energy, pin load   tt_025C_1v80 Liberty of the cell library
banks and SRAM ports   ``tools/bank_vcd.sh`` on the sources of 85077bf, banks and clocks from ``build/base/synth.v``
=====================  ========================================================================================

The tables were printed by ``scripts/power_breakdown.py`` (power) and
``scripts/bank_activity.py`` (banks and SRAM ports). Our simulation
prints the window as 53,571.3 to 86,410.3 ns (HPRF) and 193,849.0 to
325,126.7 ns (BPRF). These are the same 32,839 ns and 131,278 ns spans as
in sign-off, shifted by the start-up of the run.

Power report
------------

From the record's power check::

    annotated  pass  100 % (at least 95), of 197802 pins
    total      pass  127.3 mW on the run test=workload,seed=11,end_bprf=1of4,
                     mode hprf, corner tt_025C_1v80
    note: activity comes from a run without cell delays, so glitch power is left out
    note: activity is counted from 53548 to 86387 ns of the run's 326156

By category
-----------

The category sums of the instance table match the check's figures exactly.
Leakage is almost all in the SRAMs and is counted in macro power.

=====================  ========  =========  =======  =======  ======
Category (mW)          internal  switching  leakage  HPRF     BPRF
=====================  ========  =========  =======  =======  ======
clock network          6.836     8.725      0.000    15.562   9.169
sequential             21.770    2.918      0.000    24.688   13.059
combinational          7.340     17.542     0.000    24.881   9.279
macro, Liberty         14.102    0.014      0.093    14.209   9.445
macro, fixed 6 mW x 8                                48.000   48.000
total                  50.048    29.199     0.093    127.340  88.952
=====================  ========  =========  =======  =======  ======

The 18.9 mW (HPRF) and 10.8 mW (BPRF) that registers draw at their clock
pins are inferred. We took the Liberty CLK energy of each flop at 0.12 ns
slew and multiplied it by the annotated toggle rate of its clock pin. This
is 87 % of the internal power of the registers. Most register power is
therefore spent on clock edges, whether or not the data moves.

By unit
-------

Synthesized cells without a hierarchical name (33,927 cells, 12.6 mW)
were given the unit of the nearest named cell that they feed, found by a
walk back from every named cell over the nets of the routed DEF, or
failing that the unit of the cell that feeds them. This attribution is
inferred and can place shared logic in the wrong unit. Cells that the
layout tool added are counted apart. SRAMs include their fixed 6 mW.

===========================  ======  =======  ======  =======
Unit                         cells   HPRF mW  % HPRF  BPRF mW
===========================  ======  =======  ======  =======
capture and AGC              1,629   1.451    1.1     1.757
chip window                  4,218   10.874   8.5     4.985
pulse units                  11,986  7.515    5.9     3.349
picker                       1,706   0.864    0.7     0.864
CIR, with 2 SRAMs            273     17.329   13.6    17.328
combiner                     1,259   1.371    1.1     0.620
equalizer                    1,458   1.202    0.9     0.342
ACS                          12,684  8.163    6.4     1.905
traceback                    520     0.353    0.3     0.154
Viterbi other, with 4 SRAMs  2,038   32.835   25.8    28.292
soft buffer, with 2 SRAMs    407     15.676   12.3    13.816
payload                      718     0.639    0.5     0.345
registers                    552     0.395    0.3     0.395
sequencer                    655     0.644    0.5     0.313
clocks and rake, other       107     0.175    0.1     0.114
clock network (added)        796     15.562   12.2    9.169
repair buffers (added)       11,581  11.933   9.4     5.074
remapped logic (added)       674     0.360    0.3     0.131
===========================  ======  =======  ======  =======

Clock network
-------------

Every level's switching is that of the nets it drives, pins and wire.
The last column is the part of that switching at the register clock
pins, from the Liberty pin capacitance and the annotated toggle rate
(inferred).

======================  =====  ========  =========  ======  =========  ===============
Level (HPRF, mW)        cells  internal  switching  total   reg. pins  at those pins
======================  =====  ========  =========  ======  =========  ===============
port and trunk buffers  9      0.077     0.134      0.211   16         0.005
muxes                   6      0.023     0.051      0.074   5          0.002
roots, root buffers     17     0.172     0.525      0.697   0          0.000
drivers                 91     1.369     3.096      4.465   0          0.000
trim pads               12     0.029     0.025      0.054   0          0.000
leaves                  187    2.323     2.701      5.024   3,137      1.579
clock gates             125    0.784     0.669      1.453   854        0.374
clock gate copies       349    2.059     1.525      3.584   2,145      0.841
all levels              796    6.836     8.725      15.562  6,157      2.801
register clock pins                                         5,696      18.896 internal
======================  =====  ========  =========  ======  =========  ===============

In BPRF the network draws 9.169 mW (drivers 2.614, leaves 3.119, gate
copies 2.038, gates 0.648) and the register clock pins 10.8 mW inside.

Most clock gates stand open through the HPRF window. The chip-window
gates (54 gates and 221 copies) have their enable high at every edge, so
their 1,728 registers are clocked at the full rate. They shift every cycle
(0 % idle), so gating them saves nothing in HPRF.

Repair buffers
--------------

The layout tool does not record why it added a buffer, so the cause is
inferred from the name, from the stage that added the buffer and from the
net it drives:

- ``hold*`` are hold buffers, and ``input*``, ``output*`` and
  ``scan_out_buffer*`` are port buffers.
- ``load_slew*`` and ``max_cap*`` come from the design repair after
  detailed placement. That repair names slew and capacitance violations in
  ``6_dplace.log``, and its 825 buffers match these two names.
- ``antbuf*`` and ``antload*`` come from the router's antenna repair.
- A ``rebuffer*`` that is missing from ``4_gplace.def`` was added by the
  setup repair of the clock-tree stage (1,312 buffers in ``7_cts.log``).
- The other ``rebuffer*`` come from the repair in timing-driven global
  placement, which ``4_gplace.log`` puts at +15 % of the cell area, for
  "slew, load and fanout". We call a buffer fanout or load when it is in
  a buffer tree whose source reaches more than 32 sinks. We call it long
  wire when it drives exactly one load in a chain of one-load buffers.
  The rest cannot be split further and is slew or capacitance.

===================  =======  =======  =======
Cause                buffers  HPRF mW  BPRF mW
===================  =======  =======  =======
slew or capacitance  7,248    7.030    2.909
fanout or load       1,324    1.870    0.307
setup                1,127    1.176    0.557
slew                 722      0.731    0.438
long wire            613      0.850    0.633
hold                 213      0.122    0.094
port buffer          193      0.100    0.086
antenna              117      0.053    0.049
capacitance          24       0.001    0.000
===================  =======  =======  =======

The largest buffer trees sit on static nets, so in this window they cost
area but no power:

==================================  =======  =====  =============  ==============  =======
Net (source)                        buffers  sinks  most sinks at  toggles per µs  HPRF mW
==================================  =======  =====  =============  ==============  =======
``_19488_`` (and2)                  285      3,138  A1 962         0.00            0.000
``_07636_`` (or2)                   140      1,630  A2 630         62.40           0.969
``u_sequencer.mode_lo``             119      888    B2 238         0.00            0.000
``u_capture.u_aligner.chip_first``  92       812    B1 288         0.00            0.000
``_05082_`` (reset mux)             45       516    RESET_B 516    0.00            0.000
``_03036_`` (o21a)                  36       463    A1 249         0.24            0.001
==================================  =======  =====  =============  ==============  =======

``_07636_`` toggles at 62 per µs, and its 140 buffers draw 0.97 mW.

Each chip window feeds the fingers of its own pulse unit. The buffers
below a window's 576 registers are counted by following every repair
buffer from the window register outputs:

=============================  =======  =====  ============  ==============================
Window                         buffers  mW     per register  sinks below
=============================  =======  =====  ============  ==============================
``u_rake.g_unit[0].u_window``  453      0.901  0.79          pulse unit 2,543, window 1,418
``u_rake.g_unit[1].u_window``  614      1.614  1.07          pulse unit 2,667, window 1,414
``u_rake.g_unit[2].u_window``  538      1.357  0.93          pulse unit 2,361, window 1,412
=============================  =======  =====  ============  ==============================

SRAMs
-----

The SRAM clocks toggle at every core edge, whether or not the port is
selected. The share of deselected edges is the csb0 duty from the
activity. The HPRF simulation gives the same shares edge by edge. It also
shows whether addr0 moved between two deselected edges. Port 1 is never
clocked or selected.

==============================  =======  ==================  ==============  ===============================  =======================
SRAM                            HPRF mW  deselected edges %  writes edges %  address moves when deselected %  BPRF deselected edges %
==============================  =======  ==================  ==============  ===============================  =======================
``u_cir.u_mem0.u_sram``         8.315    100.0               0.0             99.8                             100.0
``u_cir.u_mem1.u_sram``         8.315    100.0               0.0             99.8                             100.0
``u_softbuf.u_bank0.u_sram``    7.573    25.0                37.5            50.1                             62.5
``u_softbuf.u_bank1.u_sram``    7.573    25.0                37.5            50.1                             62.5
``u_viterbi.u_surv_a0.u_sram``  7.608    57.9                18.7            32.2                             78.9
``u_viterbi.u_surv_a1.u_sram``  7.608    57.9                18.7            32.2                             78.9
``u_viterbi.u_surv_b0.u_sram``  7.608    57.9                18.8            32.3                             78.9
``u_viterbi.u_surv_b1.u_sram``  7.608    57.9                18.8            32.3                             78.9
==============================  =======  ==================  ==============  ===============================  =======================

The CIR SRAMs see no access in the window, and yet their addresses move
at almost every edge. Each SRAM's Liberty power (1.6 to 2.3 mW) is clock
power at clk0 and does not depend on csb0. The fixed 6 mW is a constant
of the power check, so no change in the design can reduce it.

Register banks
--------------

A bank is one register vector or array of the RTL, as named in the
synthesized netlist. It is idle at a clock edge of its root clock when no
bit changes at that edge. The root clock is ``core_clk`` or ``cap_clk``
(clk_hi, 2,732 edges in the HPRF window) or ``apb_clk`` (pclk, 1,262
edges). Gating is read from the netlist (a ``stikine_clock_gate`` on the
clock path).

=============================  =====  ======  ============  =======  ===========
Candidate (HPRF)               width  idle %  width x idle  clock    BPRF idle %
=============================  =====  ======  ============  =======  ===========
``u_viterbi.u_acs.metric``     896    62.5    560.2         core     81.2
``u_viterbi.u_reorder.bits``   256    57.9    148.2         core     79.0
``u_payload.u_fifo.entry``     144    95.3    137.2         core     97.7
``u_regs.cfg_shadow``          70     100.0   70.0          APB      100.0
``u_viterbi.u_acs.decisions``  64     62.5    40.0          core     86.1
``u_cir.u_mem0.rdata``         32     100.0   32.0          capture  100.0
``u_cir.u_mem1.rdata``         32     100.0   32.0          capture  100.0
``u_picker.a_low_a_q``         26     100.0   26.0          capture  100.0
``u_picker.a_low_b_q``         26     100.0   26.0          capture  100.0
``u_viterbi.delta_table``      40     62.6    25.0          core     81.8
``u_viterbi.bm_table``         40     62.6    25.0          core     81.2
=============================  =====  ======  ============  =======  ===========

None of these banks is behind a clock gate. In BPRF the equalizer taps
(``u_dfe.tap``, 72 registers) are idle at every edge and join the list.

===============  =========  ===========  =======  ===========
Unit             registers  idle % HPRF  ungated  BPRF idle %
===============  =========  ===========  =======  ===========
capture and AGC  510        58.9         205      50.5
chip window      1,728      0.0          0        0.0
pulse units      873        32.6         111      51.2
picker           451        100.0        247      100.0
CIR              141        48.2         141      48.2
combiner         76         34.4         76       37.8
equalizer        131        27.6         131      91.6
ACS              960        62.5         960      81.6
traceback        71         78.4         71       89.7
Viterbi, other   538        65.0         538      83.3
soft buffer      108        56.6         108      78.2
payload          202        95.2         202      97.9
registers        223        100.0        223      100.0
sequencer        100        37.4         100      45.7
===============  =========  ===========  =======  ===========

Idle shares are weighted by width. Of the 33 registers in the clock unit,
11 were not measured. These are synchronizers on ``clk_scan`` and on the
rate-mux output, which is not one of the root clocks.

What was not measured
---------------------

- The clock-pin energy of the registers, the register-pin share of the
  clock-net switching, the unit of unnamed cells and the cause of a
  repair buffer are all inferred as described above. None of them is a
  figure of the power check.
- Glitch power is left out, because the activity comes from a run
  without cell delays.
- Bank idle shares come from the RTL, not from the netlist. They hold for
  the netlist only because synthesis keeps every register by name.
- We ran no power analysis of our own. Every power figure is read from
  the sign-off instance tables of the 1.0.1 layout.

Commands
--------

::

    tools/bank_vcd.sh build/bank/hprf 85077bf +test=workload +seed=11 +end_bprf=1of4
    python3 scripts/bank_activity.py build/bank/hprf/window.vcd --netlist build/base/synth.v \
        --window 53571.3 86410.3
    python3 scripts/power_breakdown.py RECORD/power/instances.tsv --activity RECORD/activity/activity.tcl \
        --def RECORD/layout/final.def --placed build/base/4_gplace.def \
        --liberty $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
        RECORD/power/macro0.lib RECORD/power/macro1.lib RECORD/power/macro2.lib

``RECORD`` is the sign-off record folder of the run (or its BPRF power
run). The BPRF runs take ``+test=bprf +seed=12`` and their own window.

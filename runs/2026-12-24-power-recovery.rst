Power and area recovery after release 1.0.1
===========================================

Release 1.0.1 drew 127.34 mW on the HPRF workload and placed 491,594 um2
of standard cells. The power analysis of that release (run record of the
same date) found three causes worth a change. The SRAMs' clock pins draw
the same energy on every edge, selected or not. The slew and capacitance
repair of placement strung 7,248 buffers, because the design slew limit
was half the cells' own. And the 896 ACS metric registers, idle on 62.5%
of the edges, had no clock gate. We fixed each at its cause and measured
every change with sign-off's power check, which runs the HPRF workload on
the routed netlist with extracted parasitics.

Changes and what each gave
--------------------------

Each trial is a whole layout to GDS. Power is sign-off's HPRF workload
figure, area its placed standard-cell area.

=============================================== ========= =========== ============================
layout                                          power mW  cell um2    setup ss, skew (flow)
=============================================== ========= =========== ============================
release 1.0.1 (commit 85077bf)                  127.34    491,594     +0.156 ns, 0.530 / 0.535 ns
slew limit 1.5 ns, SRAM pins 0.5 ns (trial 1)   125.61    449,910     -0.060 ns, 0.576 / 0.573 ns
trial 1 and the RTL clock gates (trial 2)       111.05    442,850     -0.021 ns, 0.601 / 0.620 ns
release 1.1 (commit da3e90e)                    111.57    451,064      +0.100 ns, 0.479 / 0.541 ns
=============================================== ========= =========== ============================

Trial 1 changed only the constraint. At the old 0.75 ns limit, less the
repair's 15% margin, placement repair met 5,468 slew misses with 6,050
buffers. At the cells' own 1.5 ns it met 1,488 with 1,666, and the SRAM
address and mask pins keep a 0.5 ns limit in the flow's copy of their
view. The synthesized area fell by 2.5% as well, so the floorplan script
drew a smaller outline at the same 45% starting utilization.

Trial 2 added the RTL changes of review rows P-1 and P-2: chip-select
gates on the SRAM clocks and read-data registers, and step gates on the
ACS metrics and decisions. The macros' power beyond the fixed 6 mW each
fell from 14.2 to 5.1 mW, which is 9.1 of the 14.6 mW that trial 2 saved.
The rest came from the clock pins of the ACS and read-data registers and
from the enable multiplexers that the gates replaced.

Trial 2 missed its timing in two places. The gain word's output budget was
short by 0.02 ns, and the skew across the ``clk_hi`` and ``clk_lo``
registers was 0.620 ns in BPRF. Sign-off's tap check also failed on two tie
cells in a 4.4 um row piece between the CIR and survivor keep-outs, which
the smaller outline had made. The release layout fixes all three:

- The gain path. Placement had left one front-end register 529 um from
  the west edge, so the front tap drove 0.20 pF to its leaves. A gain
  port buffer stood 80 um from its register and its pin. Repair strung
  buffer pairs between register and port buffer, and hold repair then
  padded a gain pin, or swapped its port buffer for a delay cell, to keep
  the 0.1 ns hold margin of the scan-shift budget. Front-end registers
  more than 100 um from the edge now take the capture tree, and each gain
  port buffer (buf_4) stands beside its register on the register's output,
  with a buf_2 taking the register's other loads. Repair leaves these
  cells and nets alone. The gain word then has +0.29 ns before the ECO,
  so the clock trim can pad the front tap and bring the skew under the
  limit.
- The floorplan drops every row piece that gets no tap.
- The 64 spare-cell islands (5,605 um2, 1.3% of the standard-cell area,
  640 cells) are placed after scan stitching. Their gates and ties are
  kept out of repair. Their tied flops are no clock sinks.

These cost 0.5 mW and 8,214 um2 against trial 2, of which the spares
take 5,605 um2.

From the sign-off run of the release layout, in which 30 checks passed
and only the record failed, before its figures were recorded::

    PASS  power        6 of 6 items passed
          total: 111.6 mW on the run test=workload,seed=11,end_bprf=1of4,
          mode hprf, corner tt_025C_1v80; annotated 100 % of the pins
    PASS  goals        5 of 5 items passed
    figures: cell_area_um2=4.5106e+05 power_mw=111.57 die_area_um2=2.6888e+06
             setup_slack_ns=0.21551 hold_slack_ns=0.10102
    BPRF power run: power_mw=77.546

By category, before and after
-----------------------------

From ``scripts/power_breakdown.py`` on each layout's sign-off power check
(HPRF workload, tt_025C_1v80), and the total of the BPRF power run:

========================== ============== ============== ========
category (mW)              release 1.0.1  release 1.1    change
========================== ============== ============== ========
clock network              15.56          15.31          -0.25
sequential                 24.69          24.44          -0.25
combinational              24.88          18.69          -6.19
macros beyond 6 mW each    14.21          5.14           -9.07
SRAM fixed, 6 mW each      48.00          48.00          0
total                      127.34         111.57         -15.77
BPRF workload, total       88.95          77.55          -11.40
========================== ============== ============== ========

The combinational share fell with the repair buffers (11,581 cells and
11.9 mW before, 5,937 cells and 6.3 mW after). Sequential and clock power
moved less than the gated registers would suggest. The ACS gates and the
read-data gates cut the clock edges at 1,168 register clock pins, but the
tree now has 520 gate copies and 144 gates (349 and 125 before), each of
which takes every core edge, so the clock network's own power stayed.

========================== ============== ==============
clock network (mW)         release 1.0.1  release 1.1
========================== ============== ==============
port and trunk buffers     0.21           0.21
muxes                      0.07           0.08
roots and root buffers     0.70           0.80
drivers                    4.47           4.94
leaves                     5.02           3.03
clock gate copies          3.58           4.66
clock gates                1.45           1.58
trim pads                  0.05           0.02
========================== ============== ==============

``make gated-flops`` counts 2,999 of 6,157 registers behind a clock gate
on the layout of 1.0.1 (48.7%) and 4,167 of 6,157 on the layout of 1.1
(67.7%).

Leads not taken
---------------

- Leaf and gate sizes. Leaves are clkbuf_16 above 0.05 pF and clkbuf_8
  below. At typical, clkbuf_8 reaches 164 ps of slew at a leaf's 0.09 pF,
  over the 150 ps clock-pin limit, and a smaller leaf on half the load
  draws about half the energy, so smaller leaves save nothing. sdlclkp_2
  reaches 187 ps at a gate copy's 0.035 pF. The tree's sizes stay.
- A power-recovery step. The layout tool's own recovery, run for all spare
  slack on the global-routed database of 1.0.1, resized no cell: its worst
  slack, 0.132 ns at the gain word, is inside the target that it keeps. The
  ECO's setup repair at a higher area price gained nothing either. The
  flow has no such step, and no own sizing script replaced it.
- Address isolation at the CIR macros. Their addresses toggle on 99.8% of
  the deselected edges, but the macro view gives the address pins no
  internal energy, so only the wire of 18 nets is at stake, well under
  0.1 mW.
- Register copies for the window fanout. The window copies feed six
  fingers each. After the slew change 352, 345 and 87 repair buffers hang
  below them (453, 614 and 538 before), at 1.8 mW in all, and the fingers'
  own stage gates already cut the clock.
- Further banks. The reorder bits (256 registers, idle on 57.9% of the
  edges), the payload FIFO entries (144, 95.3%) and the configuration
  shadow (70, on the APB clock) are not gated. Each would add gates that
  take every edge, and the goals are met without them.

Not run or not checked
----------------------

The power figures rest on the SRAMs' typical-only Liberty views, whose
clock pin has the same energy whatever the chip select, and on activity
from a run without cell delays. The trials were judged on routed layouts
only, and not at placement, because the power check needs extracted
wires.

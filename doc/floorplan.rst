Floorplan
=========

The eight SRAMs take about two thirds of the core, so the floorplan is
mostly a question of where they stand and which channels they leave for
the logic. We place them from the data flow: chips enter at the west pins
and pass through capture and the rake, the CIR arrives at the north edge,
and the decoder with its four survivor macros hands bytes to the payload
FIFO and the registers at the east pins.

.. image:: ../runs/layout.png
   :width: 420

Outline
-------

Starting utilization is the area of the standard cells at the start of
global placement (scan flops in, taps and fill out) over the core area less
the macros' area, and it is 45%.

================================ =============================
quantity                         value
================================ =============================
standard cells after scan swap   0.406 mm2 (405,561 um2)
macros (2 + 4 + 2)               1.738 mm2
core for 45%                     1.738 + 0.406 / 0.45 = 2.640 mm2
core, 1.1 : 1                    1,703.4 x 1,550.4 um
die                              1,725.6 x 1,572.2 um
================================ =============================

The cell area is that of the frozen RTL (``FINGERS`` = 6, 41,340 cells
after synthesis) with the scan swap, at the start of global placement. The
floorplan check measures 44.96% starting utilization on it.

The floorplan script derives the outline from the synthesized area, so it
follows the netlist. Release 1.1's netlist is 2.5% smaller (40,088 cells,
396,225 um2 after the scan swap), and the script draws a core of
1,696.9 x 1,542.2 um and a die of 1,719.2 x 1,564.0 um for it, at 45.1%
starting utilization. Release 2.0's netlist (39,876 cells, 397,132 um2
after the scan swap) gives a core of 1,697.4 x 1,545.0 um and a die of
1,719.6 x 1,566.7 um by the same rule. Release 3.0's netlist (41,095
cells, 410,117 um2 after the scan swap) gives a core of 1,706.6 x
1,553.1 um and a die of 1,728.8 x 1,574.9 um, at 45.0% starting
utilization. A row piece between two keep-outs that gets no tap is
dropped, since a cell legalized there would sit on an untapped well.
After scan stitching, 64 islands of spare cells (two NAND2, two NOR2, two
inverters, a mux2 and two flops each, inputs tied low, 5,605 um2 in all)
stand at the centres of 64 clusters of the placed cells, at least 20 um
from the macros, for changes in metal alone.

Why not walls at 1.3 : 1
~~~~~~~~~~~~~~~~~~~~~~~~

The plan put the macros in a north and a south wall around a logic band.
With R0 and MX only, every macro needs a routed gap at its west edge (10 um
at the core edge, 20 um between macros), and the CIR pins need a channel
of about 40 um. The north wall of both CIR macros and one survivor then
needs 1,916 um and the south wall of both soft banks and two survivors
1,940 um, against a core of 1,850 um at 1.3 : 1. Three survivors therefore
stood across the 560 um band and cut it into two strips of about 80 um.
Global routing overflowed on 46,185 gcell edges, with the worst 5% of the
die at 1.54 times its horizontal capacity.

Arrangement
-----------

============== ========================================================== =======
where          macros                                                     orient.
============== ========================================================== =======
north wall     ``u_cir.u_mem0``, CIR pin channel, ``u_softbuf.u_bank0``,  R0
               ``u_softbuf.u_bank1``
south wall     ``u_cir.u_mem1``, ``u_viterbi.u_surv_b1``, ``u_surv_b0``    MX
east, upper    ``u_viterbi.u_surv_a1``, ``u_surv_a0``, 50 um under the     R0
               soft banks
============== ========================================================== =======

The soft banks have about 30 pins each, so they are the cheapest macros to
move to the north wall, and moving one CIR macro to the south-west corner
frees the north-east for them. The four survivors form a 2 x 2 block in
the east around a 251 um courtyard, where the ACS array sits with every
survivor's port-0 edge and west pins facing it. The west part of the band
keeps its full height of 715 um for capture, the picker and the rake, the
largest unit. The CIR port registers stand under the pin channel, which the
north wall's spare length widens to about 83 um. These heights and widths
are those of release 3.0's floorplan, and they follow the outline.

Every wall stops the script with an error if its macros do not fit, and the
macros are found by their master names. Macro top edges stand about 0.8 um
above a multiple of 6.9 um, which routed cleanly on sky130. Keep-outs of
10 um ring every macro; gaps between macros are blocked for placement, and
the mouths of the bank channel and the courtyard carry soft blockages.

Pins
----

Each edge's pins stand in the widest opening between macros near that
edge: the front end on the west edge, spread in groups of eight over the
middle 300 um of the band (all 48 data pins within 70 um had made 493 of
the overflowing nets), the CIR port over the pin channel on the north edge,
APB3 and the payload stream on the east edge at the courtyard's mouth, and
scan on the south edge.

Power grid
----------

Met1 rails under the rows, met4 straps and met5 straps across the whole
core. Met5 crosses every macro and drops onto its met4 ``vccd1`` and
``vssd1`` pins. Signals stay on met1 to met4.

Clocking and resets
===================

Clocks
------

======== =============================================== ========== ==============================================
clock    source                                          period     clocks
======== =============================================== ========== ==============================================
clk_hi   RF synthesizer divided by 6                     12.019 ns  capture, AGC, CIR store, picker; core in HPRF
clk_lo   RF synthesizer divided by 12, edges on clk_hi's 24.038 ns  core in BPRF
pclk     crystal, asynchronous                           26.042 ns  APB registers, payload stream
clk_scan test controller                                 40.0 ns    every register in scan shift
======== =============================================== ========== ==============================================

``u_clocks`` has four clock paths. The core clock passes a glitch-free rate
mux (``clk_hi`` or ``clk_lo``) and then a glitch-free scan mux (the rate
mux output or ``clk_scan``, selected by ``test_mode``). The capture and APB
clocks each pass a plain test mux.

Glitch-free mux
---------------

Each glitch-free mux passes the clock through two NAND2 cells, so that it
adds as little as possible to the insertion. Input ``clk0`` meets its
enable in ``u_gate0``, ``clk1`` in ``u_gate1``, and ``u_join`` combines
the two, which gives ``clk_out = clk0 & enable0 | clk1 & enable1``.

::

    select ──┬─ clear ─► sync on clk0 ─► latch, open while clk0 low ─► enable0 ─┐
             │           (loaded while enable1 is low)                          │
    clk0 ────┼──────────────────────────────────────────────────── NAND2 u_gate0 ──┐
             │                                                                     NAND2 u_join ─► clk_out
    clk1 ────┼──────────────────────────────────────────────────── NAND2 u_gate1 ──┘
             └─ clear ─► sync on clk1 ─► latch, open while clk1 low ─► enable1 ─┘
                         (loaded while enable0 is low)

An enable comes out of a latch that is open only while its own clock is
low. The enable therefore never changes during a high phase of that clock,
and a NAND2 gate starts and ends its output only on whole phases. The
latch takes the output of a synchronizer on the same clock (two stages, or
three on the functional side of the scan mux), whose input is the other
side's latched enable, inverted. A side can therefore only open after the
other side's enable has fallen at its own gate.

In the rate mux the deselected side's synchronizer is held cleared
asynchronously (its reset input is ``rst_n & ~select`` or
``rst_n & select``). A stopped clock rests low, which leaves its latch
open, so the clear reaches the enable at once and a switch never waits on
the stopped clock. A running clock passes the clear at its next low phase.
The clear is launched by ``cap_clk``, so it meets the latch at a known
time (see below).

The scan mux's ``select`` is ``test_mode``, which has no timing to any RF
clock. An asynchronous clear of its functional side could reach the latch
just before a rising edge of the rate mux output and cut that high phase
to a runt, which the test-mode timing check showed on the routed layout of
release 1.0 (0.22 ns high phases at ss, 0.10 ns at ff, for entries about
1.3 to 1.9 ns before a rising edge at ss). So the functional side is not
cleared by ``select``: ``~test_mode`` enters its three-stage synchronizer,
and the enable falls at a low phase like any synchronous deselect. The
``clk_scan`` side waits for that enable to fall, or for four ``clk_scan``
edges after ``test_mode`` rises (a second synchronizer, cleared with its
side), whichever comes first. Only a stopped rate clock can leave the
functional enable high that long, and a clock stopped low keeps its own
NAND2 shut. The ``clk_scan`` side is still cleared asynchronously when
``test_mode`` falls, which the test controller does only with ``clk_scan``
stopped low.

A switch from ``clk0`` to ``clk1`` runs as follows:

#. ``select`` rises. The ``clk0`` synchronizer is cleared.
#. At the next low phase of ``clk0``, ``enable0`` falls. The last ``clk0``
   high phase has then ended whole.
#. The ``clk1`` synchronizer takes ``~enable0`` in two ``clk1`` edges.
#. At the next low phase of ``clk1``, ``enable1`` rises, and the following
   ``clk1`` high phase is the first one at the output.

The output low phase around a switch is at least a whole low phase of the
new clock, so no ``core_clk`` phase is shorter than 6.0 ns.

The mux cells, latches and synchronizers stand together in one cluster.
The rate mux's latches and synchronizers take their port clock through a
small leaf buffer of its trunk, which only delays a latch's opening, and
the scan mux's take the rate mux output straight from its net. Two
conditions keep the phases whole: the latch output must change only after
the NAND2's clock input has fallen (gating hold), and it must settle
before that input rises again (gating setup, with half a period to spare).
The mode constraints hold the enables by case analysis, which also removes
the timer's gating checks at these gates. The project's clock report
therefore releases one mux at a time in each mode and checks gating setup
and hold at both corners on the routed layout.

In the rate mux, ``select`` is the rate register, clocked by ``cap_clk``
(``clk_hi`` through the capture test mux and tree), and ``clk_lo`` has its
edges on ``clk_hi`` rising edges. The clear therefore arrives a few
nanoseconds after a rising edge of either clock, inside its high phase or
early in its low phase. It must reach the latch before the next rising
edge, which leaves about 7 ns. The timer checks recovery at the
synchronizer's reset pin, but not the reset-to-output arc behind it.

Every input clock must stop low. A clock that stops high holds its mux: a
switch away from it does not complete and STATUS.SWITCHING stays high. A
switch to a clock that is stopped low leaves ``core_clk`` low, with
SWITCHING high, until that clock starts.

The flops and latches of ``u_clocks`` run on the port clocks, ahead of the
test muxes, and are left out of the scan chains.

Reset
~~~~~

``rf_rst_n`` clears both synchronizers of the rate mux (through the
capture reset and a reset synchronized on ``clk_lo``), so both enables
fall at their next low phase and ``core_clk`` rests low while the reset is
asserted. A reset asserted in the middle of a switch ends the switch the
same way. Because the reset is asynchronous, one asserted within about
1 ns before a rising edge can clear an enable while its latch is still
open and cut that high phase to a runt. Every register with a reset is
being cleared at that moment, and the registers without one and the SRAMs
hold only packet data, which the next packet writes again.

After release, the side that the rate register selects (after reset,
``clk_hi``) opens two edges after its synchronizer is released. The scan
mux has a two-stage reset synchronizer on the rate mux output and a
three-stage enable synchronizer, so ``core_clk`` starts at the sixth
rising edge of the rate mux output. In scan shift both ``rf_rst_n`` and
``presetn`` are held high.

Test mode
~~~~~~~~~

The test controller changes ``test_mode`` only while ``clk_scan`` is
stopped low, and asserts both resets after leaving test mode, before
functional use. The RF clocks either run or rest low through test mode.
Entering test mode, the functional side of the scan mux shifts its enable
out in three edges of the rate mux output and closes at the next low
phase, so ``core_clk`` passes up to four more whole phases of that clock
and no phase is cut, wherever the entry falls. The ``clk_scan`` side opens
two ``clk_scan`` edges after the functional enable has fallen, or six
after ``clk_scan`` starts where the RF clocks are stopped. Leaving test
mode, the functional side waits until the ``clk_scan`` enable has fallen
and then three edges of the rate mux output. ``make check-testmode-delay``
sweeps entry and exit over a period of the rate clock in 50 ps steps on the
routed clock network with SDF at ss and ff, in HPRF and BPRF. The capture and APB test muxes
are plain ``mux2`` cells behind a clock select wrapper, and the same
resets after test mode cover them.

Constraints
~~~~~~~~~~~

The constraints define only the four port clocks, in every mode, and no
generated clocks. Each mode selects the mux paths by case analysis on
``test_mode`` and on the enable input (``B``) of each mux's two NAND2
gates: the enable of the selected input rests high and the other rests
low, so each gate either passes its clock or rests high. In scan shift the
rate mux is held on its ``clk_hi`` side, so that the few registers behind
it have one clock. In BPRF the paths between ``clk_hi`` and ``clk_lo`` are
timed as related clocks, which gives the capture-to-core paths one
``clk_hi`` period. The capture unit learns the ``clk_lo`` phase from a
toggle register in the core domain, read as timed data.

SRAM timing by corner
~~~~~~~~~~~~~~~~~~~~~

The kit gives our three SRAM macros a typical view only (tt, 1.80 V,
25 C). Up to release 1.2 the constraints time them at ss and ff with that
view and a 10% late and early derate. From release 1.3 they are timed at
every corner with views derived from the typical ones
(``scripts/sram_views.py``), and take the cells' 5% derates like any cell.
The delays of the slow and fast views are scaled by a factor, and every
view takes its hold time from a transistor-level characterization.
Two estimates give the factor, and the more pessimistic one is taken for
each corner. The first comes from the kit's sibling macro of the same
memory compiler, ``sram_1rw1r_32_256_8_sky130``, which has views at SS,
FF, 1.70 V, 1.90 V, 0 C and 100 C. The second is the standard cells' own
ratio from tt to the corner, at its 90th (late) or 10th (early) percentile
over the library's delay arcs. ``scripts/sram_corners.py`` prints both:

=================================================== ============ ============
term (clock-to-output)                               ss, 1.60 V,  ff, 1.95 V,
                                                     100 C        -40 C
=================================================== ============ ============
process, sibling's SS or FF view at 1.80 V, 25 C     1.100        0.899
voltage, parabola through its 1.70, 1.80 and 1.90 V  1.129        0.921
temperature (see below)                              1.072        0.497
sibling's product                                    1.331        0.411
standard cells, tt to the corner                     2.474        0.577
factor                                               **2.48**     **0.41**
=================================================== ============ ============

A temperature view of the sibling is taken where its ratio lies within 10%
of the standard cells' spread for the same step. The 100 C view scales
every clock-to-output by 13.2, while the cells' arcs move by 0.86 to 1.60
from 25 C to 100 C, so it is not taken, and the late temperature term is
the cells' 90th percentile. The 0 C view (0.765) lies 3% below the cells'
spread for 25 C to 0 C (0.79 to 1.05) and is taken, carried on to -40 C
as a ratio per degree. The sibling's ratios are single factors, equal to
three digits at every table entry, which marks its characterizer's model
rather than a simulation at the corner. The late factor is therefore the
cells' own, and the early one the sibling's. The sibling's setup
(0.165 ns) and hold (-0.052 ns) figures are flat in every view. Setup and
the clock pin's pulse-width and period limits take the late factor at ss
and stay typical at ff. Internal power scales with the square of the
supply, as in the sibling's voltage views, and leakage stays typical.

The hold time is another matter, since the macro registers its inputs
behind its own clock buffer. ``scripts/sram_spice`` simulates the 2 KB
macro's clock buffer, control logic and input registers from the kit's
netlist with the kit's device models, and finds the data must stay well
after the clock edge at the pin:

============== ========================= ========================= ===============
corner         clock buffer, clk0 to     hold, data rising /       hold in the
               the input registers       falling                   views (x1.2)
============== ========================= ========================= ===============
ss, 1.60 V     0.51 ns                   0.419 / 0.343 ns          0.503 ns
tt, 1.80 V     0.30 ns                   0.239 / 0.181 ns          0.287 ns
ff, 1.95 V     0.18 ns                   0.143 / 0.103 ns          0.172 ns
============== ========================= ========================= ===============

The kit's view gives -0.056 ns (-0.052 ns for the sibling) at every
corner. The views take the later of the two edges with 20% added, because
the netlist has no wiring, and apply the 2 KB macro's figure to the
1 KB macros too, whose input registers hang on the same kind of buffer.
Setup at the pin comes out negative in the simulation, so the views keep
the kit's positive figure.

Each macro on its own
^^^^^^^^^^^^^^^^^^^^^

A second characterization simulates each of the three macros on its own,
with the read path too (``scripts/sram_spice``; every figure below is in
``scripts/sram_spice/characterization.txt`` with the run that gave it).
The read deck keeps the whole macro but the unselected rows of the bitcell
array, which one cell multiplied by their number stands for in each column,
so the bitlines keep the load and leakage of all their cells; rows A and B
keep every cell, and the unselected cells hold the data that works against
the read. A wiring estimate from each macro's layout (``wires.py``: lengths
from its GDS and LEF, the kit's extraction figures per micron, the access
transistors' junctions) goes into a second run of each deck. In ns, clock
and inputs at 0.15 ns, reads at the view's largest load, releases the earliest:

=========== ====== =============== =========== ========== =============
macro       corner hold, bare x1.2 hold, wired read, bare release, bare
=========== ====== =============== =========== ========== =============
1 KB 32x256 ss     0.490           0.440       5.019      4.261
            tt     0.278           0.258       2.651      1.669
            ff     0.168           0.162       1.622      0.818
1 KB 8x1024 ss     0.624           0.554       4.086      3.932
            tt     0.319           0.290       2.166      1.408
            ff     0.190           0.178       1.354      0.698
2 KB 32x512 ss     0.504           0.458       5.110      4.673
            tt     0.288           0.274       2.691      2.027
            ff     0.173           0.174       1.651      0.771
=========== ====== =============== =========== ========== =============

The 20% on the bare hold covers the wiring estimate everywhere but the
2 KB macro at ff, where the wired figure (0.174 ns) is taken. The read is
2.8 to 3.6 times (at the middle load) what the derived views above give. The read data return
to 0 after each rising edge that starts another read (the sense amplifiers
reset); that return is the release, given to the timer as a second arc of
each read output, from the rising edge. With the wiring estimate the reads
grow by up to 35% (a ratio of 1.354, the 2 KB macro at tt) where the macro still
reads its data back; five of the nine wired runs do not, all three at ss,
where the sense enable comes 5.5 to 6.6 ns after the falling edge. The
candidate views (``eco/metal3v``) take the bare read times 1.35.

With them, release 1.3's layout misses setup at ss on every SRAM's read
path, by up to 2.945 ns at the CIR memory (run record of the SRAM
characterization). The read takes longer than the half period from the
falling edge to the next rising one, less the clock's and the read-data
wire's share, and the read data leave 0.70 ns after that rising edge at
ff, so the capture cannot simply move later. The fix is a change of the
SRAM clock (a shorter high phase, so that the read starts earlier), not
made yet.

Insertion budget
----------------

The gain word is the tightest port. Its output delay of 7.813 ns and the
setup uncertainty of 0.361 ns leave ``12.019 - 7.813 - 0.361 = 3.845 ns``
for insertion, clock-to-output and the port buffer, or 3.66 ns after the
5% late derate. A register into a buffer and the 10 fF port takes about
0.97 ns at ss, so the ``fe_gain`` registers must be clocked by 2.7 ns.
With the 0.6 ns skew limit, no other ``clk_hi`` or ``clk_lo`` register or
macro clock pin may then arrive after about 3.3 ns, in any mode.

The core clock reaches its root in about 1.2 ns at ss. The trunk buffer
at the pin and its wire to the mux cluster take 0.4 ns, and each glitch-
free mux 0.4 ns in its two NAND2 cells. Below the root, a root buffer, a
driver and a leaf buffer or clock gate make three levels of 0.3 to
0.55 ns each. The capture clock passes a second buffer at the pin and one
``mux2`` and reaches its root at about the same time. We therefore aim
every register and macro clock pin under the two roots at a window of
2.2 to 3.0 ns at ss, with the ``fe_gain`` registers at its early end near
the west pins. This keeps the skew across ``clk_hi`` and ``clk_lo``
registers within the 0.6 ns limit and the insertion within 3.5 ns in each
mode. The clock-tree record gives the latency of every stage, before and
after, for the earliest and latest sink of each root.

The core's mux cluster stands at the centroid of the core's registers,
and the clock pins stay on the west edge among the front-end pins, about
60 um from the cluster's row. The trunk's 0.4 to 0.5 ns is almost all its
buffer charging the wire. With the cluster at the pins, the root would
have to cross the same distance behind a NAND2, which is slower. The
capture mux is different: its earliest registers, the front-end port
registers, stand beside the pins. With the capture mux at the centroid of
its registers, 400 um east, the clock crossed to it and back to the front
tap, and the gain registers were clocked at 3.07 ns on the routed layout.
The capture mux therefore stands at the ``clk_hi`` pin, and the capture
drivers carry the clock east.

The front-end inputs are held only 1.0 ns after the pin clock, so their
port registers get delay cells for hold against the capture insertion. A
band 40 um deep in front of the ``fe_data`` pins is kept half empty by
global placement, so that these cells find room beside the registers.
At the new insertion the front registers are clocked about 2.5 ns after
the pin at ss, so each ``fe_data`` bit needs about 1.3 ns of delay beyond
its input buffer (2.2 ns before the mux was rebuilt). The release layout
has up to four delay cells on a bit, and its worst hold slack at ss,
+0.174 ns, is on such a path.

The tree is planned rather than left to the builder. Leaf buffers serve
about 20 plain registers each, and every clock gate drives its registers
itself. A bank too heavy for the clock-pin slew limit is split by location
between copies of its gate, so that a gated branch is no deeper than a
plain one. Drivers carry the clock to the leaves and gates of one region
each, and the root reaches its drivers through root buffers, one for each
direction. A driver stands halfway between the root and the centre of its
loads, so that neither it nor its root buffer drives the whole distance
alone, and a driver whose wire and pins would load it beyond 0.25 pF is
split down to groups of three loads. Before, with every driver beside the
root and groups of fewer than eight loads left whole, the far east
drivers carried up to 0.28 pF over 1,000 um and their registers were the
latest of the core, 0.74 ns after the earliest capture register. The gain
registers sit on an early tap near the west pins, and its target at the
tree is 0.25 ns earlier than the skew window alone would give, because the
routed wires add that much more to the front tap and its leaves than to
the rest of the tree.

Besides the register banks of the capture unit, the picker, the chip
windows and the pulse units, clock gates stand in front of each SRAM's
clock pin (enabled by its chip select), each memory's read-data register
and the three banks of the ACS array (the metrics of states 0 to 3, those
of states 4 to 63, which stay shut in K=3, and the decisions). The tree
takes them like any other gate, so an SRAM's clock pin hangs on a gate of
its own rather than on a leaf.

The tree step balances its branches on estimated wires, which the route
moves by 0 to 0.3 ns a branch. The ECO stage therefore trims the core and
capture trees on the extracted wires of the routed layout: a branch (a
driver, or the front tap) whose earliest register arrives more than
0.52 ns ahead of the latest ``clk_hi`` or ``clk_lo`` register in HPRF or
BPRF gets a pad at its input, or the pads already there get the size that
brings it nearest that window. No step may move a branch's latest
register within 20 ps of the latest of all, nor leave less than 80 ps of
setup slack at the gain word, whose output budget holds the front tap
early. Timing repair then runs on the trimmed tree, and the stage prints
the range once more on the wires routed again.
Trunks, mux nets and every other clock net that
reaches no register are routed on met3 and met4 with a double-width,
double-spaced rule, so that routing adds little to the estimate, and
timing repair leaves them alone, since it took two long drivers for
signal wires and buffered them.

Resets
------

``rf_rst_n`` resets the capture and core domains and ``presetn`` the APB
domain. Each is asserted asynchronously and released through a
synchronizer on every clock it serves. Each end of a crossing between
pclk and the RF clocks is reset at once by its own domain's pin and by the
other pin only in step with its own clock. On pclk, ``xrst_live`` is a
two-stage synchronizer of the two pins together: it clears the event
synchronizers, the configuration handshake and the FIFO's read side
synchronously, and masks the event detection, the CIR_PEAK load and the
output stage's load in the same cycle. In the core, the sequencer's copy
of the crossing reset clears the FIFO's write side in the same way. We do
this because a register reset by one pin must never sample logic that the
other pin clears asynchronously: an output register on pclk that loaded
from a FIFO pointer just being cleared could take a stale byte, bits of
two entries or a false ``pl_last``. Every synchronizer that carries data
or a toggle across has three stages, one more than the reset copies, so
the copy shows a reset no later than any change that the reset's
asynchronous clear makes at the source reaches the synchronizer's output.
The cost is one pclk cycle more on every event and status bit and on the
FIFO's latency. In scan shift both resets are held high by the test
controller, and ``test_mode`` bypasses the synchronizers.

Crossings
---------

================================ ============== ==============================================================
from                             to             scheme
================================ ============== ==============================================================
configuration registers          capture        held while a transfer is in flight, taken on a synchronized toggle
RATE (through the configuration) rate register  loaded in the capture domain while idle
rate register                    rate mux       synchronizers inside the mux, one on each input clock
capture and core status          pclk           three-stage synchronized toggles and levels; a toggle flips at
                                                most once in 8 ``clk_hi`` cycles, so events close together merge
payload bytes                    pclk           FIFO with Gray pointers through three stages each way
capture                          core           synchronous: one clock in HPRF, related 2:1 clocks in BPRF
``rf_rst_n``, ``presetn``        their domains  reset synchronizers
================================ ============== ==============================================================

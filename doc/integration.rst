Integration notes
=================

stikine_demod is one flat hard block with its own power grid on met4 and
met5. Signals use met1 to met4 only, so the chip's router may cross the
block on met5 in the gaps between the supply straps. This note gives what
the chip needs to place, power and time the block from the hand-off views
alone.

Release 3.0 is new base layers, laid out by the whole flow from its own
synthesis with the floorplan rules of release 1.1, which derive the
outline from the netlist (1,728.82 x 1,574.88 um). Figures named as the
release run's come from the build of release 3.0 and its sign-off run
(run record of release 3.0). Where a figure is that of an earlier
release, the text names it.

Source tree and releases
------------------------

The tree holds the design of the release 1.1 base layers in ``rtl/``,
``tb/``, ``model/``, ``constraints/`` and ``flow/``, and in ``eco/`` each
release made since, as patch sets applied in order to a copy of those
sources:

==================== ========= ==================================================
folder               release   contents
==================== ========= ==================================================
``eco/metal1``       1.1.1     ``rtl.patch`` (RTL), ``bench.patch`` (top-level
                               and unit benches, run list, design file),
                               ``metal_eco.txt`` (spares and rewiring),
                               ``files.sha256`` and ``final.sha256`` (the
                               release's patched sources and routed DEF)
``eco/metal2``       1.2       the same for metal revision 2, with
                               ``model.patch`` (the generator of the STEP 6
                               cases in ``tests/cases/step6``)
``eco/metal3``       1.3       the same for metal revision 3, with
                               ``constraints.patch`` (SRAM timing by corner)
                               and ``hold_table.py``
``eco/base2``        2.0       ``rtl.patch`` and ``bench.patch`` on top of all
                               of the above, ``files.sha256`` and
                               ``final.sha256``; no change table, since the
                               whole flow lays it out
``eco/base3``        3.0       ``rtl.patch`` and ``bench.patch`` on top of all
                               of the above, ``files.sha256`` and
                               ``final.sha256``
==================== ========= ==================================================

``make base3`` (and ``make signoff``, which starts with it) copies the
sources to ``build/eco/base3/src``, applies every patch up to
``eco/base3`` in order, checks the copy against ``files.sha256``, and runs
the whole flow on it, from synthesis to GDS, with release 1.3's SRAM views
built into ``build/eco/base3/macros``. The routed DEF is checked against
``final.sha256``, so the release is rebuilt bit for bit. Its configuration
is ``signoff/stikine_demod_base3.toml``.

The earlier releases stay buildable. ``make gds`` builds the release 1.1
base layers and checks them against ``flow/base-1.1.sha256``, ``make
metal1``, ``metal2`` and ``metal3`` run the metal stage
(``eco/metal_eco.tcl``) with each change table on the layout before it,
and ``make base2`` builds release 2.0 as above, to its recorded routed
DEF. Each is judged by its own configuration in ``signoff/``. They are
outside ``make signoff`` and CI, which build and judge release 3.0 alone.
``make ECO=NAME TARGET`` runs a target of the flow or the checks on any of
them, and ``make release-TARGET`` on release 3.0.

Hand-off views
--------------

``make handoff`` writes every view of a layout from its routed database
into its build folder's ``handoff/``; ``make release-handoff`` writes
those of the release (``build/eco/base3/handoff/`` for release 3.0).

=================================== ==================================================
view                                file
=================================== ==================================================
layout                              ``stikine_demod.gds``
abstract                            ``stikine_demod.lef``
timing, slow / typical / fast       ``stikine_demod_ss_100C_1v60.lib``, ``_tt_025C_1v80``, ``_ff_n40C_1v95``
netlist                             ``stikine_demod.v``
parasitics, per corner              ``stikine_demod_<corner>.spef``
constraints, per mode               ``hprf.sdc``, ``bprf.sdc``, ``scan_shift.sdc``
SRAM views (1.3)                    ``sky130_sram_<macro>_ss_100C_1v60.lib``, ``_tt_025C_1v80``, ``_ff_n40C_1v95``
=================================== ==================================================

Each SDC is one self-contained file. The sign-off constraints take the
CIR, APB3, payload and scan budgets from the mean clock arrival of the
registers behind each port, which a helper of the sign-off installation
measures when the SDC is read. The hand-off copies carry that arrival as a
number instead, measured on the routed block for setup (``-max``) at
ss_100C_1v60 and for hold (``-min``) at ff_n40C_1v95, the corners at which
the block is signed off. Each resolved line follows a comment that names
its budget, the clock and the arrival used, for example (release 1.0,
layout of commit ba32ccc)::

    # at_mean_arrival clk_hi at ss_100C_1v60: 5.4 ns budget + 2.613 ns mean clk_hi register arrival
    set_input_delay -clock clk_hi -max 8.013 $cir_inputs

The clocks are propagated unconditionally, since the hand-off comes from a
built tree. Because the arrival differs by corner, the port budgets are
exact only for setup at ss and hold at ff. At ss and tt the hold budgets
are too tight by the difference in arrival (1.68 ns for ``clk_hi`` at ss
in HPRF), and the hand-off check of release 1.0 (layout of commit
ba32ccc) reads hold slacks down to -1.03 ns there. Hold is therefore
checked at ff only, as in sign-off.

Each timing view is written in a session with one corner loaded, from an
SDC without the driving-cell lines, since a view written with several
corners loaded takes the slow clock-to-output into the fast view. The
views hold the block's timing without the on-chip-variation derates of its
constraints, so the chip's own derates apply to them (see Timing views
against the block).

``make handoff-check`` loads the views as an integrator would. Each SDC is
read in a plain OpenSTA session with the hand-off netlist, the kit's
Liberty at the corner, the SRAM views and that corner's SPEF, at ss and ff
for every mode and at tt for HPRF, and the block's own Liberty view must
have every port of the netlist. Any warning or error is a failure, and so is
any line that sources a file or calls the sign-off helper. The abstract is
read in OpenROAD and checked for the outline of the layout's die, every
netlist port as a pin on its edge and layer, the four clocks as clock pins,
obstructions over the whole outline on met1 to met4 and none on met5, and
both supplies on met4 and met5. ``make handoff-check-fails`` shows it fail on
an SDC that names a missing pin, on one that sources the sign-off helper, on
an abstract without the met4 supply pins and on one without the met2 cover.

SRAM timing by corner
---------------------

The kit has a typical Liberty view only for the three SRAM macros (tt,
1.80 V, 25 C). Release 3.0, as 1.3 and 2.0 before it, times them at
every corner with views derived from it, in sign-off, in the block's
timing views and in the hand-off check:

========== =================================================================
corner     SRAM view
========== =================================================================
ss         delays and output transitions x2.48; setup, minimum pulse width
           and minimum period x2.48; hold 0.503 ns
tt         delays as the kit's view; hold 0.287 ns
ff         delays and output transitions x0.41; setup, pulse width and
           period as typical; hold 0.172 ns
========== =================================================================

The delay factors are the more pessimistic of two estimates, one from the
kit's sibling macro ``sram_1rw1r_32_256_8_sky130`` and one from the
standard cells' own ratio from tt to the corner. The hold times come from
a transistor-level simulation of the 2 KB macro's clock buffer and input
registers, with 20% added, where the kit's view gives -0.056 ns. Clocking
and resets (SRAM timing by corner) derives both. Power and capacitance
stay those of the typical view, internal power scaled with the square of
the supply. The views are generated by make from the kit's files and the
characterization (``scripts/sram_views.py``) and handed over beside the
block's views, for timing the netlist flat; the block's own timing views
already contain them. A view read at the wrong corner stops the session,
since the constraints compare each SRAM view's library name with the
standard cells' corner.

Release 3.0's flow times the SRAMs with these views as it lays the block
out, the ss view at the slow corner and the tt view at the fast one, so
that hold repair at ff also meets the longer hold time at tt. The least
hold slack into an SRAM pin is 0.215 ns at ff, at ``u_cir.u_mem0``
(``make release-sram-slack``).

The worst read path at ss (``u_cir.u_mem1``) has 2.75 ns of room for
more read delay above the views' figure (1.30 ns at the middle load). If
the sibling's 100 C view were true of these macros (its x13.2 on top of
the slow corner's process and voltage, 6.6 times the slow views' factor),
the read paths of all eight SRAMs would fail in HPRF and those of the two
CIR memories in BPRF, by up to 5.0 ns, and the minimum period would reach
about 32 ns, over the period of both core clocks. Scan shift would pass.
That is a risk to carry in the chip's notes, not a limit of the block:
nothing in the kit confirms it, and the kit's own cells move by at most
1.6 times over the same step.

Characterized views, and why these releases are not fit for slow silicon
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A later characterization simulates each of the three macros on its own
(``scripts/sram_spice``; Clocking and resets, SRAM timing by corner). Its
figures differ from release 1.3's views where it matters for the chip:

- The read takes 4.1 to 5.1 ns from clk0 falling at ss, 2.2 to 2.7 ns at
  tt and 1.4 to 1.7 ns at ff, in the kit's netlist without wiring; release
  1.3's views give 1.2 to 1.7 ns at ss. With the wiring that the netlist
  lacks, estimated from the macros' layout, the reads grow by up to 35%
  where the macro still reads, and at ss the sense enable comes 5.5 to
  6.6 ns after the falling edge, so the macro does not read back its data
  within the 6 ns low phase.
- The read data return to 0 after each rising edge that starts another
  read, at the earliest 0.70 ns after it at ff, and their transition is
  slow (up to 2 ns at ss at the view's largest load).
- The input registers' hold time is each macro's own (0.168 to 0.190 ns at
  ff, 0.490 to 0.624 ns at ss), where the 2 KB macro's was used for all.

Timed with views of these figures (the candidate ``eco/metal3v``, release
1.3's layout unchanged), release 1.3 misses setup at ss on the read paths
of all eight SRAMs, by up to 2.945 ns at the CIR memory, and by 1.164 ns
there even with the bare read delay; the read outputs break the 0.5 ns
transition limit; input hold (least +0.012 ns at ff) and the read data's
hold against their release (least +0.591 ns) pass. The tables are in the
run record of the SRAM characterization and in ``runs/candidate-metal3v``.
Releases 2.0 and 3.0 keep the SRAM clocking and read scheme of release
1.3 and are signed off against the same views. Neither was timed with the
characterized views. Release 3.0's worst read path at ss has 2.75 ns of
room above release 1.3's views, but with their wiring the macros do not
read back their data within the low phase at ss (first item above), so
release 3.0 is expected to miss in the same way. A chip that uses release
1.3, 2.0 or 3.0 at 83.2 MHz must not count on its SRAM reads at the slow
corner. A release that changes the SRAM read timing (a read that starts
earlier than the falling edge of a 50% clock) is needed and is not made
yet (``tb/pending``: ``sram_read_delay``, ``sram_read_slew``,
``sram_read_release``).

Outline and pins
----------------

In the abstract of the release run the outline is 1,728.82 x 1,574.88 um
with its origin at the lower left corner. The abstract covers li1 to met4
over the whole outline. Met5 carries only the supply straps, which are
pins.

Pins stand on the edge that faces their interface. East and west pins are
on met3, north and south pins on met2 or met4. The spans below are read
from the same abstract.

=============== ====== ===================================================== ====== ============ ==================
interface       edge   ports                                                 count  layer        span, um
=============== ====== ===================================================== ====== ============ ==================
front end       west   ``fe_data[47:0]``, ``fe_start`` in, ``fe_gain[7:0]``  57     met3         y 670 to 901
                       out
RF clocks       west   ``clk_hi``, ``clk_lo``, ``rf_rst_n`` in               3      met3         y 636 to 901
CIR port        north  ``cir_valid``, ``cir_addr[8:0]``, ``cir_data[63:0]``  74     met2, met4   x 704 to 727
                       in
APB3            east   ``apb_psel``, ``apb_penable``, ``apb_pwrite``,        81     met3         y 425 to 656
                       ``apb_paddr[11:0]``, ``apb_pwdata[31:0]`` in,
                       ``apb_prdata[31:0]``, ``apb_pready``,
                       ``apb_pslverr`` out
payload stream  east   ``pl_ready`` in, ``pl_data[7:0]``, ``pl_valid``,      11     met3         y 492 to 553
                       ``pl_last`` out
APB clock       east   ``pclk``, ``presetn`` in                              2      met3         y 529 to 549
test            south  ``clk_scan``, ``test_mode``, ``scan_en``,             19     met2, met4   x 704 to 738
                       ``scan_in[7:0]`` in, ``scan_out[7:0]`` out
=============== ====== ===================================================== ====== ============ ==================

Port timing
-----------

The SDCs drive every input from a ``sky130_fd_sc_hd__buf_4`` and load
every output with 10 fF. The front end is timed at the ``clk_hi``
pin. The other budgets count from the mean clock arrival of the registers
behind the port, so the chip's logic must meet them against its own clock
at those registers.

=============== ========= ============================ ============================ ======================
interface       clock     input delay, max / min       output delay, max / min      counted from
=============== ========= ============================ ============================ ======================
front end       clk_hi    7.813 / 1.0 ns               7.813 / -0.5 ns              the clock pin
CIR port        clk_hi    5.4 / 0.0 ns                 none                         mean register arrival
APB3            pclk      10.4 / 0.0 ns                10.4 / 0.0 ns                mean register arrival
payload stream  pclk      13.0 / 0.0 ns                13.0 / 0.0 ns                mean register arrival
scan, shift     clk_scan  16.0 / 0.0 ns (40%)          16.0 / 0.0 ns (40%)          mean register arrival
=============== ========= ============================ ============================ ======================

The front-end budget is 65% of the ``clk_hi`` period each way. The gain
word meets it with 0.242 ns to spare at ss in the release run, the least
setup slack of the block, because its registers are clocked 2.62 ns
after the pin.

``rf_rst_n`` and ``presetn`` are asynchronous and reach only
synchronizers. ``test_mode`` and ``scan_en`` are static in every mode.

Clocks
------

======== ============================================ ========== ============================================
clock    source                                       period     may stop
======== ============================================ ========== ============================================
clk_hi   RF synthesizer divided by 6, 83.2 MHz        12.019 ns  in scan shift
clk_lo   RF synthesizer divided by 12, 41.6 MHz       24.038 ns  in scan shift
pclk     crystal, 38.4 MHz, asynchronous              26.042 ns  in scan shift
clk_scan test controller, 25 MHz                      40.0 ns    in functional use
======== ============================================ ========== ============================================

The constraints assume a 50% duty cycle on every clock. ``clk_hi`` and
``clk_lo`` must come from the same synthesizer divider chain with their
rising edges aligned at the pins. The block times the BPRF paths between
them as related clocks one ``clk_hi`` period apart, and any skew between
the two pins comes out of those paths' hold margin. ``make pin-skew``
measures the margin in one timing session on the release's hand-off
views, with the kit's and the SRAMs' Liberty at ff_n40C_1v95, that
corner's SPEF and ``bprf.sdc``. On release 3.0's views, after the 0.05 ns
hold uncertainty of the constraints, it is 0.176 ns where ``clk_lo``
launches and 0.155 ns where ``clk_hi`` launches. ``clk_hi`` must
therefore not reach its pin more than 0.17 ns after ``clk_lo``, and
``clk_lo`` not more than 0.15 ns after ``clk_hi``. ``pclk`` and
``clk_scan`` are asynchronous to them and to each other.

A stopped clock must rest low. Each glitch-free mux keeps the enable of
an input in a latch that is open while that input's clock is low. A clock
that rests low therefore lets the mux clear its enable at once, while one
that stops high keeps its enable, and a switch away from it never ends
(Clocking and resets, Glitch-free mux).

The chip's clock tree should treat each clock pin as a sink that is already
this far from its registers. Insertion is at ss from the pin to the
register clock pins, without the flops and latches inside the muxes
(0.864 to 1.327 ns).

=========== ========= ========== ============ ==========================
mode        clock     registers  branch       insertion, min/mean/max
=========== ========= ========== ============ ==========================
hprf        clk_hi    5,066      core         2.526 / 2.776 / 3.104 ns
hprf, bprf  clk_hi    1,117      capture      2.440 / 2.577 / 2.804 ns
bprf        clk_lo    5,066      core         2.540 / 2.790 / 3.118 ns
hprf, bprf  pclk      280        APB          2.456 / 2.483 / 2.667 ns
scan_shift  clk_scan  5,066      core         2.658 / 2.908 / 3.243 ns
scan_shift  clk_scan  1,117      capture      2.698 / 2.835 / 3.075 ns
scan_shift  clk_scan  280        APB          2.778 / 2.805 / 3.005 ns
=========== ========= ========== ============ ==========================

The figures are from the project's clock report on release 3.0's routed
layout. The limits are 3.5 ns of insertion and 0.6 ns of skew (Clocking
and resets, Insertion budget). Both are met: the skew across the
``clk_hi`` and ``clk_lo`` registers is 0.516 ns in HPRF and 0.530 ns in
BPRF. The timing views carry the insertion of every clock pin as its
earliest and latest clock tree path, per corner.

Power
-----

The supplies are ``vccd1`` and ``vssd1``, each a pin on two layers. The
counts are those of the abstract of the release run.

====== ======= ====== ==================================================== ==========
pin    use     layer  shapes                                               count
====== ======= ====== ==================================================== ==========
vccd1  power   met5   horizontal straps across the core, 1.6 um wide,      57
                      every 27.2 um
vccd1  power   met4   vertical straps, 1.6 um wide, every 54.4 um, cut     50
                      at the macros
vssd1  ground  met5   as ``vccd1``, midway between its straps              57
vssd1  ground  met4   as ``vccd1``, beside each of its straps              51
====== ======= ====== ==================================================== ==========

The met5 straps are the intended connection points. They cross every SRAM
and drop onto its met4 supply ring. The met4 pins are the segments of the core
grid's straps between the macros, and the abstract covers met4 whole
around them.

The static IR-drop limit is 3% of the supply per rail. It is the block's
own share, and the chip's grid adds to it. The analysis counts each of the
eight SRAMs as 6 mW, and the cells with their power in the HPRF workload.
The release run measured 111.85 mW and a drop of 0.052% (0.94 mV on
``vccd1``). The BPRF workload took 78.03 mW in a power run of its own.

Modes
-----

Each timing mode stands for the pin and register settings below. HPRF and
BPRF differ only in the RATE register, which software sets.

=========== ============= =========== ================================= ===================================
mode        ``test_mode`` ``scan_en`` resets                            core clock
=========== ============= =========== ================================= ===================================
hprf        0             0           as in functional use              ``clk_hi``, RATE.BPRF = 0
bprf        0             0           as in functional use              ``clk_lo``, RATE.BPRF = 1
scan_shift  1             1           both held high                    ``clk_scan``, every register
=========== ============= =========== ================================= ===================================

A scan capture (``test_mode`` high, ``scan_en`` low) has no constraints of
its own in the hand-off.

Scan
~~~~

The block has eight chains, chain i from ``scan_in[i]`` to ``scan_out[i]``.
Each chain stays under one clock root. The lengths are those of release
3.0, and the hand-off netlist gives the order and polarity of every
chain.

======= ============================== ==========
chain   clock root                     flops
======= ============================== ==========
0       capture clock                  554
1       capture clock                  553
2 to 5  core clock                     1,008 each
6       core clock                     1,007
7       APB clock                      222
======= ============================== ==========

The test controller runs a test as follows:

#. With no packet in progress, hold ``rf_rst_n`` and ``presetn`` high and
   raise ``test_mode``. The RF clocks and ``pclk`` may then stop, low.
#. Give at least 16 ``clk_scan`` cycles before the first bit that counts,
   so that the scan mux has handed the core clock to ``clk_scan``. It needs
   two ``clk_scan`` edges after the functional side has closed (three edges
   of the rate clock after ``test_mode`` rises), or six where the RF clocks
   stopped before that, and the project's shift check uses 16.
#. Raise ``scan_en`` and shift at up to 25 MHz. ``test_mode`` also bypasses
   the reset synchronizers, so a capture sees the reset pins directly.
#. To leave test mode, lower ``scan_en`` and ``test_mode`` with the RF
   clocks running. The functional side of the scan mux opens after three
   ``clk_hi`` edges.
#. Assert both resets, each for at least its minimum length, before
   functional use. The shift leaves every register in an arbitrary state,
   and the exit from test mode can shorten a clock phase.

Resets
------

``rf_rst_n`` resets the capture and core domains, ``presetn`` the APB
domain. Both are asynchronous and active low, and each is released through
a synchronizer on every clock that it serves. ``rf_rst_n`` must stay low at
least 100 ns (four ``clk_lo`` cycles) and ``presetn`` at least 105 ns (four
``pclk`` cycles), with the clocks running. The core clock stops while
``rf_rst_n`` is low and restarts about 12 ``clk_hi`` cycles after it rises.
After either reset the configuration is sent to the capture domain again,
and software waits for STATUS.CFG_VALID before it starts a packet.

Rate switch
-----------

The rate is set by software through the RATE register, and the block moves
its core clock between ``clk_hi`` and ``clk_lo`` without a phase shorter
than 6.0 ns. ``clk_hi`` and ``clk_lo`` must both run during a switch.
Software switches as follows:

#. Wait until STATUS.BUSY is low, and keep the front end from starting a
   packet until the switch has ended. A RATE write that races an
   ``fe_start`` takes effect after that packet.
#. Write RATE.BPRF (1 for BPRF, 0 for HPRF). The write is refused with
   ``apb_pslverr`` while STATUS.BUSY or STATUS.SWITCHING is high or either
   reset is asserted, and RATE is then unchanged, so software writes again
   later.
#. Poll STATUS until SWITCHING is low and RATE_BPRF shows the new rate.
   Packets started from then on run at the new rate.

The register map and the rules for the switch are in the interface
specification (Registers, Rate switch).

Timing views against the block
------------------------------

The table compares figures read from the hand-off timing views with the
block's own timing of the same paths in the session that wrote each view.
It was printed by ``scripts/liberty_table.py`` (``make handoff-table``) from
the hand-off views of release 3.0, and it is regenerated, not typed, for
every layout. The view figures are at 0 ns clock slew and a 10 fF load.
The block's figures come from the same session in HPRF, with the same
load and no driver on the clock pins. Clock-to-output is from the rising
clock edge to any bit of the bus, and latency from the clock pin to the
earliest and the latest register. The earliest registers of ``clk_hi``,
``clk_lo`` and ``clk_scan`` stand in ``u_clocks``, before the tree.

============ ================== ======== ======== ========= =========
corner       path               view min view max block min block max
============ ================== ======== ======== ========= =========
ss_100C_1v60 clk_hi to fe_gain  3.323    3.441    3.175     3.633
ss_100C_1v60 pclk to apb_prdata 4.240    10.597   4.045     11.128
ss_100C_1v60 clk_hi latency     0.794    2.882    0.754     3.026
ss_100C_1v60 clk_lo latency     0.792    0.792    0.752     0.832
ss_100C_1v60 clk_scan latency   0.959    0.959    0.911     1.007
ss_100C_1v60 pclk latency       2.370    2.454    2.252     2.577
tt_025C_1v80 clk_hi to fe_gain  1.768    1.824    1.689     1.926
tt_025C_1v80 pclk to apb_prdata 2.248    5.587    2.145     5.868
tt_025C_1v80 clk_hi latency     0.431    1.552    0.409     1.630
tt_025C_1v80 clk_lo latency     0.429    0.429    0.407     0.450
tt_025C_1v80 clk_scan latency   0.519    0.519    0.493     0.545
tt_025C_1v80 pclk latency       1.283    1.320    1.219     1.386
ff_n40C_1v95 clk_hi to fe_gain  1.157    1.195    1.105     1.264
ff_n40C_1v95 pclk to apb_prdata 1.435    3.534    1.370     3.713
ff_n40C_1v95 clk_hi latency     0.281    1.020    0.267     1.071
ff_n40C_1v95 clk_lo latency     0.280    0.281    0.266     0.295
ff_n40C_1v95 clk_scan latency   0.335    0.335    0.318     0.351
ff_n40C_1v95 pclk latency       0.843    0.861    0.801     0.905
============ ================== ======== ======== ========= =========

The block's figures carry the 5% late and early derates of its
constraints, and the views do not. The latest gain-word output at ss, for
example, is 3.441 ns in the view, and 3.441 x 1.05 = 3.613 ns is 20 ps
under the block's 3.633 ns. In HPRF ``clk_lo`` and ``clk_scan`` reach only
registers inside ``u_clocks``, which is why their latency is short. The
views also leave out path exceptions given with ``-through`` or ``-to``,
so they are pessimistic where such an exception bounds a port path, as on
the scan outputs in the functional modes.

Earlier releases
----------------

Releases 1.1.1, 1.2 and 1.3 were metal revisions of the release 1.1 base
layers, each made from spare cells and wiring alone. Release 2.0 took
their changes into new base layers, and release 3.0 is new base layers
again, so each of the two makes every mask again. Both follow release
1.1's floorplan rules, which derive the outline from the netlist. Each
earlier release has its run record in ``runs/``.

======= ============ ==========================================================
release ID           change
======= ============ ==========================================================
1.1     0x53540100   base layers
1.1.1   0x53540101   STATUS.DRAINING
1.2     0x53540102   exact outcome of ``presetn`` at a packet's start
1.3     0x53540103   SRAM views at every corner, CIR write data delayed for
                     their hold time
2.0     0x53540200   soft buffer read while it fills (no loss under the
                     stream rule in packets under 750 bytes), CIR_DROPPED
                     for drops close together, RESET_ABORT for bytes that
                     ``rf_rst_n`` discards from the FIFO, STATUS and
                     CIR_PEAK after a reset, the crossing reset taken in
                     step with each clock
3.0     0x53540300   the reorder buffer holds two traceback blocks, so no
                     bytes are lost under the stream rule in long HPRF
                     packets
======= ============ ==========================================================

Software reads ID first. Release 3.0's register map behaves as the
interface specification states. It has the registers, ports and timing
constraints of release 2.0, and a chip that integrated release 2.0 notes
these changes:

- The block holds at most 273 bytes of a packet, where release 2.0 held
  241 (interface specification, Payload stream).
- The scan chains are new (Scan), so structural test patterns must be
  made again.
- The outline is 9.20 um wider and 8.16 um taller, and the pins have moved
  along their edges (Outline and pins).

A chip that integrated release 1.3 notes the changes of release 2.0 as
well: events and status reach pclk one cycle later, STATUS and CIR_PEAK
give PSLVERR for up to 7 pclk cycles after ``presetn`` (Registers), up to
two more bytes may leave the stream after ``rf_rst_n`` alone falls
(Resets), and the soft buffer absorbs back-pressure (Payload stream).

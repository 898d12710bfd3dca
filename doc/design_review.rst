Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it and read only the requirements and the plan. Each finding below gives
the case that failed, its severity, the fix now in the specification, and
the test or run that covers it. A second set of cases (R-1 to R-4) came
from a later reading of the plan, and each was settled in the
specification and the interface specification. The glitch-free mux was
rebuilt with two NAND2 cells in its clock path to meet the insertion
budget, and the new mux was then checked against the requirements and its
clocking section alone, by reasoning and by simulation with gate delays
and skews (M-1 to M-8). The test-mode timing check, run on the routed
layout with SDF, then found M-9, fixed in the RTL.

The power recovery after release 1.0.1 changed the RTL after its freeze.
Each change has a row (P-1 to P-3) with the figure that called for it. The changed RTL
was then read once more for failures in operation, at mode changes and
resets, and against the clock limits (P-4 to P-8), and its fixes came
before the layout of release 1.1. The clock tree step's new handling of
the gain word and the front tap was read the same way (P-9 to P-11).

Release 1.1.1 changes the RTL of release 1.1 once more, for a case that
software could not avoid: STATUS.BUSY falls once a packet's last byte has
entered the payload FIFO, so a wait for BUSY low before ``rf_rst_n``
could still cut a packet whose tail was in the FIFO or on the port. The
change adds STATUS.DRAINING and a new ID value (E-1, E-2), and is made in
metal alone on the release 1.1 layout (E-3). The first version of its
gate-level table was read for failures in operation, in each reset alone
and both together, in test mode and against the APB budgets (E-4 to E-8),
after two trial layouts of that version had been routed and before the
layout of the release; a third trial layout found E-9. The reading found
the logic right in each reset alone and together and in test mode (its
cones were compared with the RTL exhaustively); its findings were about
drive, delay and the stage's handling of the base layout.

Release 1.2 changes the capture side's RTL for a reset case that the bench's
seed sweep found in 1.1 and 1.1.1 (F-1), made in metal alone on the 1.1.1
layout (F-2). The first version of the change was read before its layout
by a reviewer with no part in it, for failures in each reset alone and
both together, across both rate modes and the crossing, at power-up and in
test mode, with directed simulations of the capture unit. It found F-3 to
F-8, and the change was fixed before the layout. The fixed version was not
read again before release 1.2; the bench's sweep and seed runs were made
on it.

Release 1.3 times the SRAMs at every corner with views derived from the
kit's corner data. A reviewer with no part in it read the final capture
change of 1.2 and the first version of this release's derivation and
constraints change, which then kept the 1.2 layout unchanged (V-1 to
V-10). The reading found no logic error in the capture change, traced
every fall time of F-1 against the RTL and the metal table, and confirmed
the fixes of F-1 to F-9 except for the wording of F-6 and F-8 (V-9, V-10).
Its two major findings led to a transistor-level characterization of the
SRAM's input timing, which showed a hold time that the 1.2 layout misses,
and so to metal revision 3.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - BPRF latency: three pulse units take a half-burst's eight pulses
       over three cycles, a changed hop slot adds 3 cycles and the second
       value adds 1, so 15 core cycles against 13.
     - serious
     - The pair enters the window at the first ``clk_lo`` edge, and the
       second finger-select and finger-sum registers are bypassed in BPRF,
       selected by the core rate register: 12 cycles. No case analysis
       fixes the bypass, so in HPRF the bypass paths are timed at
       ``clk_hi``, the tighter clock.
     - latency script, both modes, 31-chip span, alternating hop slots
   * - DR-2
     - The throughput figure counted the fill and could not fail, and the
       exact BPRF rate (6.8095 Mb/s) lay under a goal of 6.81.
     - serious
     - The figure counts whole 32-byte blocks in the steady state; the
       BPRF goal is 6.809.
     - bench runs ``workload`` and ``bprf``, sign-off goals
   * - DR-3
     - Traceback gives bits newest first, so every block left reversed.
     - serious
     - A reorder buffer of 256-bit banks gives bytes oldest first.
     - byte comparison in every bench run
   * - DR-4
     - With the ACS at 0.5 steps per cycle, step 0 of the old bank is
       overwritten 3 cycles after its last traceback read.
     - minor
     - The ACS stalls whenever its write would overwrite an untraced step.
     - assertion in the decoder; back-to-back full banks in ``workload``
   * - DR-5
     - At the packet's end no newer steps come, so the last bank was never
       traced: a 16-byte packet gave no bytes.
     - serious
     - The decoder traces back from state 0 (terminated trellis) through
       every undecided step.
     - bench packets of 16 bytes and at bank boundaries
   * - DR-6
     - Crossing ends reset by different pins: ``presetn`` alone resent
       bytes, ``rf_rst_n`` alone streamed stale bytes.
     - serious
     - Both ends of every pclk crossing are reset while either pin is low.
     - bench resets alone in mid-packet, access in the first cycle after
   * - DR-7
     - RATE drove the mux directly, so ``presetn`` alone or a late RATE
       write switched the core clock during a packet.
     - serious
     - A rate register in the capture domain, reset by ``rf_rst_n`` alone,
       loads RATE only while idle with no ``fe_start`` in that cycle.
     - bench: RATE write racing ``fe_start``; ``presetn`` alone in BPRF
   * - DR-8
     - Ports without a delay in a mode, and a scan link from a pclk
       register to a core register, failed the constraint checks.
     - serious
     - Every port that is not held constant has a delay in every mode;
       chains stay within one clock root.
     - ``signoff run --early`` in CI, every mode
   * - DR-9
     - The scan mux could wait forever on a stopped clock, or power up on
       the wrong input.
     - serious
     - Each side's enable registers are held cleared while that side is
       deselected.
     - four-state reset simulation with ``clk_scan`` stopped; scan shift
       simulation with the RF clocks stopped
   * - DR-10
     - Macro walls (1,916 and 1,940 um) exceed the 1,910 um core that
       0.48 mm2 of cells gives at 45% and 1.3:1.
     - serious
     - The arrangement changes with the cell area, never the utilization.
       At 0.40 mm2 of cells the first trial placement stood three survivors
       across the band and overflowed global routing on 46,185 gcell edges;
       the outline is now 1.1 : 1 with the survivors in a 2 x 2 block
       around the decoder (doc/floorplan.rst).
     - trial placement, global-route overflow, the floorplan check
   * - DR-11
     - Three tree levels and a bank gate behind two muxes reach 3.65 ns of
       insertion, and ``fe_gain`` arrives 0.36 ns late.
     - serious
     - A window for every synthesizer-clocked register with the
       ``fe_gain`` registers at its early end. The first layouts reached
       4.4 ns of insertion and 1.1 ns of skew, since the estimate left out
       1.1 ns of trunk from the west pins and a tree stage behind the
       clock gates. Fixed by the two-NAND2 mux, gates that drive their
       registers, root buffers and the capture mux at the ``clk_hi`` pin:
       3.10 ns at most and 0.55 ns of skew on the release layout, window
       2.2 to 3.0 ns.
     - ``make clock-report`` per mode; ``fe_gain`` output slack
   * - DR-12
     - The cell ceiling of 76,000 passes 114,000 synthesized cells; the
       west-edge delays were 12 ps under 65% of the period.
     - minor
     - The ceiling stays; the project counts cells at every synthesis.
       The west-edge limits are 7.813 ns.
     - cell count in runs; sdc check
   * - DR-13
     - The SRAMs' 0.04 ns slew limit on address and mask pins fails at ss
       from outside the keep-out.
     - serious
     - The pins are listed as macro pins with that reason, the SDC sets
       their transition limit, and the flow reads a Liberty copy without it.
     - ``signoff run --only slack,electrical``
   * - DR-14
     - In BPRF the paths between ``clk_hi`` and ``clk_lo`` were unlisted
       crossings.
     - serious
     - The sign-off configuration relates the two clocks.
     - sign-off crossings in ``bprf``
   * - R-1
     - A 36-byte HPRF packet (294 steps) put 288 bits into a 256-bit
       buffer at its end; a 56-byte packet overwrote bytes not yet sent.
     - serious
     - The final traceback releases blocks of at most 256 data bits,
       oldest first, each into a free bank of the reorder buffer.
     - bench packets of 36 and 56 bytes; decoder unit test
   * - R-2
     - ``rf_rst_n`` alone withdrew an offered byte and never sent
       ``pl_last``, so two packets merged downstream.
     - serious
     - The offered byte is held until taken, and an open packet is closed
       by a closing byte with ``pl_last``; RESET_ABORT is set.
     - bench ``rf_rst_n`` alone with ``pl_ready`` low
   * - R-3
     - A packet starting around a rate reload ran at the wrong rate or
       with a late start.
     - serious
     - ``fe_start`` is refused until the configuration has arrived after a
       reset; the payload start is counted in the capture domain, and the
       packet ends with DELAY_SHORT if the switch is still running at
       chip PAYLOAD_DELAY.
     - bench ``fe_start`` in the first cycle after ``rf_rst_n``; RATE write
       followed closely by ``fe_start``
   * - R-4
     - A long ``pl_ready`` stall overran the soft buffer with no defined
       outcome.
     - serious
     - A stall of up to 5 us loses nothing; a longer one may end the
       packet with OVERFLOW and a closing byte.
     - bench stalls of 5 us and of 200 us
   * - M-1
     - The mode constraints hold the NAND2 enables by case analysis, so
       the timer never checks clock gating at the gates. A latch that
       opens before its gate's clock input falls, or an enable that
       settles late, cuts a phase to a runt on every switch.
     - serious
     - Latch, gate and synchronizers stand in one cluster on one clock
       net; the clock report releases one mux at a time in each mode and
       checks gating setup and hold at both corners.
     - ``make clock-report`` on the routed layout
   * - M-2
     - ``rf_rst_n`` asserted within about 1 ns before a rising edge
       clears an enable while its latch is open and leaves a runt on
       ``core_clk``.
     - minor
     - Stated in the clocking section: every register with a reset is
       being cleared then, and the rest hold packet data only.
     - clock unit testbench, reset in mid-switch (zero delay)
   * - M-3
     - ``test_mode`` changing within about 1 ns before a rising edge of
       the clock it leaves gives a runt, at entry and at exit.
     - minor
     - The test controller changes ``test_mode`` only while ``clk_scan``
       is stopped low and resets the block after test mode.
     - clocking section, integration notes
   * - M-4
     - A clock that stops high holds its mux; a switch away from it never
       completes.
     - note
     - Every clock must stop low (interface and integration notes);
       STATUS.SWITCHING stays high while a switch waits.
     - clock unit testbench, switches with a stopped clock
   * - M-5
     - The rate register's clear reaches the latch through the
       synchronizer's reset-to-output arc, which the timer does not time.
     - minor
     - The clear is launched by ``cap_clk`` and has about 7 ns before
       the next rising edge; recovery at the synchronizer is timed.
     - sign-off slack (recovery)
   * - M-6
     - The clocking section gave the wrong start-up count of the scan mux
       and a wrong reason for its three stages, and called the rate
       register a ``clk_hi`` register.
     - note
     - Corrected: ``core_clk`` starts at the sixth edge of the rate mux
       output; the rate register is clocked by ``cap_clk``.
     - clocking section
   * - M-7
     - A synchronizer of the scan mux on ``clk_scan`` in a scan chain
       would toggle the core clock's enable while shifting.
     - minor
     - Every flop and latch of ``u_clocks`` is left out of the chains.
     - scan shift check through every chain
   * - M-8
     - The clock unit testbench never gave the reset an edge at power-up.
     - note
     - Left as it is. Power-up of the whole block from unknown registers,
       with ``clk_scan`` stopped, is the four-state reset check.
     - four-state reset check, RTL and routed netlist
   * - M-9
     - ``test_mode`` rising within about 1.3 to 1.9 ns (ss) or 0.4 to
       0.6 ns (ff) before a rising edge of the rate mux output cleared the
       scan mux's functional enable through its open latch after the clock
       had risen at the NAND2, leaving a 0.10 to 0.22 ns runt on
       ``core_clk`` (test-mode timing check on the routed layout of
       release 1.0; exit and the rate mux were clean).
     - minor
     - The functional side of the scan mux deselects through its own
       synchronizer instead of an asynchronous clear; the ``clk_scan``
       side stops waiting for it after four ``clk_scan`` edges, which
       only a stopped rate clock (resting low, its gate shut) reaches.
     - test-mode timing check (``make check-testmode-delay``), clock unit
       testbench (entry at any point of a period, RF clocks stopped),
       scan shift check with the RF clocks stopped
   * - P-1
     - Each SRAM's clock pin draws the same energy on every edge, selected
       or not: the CIR macros are never selected in the HPRF power window,
       the survivor macros on 57.9 % and the soft-value banks on 25.0 % of
       its edges are not, and the eight macros draw 14.2 mW beyond the
       fixed share (power analysis of release 1.0.1).
     - change
     - Each memory wrapper clocks its macro through a clock gate enabled
       by the chip select, and its read-data register through one enabled
       by the read of the cycle before. ``scan_en`` opens both.
     - bench, equivalence, power check on the layout
   * - P-2
     - The 896 ACS metric registers are idle at 62.5 % of the core clock
       edges in HPRF and 81.2 % in BPRF, the largest bank without a clock
       gate, and held through enable multiplexers (same analysis).
     - change
     - Three gates: metrics of states 0 to 3 on a step or an init, states
       4 to 63 on an init or a K=7 step, decisions on a step. The
       multiplexers go.
     - bench, equivalence, power check on the layout
   * - P-3
     - The capture and APB test muxes were kit cells in the clock unit,
       outside the cell wrappers that hold the clock gates and
       synchronizers.
     - change
     - A clock select wrapper holds the mux cell.
     - clock unit testbench, equivalence
   * - P-4
     - A gate left open saves no power but changes nothing at the ports,
       so the bench cannot see it (an open ACS gate in K=3, an open
       survivor macro gate and an open read-data gate all passed the bench).
     - minor
     - Assertions at the gated clocks (``a_sram_edge``, ``a_read_edge``,
       ``a_high_shut``, ``a_decision_edge``), on in every bench run, and
       the three open gates planted as sign-off faults.
     - sign-off faults check
   * - P-5
     - The clock select's comment said that the select changes only while
       both clocks are held or their registers are reset. ``test_mode``
       changes with the RF clocks running.
     - minor
     - Comment corrected: a phase cut at entry or exit is harmless, since
       a scan load follows entry and both resets follow exit.
     - reading
   * - P-6
     - The memory wrapper's ports and the clocking section did not name
       the new test enable and gates.
     - minor
     - Units and clocking sections updated.
     - reading
   * - P-7
     - Each SRAM gate drives one macro clock pin, the lightest gated
       branch, and the 840 registers of ACS states 4 to 63 split into
       copies of their gate, so the skew of each mode must be measured
       again.
     - note
     - Judged on the routed layout by the project's clock report.
     - clock report, every mode
   * - P-8
     - The saving at the macros rests on their Liberty view, which gives
       the clock pin the same energy whatever the chip select.
     - note
     - Stated with the power figures.
     - verification notes
   * - P-9
     - The gain port buffer's move skipped a bit without a word where the
       chain to its register had an odd number of inverters, and counted
       only ``inv`` cells as inverting, so a skipped or miscounted bit
       would fall back to the repair that cost the gain word up to 0.36 ns.
     - minor
     - The step stops with an error on an odd count, on an inverting port
       driver (``inv``, ``bufinv``, ``clkinv``) and on a failed resize; all
       eight bits move on the release layout.
     - tree step log, sign-off slack
   * - P-10
     - The 100 um reach of the front tap also applied to the gain registers,
       which would then lose the early clock that their output budget needs.
     - minor
     - The gain registers always stay on the front tap.
     - tree step log, sign-off slack
   * - P-11
     - The port buffer stands east of its register, so the port net runs
       back over the register (0.020 pF), and no flow step fails on a
       held gain path that misses timing.
     - note
     - Left as it is: the gain word keeps +0.216 ns at ss and +0.222 ns of
       hold in scan shift at ff in sign-off, which judges it.
     - sign-off slack
   * - E-1
     - No register shows that the payload stream still holds bytes of a
       packet, so software that waits for BUSY low and then asserts
       ``rf_rst_n`` can cut a packet that is counted in PACKETS and also
       reported as ERRORS.RESET_ABORT.
     - major
     - STATUS bit 5, DRAINING: a byte offered on the port, a packet open on
       the stream, or a byte at the FIFO's pclk end. It reads the output
       stage's registers and the FIFO's read-side pointers on pclk, with no
       synchronizer. The interface specification gives its use and the
       exact outcome of a cut after BUSY has read low.
     - bench run drain_cut, STATUS reads of every run
   * - E-2
     - Software cannot tell whether DRAINING exists.
     - minor
     - ID reads 0x53540101: its low byte counts metal revisions of the 1.1
       base layers.
     - bench ID reads, unit testbench of the register file
   * - E-3
     - The change must leave the base layers of release 1.1 as they are.
     - note
     - Made from spare cells and wiring by the stage ``12_metal_eco`` on the
       rebuilt release 1.1 layout; the table of the change is proved equal
       to the RTL, and sign-off's frozen check judges the layout.
     - equivalence of the patched netlist, sign-off frozen
   * - E-4
     - The first table decoded the STATUS and ID addresses from the
       register block's own decode net, whose wire then ran across the
       block and slowed ``apb_pslverr`` and ``apb_prdata``.
     - minor
     - Each group decodes ``apb_paddr[5:2]`` itself, from the input
       buffers beside the output buffer that it drives.
     - sign-off timing; slack of the changed paths in the run record
   * - E-5
     - The DRAINING gates take their inputs from weak gates of the FIFO's
       empty compare, which cannot drive a long wire to a far island. A
       trial layout that placed this group last took island 39 and failed
       sign-off's electrical check (1.73 ns of slew at the compare's
       output).
     - serious
     - The DRAINING group takes its island first, the one nearest the
       compare (island 31), so the weak outputs drive short wires and the
       spares' own drive carries the signal to the APB group.
     - sign-off electrical check
   * - E-6
     - The ID mux and STATUS mux sit on the APB read path, which has about
       4.4 ns between its input and output budgets; the first table's mux
       delay was 0.79 ns.
     - minor
     - Each mux stands at its output buffer, after the long wire from the
       read mux, so the new delay adds to a path with the wire already
       paid. Slack through the changed outputs is in the run record.
     - sign-off timing
   * - E-7
     - The base layout holds its cells and nets as don't-touch, so the
       stage could not join the spares' pins, and the first script left
       the new nets unprotected for later steps.
     - minor
     - The stage lifts don't-touch from the nets that it joins, sets it on
       every new net and on the spares' tie nets, and restores it on all
       others.
     - the stage's log; sign-off frozen
   * - E-8
     - The equivalence of the table with the RTL gave no answer: the spare
       flops and the tree step's copies of clock gates had no partners.
     - minor
     - The spare flops, inputs tied and outputs open, stay out of the
       compared netlist; registers pair one to one, with copies of clock
       gates taken as their gate. Result: equivalent; with the ID mux's
       inputs swapped, ``apb_prdata[0]`` differs.
     - equivalence of the patched netlist and its fail test
   * - E-9
     - The incremental detailed route of the touched nets also moves wires
       of neighbouring signal nets (no clock nets) where the new wires
       need their tracks; don't-touch does not stop it.
     - note
     - Left as it is: those nets lie on the same metal and via masks that
       the change remakes anyway, and sign-off's frozen check counts them
       (nets rerouted) and keeps the clock tree.
     - sign-off frozen, timing and DRC
   * - E-10
     - The new gates stand outside the scan chains, on the APB read path;
       structural test patterns that observe ``apb_prdata[0]`` and
       ``apb_prdata[5]`` see them.
     - note
     - The integration notes ask for those patterns to be made again; a
       functional read of ID and STATUS exercises the new gates.
     - integration notes, metal revision
   * - F-1
     - ``presetn`` alone falling after the edge that samples ``fe_start``
       (E0) and before the edge that judges it (E1) clears the capture copy
       of the configuration, so the start is refused, and the refusal's
       flag is lost in the crossing's reset: the packet vanishes without
       RESET_ABORT (reset_apb, seed 26, Verilator 5.046).
     - major
     - A start sampled with a valid configuration and not taken by the edge
       after E1, whose configuration is gone by then, sets a flag that is
       held until the capture side's synchronizer sees the reset, and then
       sets abort_pending_q as a cut packet does. The Resets section gives
       the outcome at every time of the fall.
     - bench: ``presetn`` start sweep in HPRF and BPRF; reset_apb with
       seeds 1 to 300
   * - F-2
     - The change needs three registers and nine gates on the 1.1.1
       layout, whose cells, places and tree must stay.
     - minor
     - Two spare islands beside the capture control (26 and 18): three
       spare flops on the capture clock leaf of abort_pending_q, the gates
       from the islands' NAND2, NOR2, inverters and MUX2, and one moved
       pin (abort_pending_q's D). The flops join the clock tree as sinks,
       listed in the frozen table.
     - sign-off frozen, timing and equivalence; the metal table's
       equivalence
   * - F-3
     - The configuration-valid history taken from CFG_VALID's output lags
       by one edge: a start sampled at the edge where CFG_VALID rises, with
       ``presetn`` falling 3 ns later, is still dropped without a flag.
     - minor
     - The history register takes CFG_VALID's next state (the D pin's
       net), so it equals CFG_VALID after every edge.
     - reasoning; no bench case starts a packet at the edge where
       CFG_VALID rises
   * - F-4
     - The first specification text gave no end to the case: a start
       refused for a reason of its own (CTRL.ENABLE low) gets RESET_ABORT
       for a fall at E0 + 3 ns and none for one at E1 + 3 ns.
     - minor
     - The Resets section bounds it: such a start counts as cut for a fall
       before E2, with a window before E2, and leaves no flag after.
     - sweep's refused starts (CTRL.ENABLE low, PAYLOAD_LEN 0)
   * - F-5
     - Judged at E1, the refusal and the acceptance read the cleared
       configuration over separate paths. Where the clear reaches the
       state register before E1 and the refusal's register after, neither
       records the start, and it vanishes silently.
     - major
     - The refusal is judged one edge later (E2) from cap_busy, which
       ``presetn`` does not reset, and from a registered copy of the start
       with a valid configuration, so either the acceptance or the
       refusal holds the start. One more spare flop.
     - reasoning; the split needs gate delays, which the zero-delay
       simulations do not have
   * - F-6
     - The first window in the specification (4 ns before to 1 ns after
       E0) rested on no timing: the clear reaches the new registers up to
       8.4 ns after the pin at ss.
     - minor
     - The window is 7 ns before E0 (and E2), from static timing of the
       routed layout at ss and ff (run record of release 1.2).
     - run record; sweep's zones
   * - F-7
     - The three new flops gain the capture clock, which the frozen table
       of a metal revision keeps.
     - minor
     - They are listed under the frozen table's exceptions with the
       reason; the clock report gives skew and insertion after the change.
     - sign-off frozen; clock report
   * - F-8
     - The new flops stand outside the scan chains. In a structural
       capture cycle the held flag is unknown, which hides faults on the
       other inputs of the abort condition.
     - note
     - Left as it is: the project makes no structural patterns, and the
       integration notes ask for the patterns of that cone to be made
       again. After test mode both resets clear the flops within two
       ``clk_hi`` edges while ``clk_hi`` runs (V-10).
     - integration notes, metal revision 2
   * - F-9
     - Software could not tell release 1.2 from 1.1.1, whose ID both read
       0x53540101, although the outcome of ``presetn`` at a start differs.
     - minor
     - ID reads 0x53540102, as its low byte counts metal revisions: bit 0
       of the ID mux of revision 1 takes the island's tie-low, and bit 1
       gets a mux of its own at its output buffer on the same decode.
     - every ID read of the bench; the metal table's equivalence
   * - V-1
     - The SRAM views rested on scaled model data: the kit's typical view
       and the sibling macro's views are single scale factors, and the
       sign-off passed only because the sibling's 100 C view was judged not
       credible.
     - major
     - The macro's clock buffer and input registers were simulated at ss,
       tt and ff from the kit's netlist and device models
       (``scripts/sram_spice``). The delay factors stay derived and bounded
       by the cells (V-3); the 100 C view stays a risk figure with its
       reason (Integration notes, SRAM timing by corner).
     - Clocking and resets; SRAM slack table
   * - V-2
     - Hold into the SRAM pins at ff had 0.104 ns against a hold figure
       that nothing modelled; the macro registers its inputs behind its
       own clock buffer, so the real hold can be positive.
     - major
     - The simulation puts the hold at 0.143 ns at ff, 0.239 ns at tt and
       0.419 ns at ss. The views take it with 20% added, under which the
       1.2 layout misses hold at the 32 write data pins of
       ``u_cir.u_mem0`` by up to 0.13 ns. Metal revision 3 drives them
       through spare buffers; the least hold slack into an SRAM pin is then
       0.008 ns.
     - ``make release-sram-slack``, ``sram-slack-fails``; sign-off slack
   * - V-3
     - The late and early factors were the standard cells' median ratios
       (2.14, 0.67), central estimates rather than bounds, while the SRAMs
       lost their extra 5% derate.
     - minor
     - The cells' 90th and 10th percentiles over their delay arcs (2.474,
       0.577) bound the sibling's product; the late factor is 2.48.
     - ``scripts/sram_corners.py``; Clocking and resets
   * - V-4
     - The sibling's 0 C view (x0.765) was rejected although it lies only
       3% outside the cells' spread, and rejecting it made the early factor
       less pessimistic.
     - minor
     - A temperature view is taken within 10% of the cells' spread. The
       0 C view is taken and carried on to -40 C as a ratio per degree,
       which gives the early factor of 0.41.
     - ``scripts/sram_corners.py``; SRAM slack table (read hold)
   * - V-5
     - The derived views kept 1.8 V internal power beside a 1.60 or 1.95 V
       supply, named their operating point OC, passed a positive hold
       figure through untouched and did not mark the scaled setup as an
       estimate.
     - minor
     - Internal power scales with the square of the supply; the operating
       point takes the corner's name (process 1.0, as in the kit's own ss
       and ff cell libraries); a positive hold in the typical view stops
       the generator; each view's header states every rule and that it is
       no characterization. Leakage stays typical, and the block's power is
       signed off at tt.
     - ``scripts/sram_views.py``
   * - V-6
     - The constraints' view-corner check passed when no SRAM view matched,
       judged a session with both cell corners against one of them, and
       the flow's reader fell back to the typical view when a derived one
       was missing.
     - minor
     - The check fails with no SRAM view or no cell library, and says that
       it leaves out a session with both corners (the clock reports, which
       measure the tree alone). The reader refuses to fall back where the
       folder holds derived views. The check fails as expected on the
       typical view read at ss (``make ECO=sram_views
       sram-view-check-fails``).
     - constraints patch of release 1.3; ``flow/macro_libs.tcl``
   * - V-7
     - The SRAM slack check failed when the read paths passed under the
       sibling's 100 C figures, so a better view would have broken it, and
       the risk note left out the minimum period.
     - minor
     - The 100 C run is a risk figure that judges nothing; the check's fail
       test is its own (clock-to-output x20). The integration notes give
       the minimum period under those figures (about 32 ns, over both core
       clocks' periods).
     - ``make sram-slack``, ``sram-slack-fails``
   * - V-8
     - The interface specification called the picker run and ``fe_gain``
       exact for every fall outside the 7 ns windows, but the clear reaches
       the registers that an accepted start loads at different times, and
       for a fall between E0 and E1 they can split.
     - minor
     - The specification leaves the picker run and ``fe_gain`` free for a
       fall between E0 and E1; RESET_ABORT, PACKETS and the stream stay
       exact. The window check now measures all 64 capture registers that
       CFG_VALID feeds: at ss their boundaries reach 11.0 ns before E1,
       inside the 12.0 ns since E0.
     - ``make release-check-presetn-window``
   * - V-9
     - The window check read only the latest clear arrival, while the
       statement that the clear always comes after the clock needs the
       earliest, and it was not run at tt.
     - note
     - The check reads the earliest and the latest arrival of the clear and
       of the clock, at ss, tt and ff (tt with the hand-off's typical
       parasitics). Boundaries at E0: -5.91 to -3.38 ns at ss, -2.84 to
       -1.55 ns at tt, -1.79 to -0.94 ns at ff.
     - ``make release-check-presetn-window``
   * - V-10
     - F-8 said both resets clear the new flops within one ``clk_hi`` edge;
       ``refused_q`` can load a stale start at the first edge in reset and
       clears at the second, and the three flops have no reset of their own.
     - note
     - F-8's wording corrected. The resets' minimum lengths hold them for
       at least eight edges with ``clk_hi`` running, which the interface
       specification requires.
     - F-8

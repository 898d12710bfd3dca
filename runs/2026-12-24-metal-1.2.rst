Metal revision 1.2
==================

Release 1.2 is metal revision 2 of the release 1.1 base layers, made on the
layout of release 1.1.1. It makes the outcome of ``presetn`` alone at a
packet's start exact, and ID reads 0x53540102. This record is of its
layout built in the project's folder (``make metal2``, the metal stage at
four threads) and of the sign-off runs on it, with the RTL, bench and
table of ``eco/metal2`` as committed with this record.

The fault
---------

With ``presetn`` alone falling after the edge that samples ``fe_start``
(E0) and before the next (E1), which judges it, releases 1.1 and 1.1.1
refused the start and set no flag: the reset cleared the capture side's
copy of the configuration at once, and the refusal's flag was lost in the
reset of the error events' crossing. The bench's seed sweep found it in
Verilator 5.046 (reset_apb, seed 26 of 30).

The change
----------

The capture unit keeps CFG_VALID's next state one edge back (``valid_q``),
registers a start sampled with a valid configuration (``start_valid_q``),
and at the edge after E1 sets ``refused_q`` where that start was not taken
(``cap_busy`` low, which only ``rf_rst_n`` resets) and the configuration is
gone. The flag holds until the capture side's synchronizer sees the reset,
and joins ``abort_hit``, so ``abort_pending_q`` and the existing
RESET_ABORT toggle report the start as a cut packet after ``presetn``
rises. Judging at the edge after E1 from registered values keeps a start
from slipping between acceptance and refusal when the clear reaches their
inputs at different times (design review, F-5). The Resets section of the
interface specification gives the outcome at every time of the fall.

``eco/metal2/metal_eco.txt`` builds it from spares:

===================== ====== ======== =========================================
group                 island cells    function
===================== ====== ======== =========================================
judge                 26     7        ``valid_q``, ``start_valid_q`` (spare
                                      flops on leaf ``capture_leaf12170``), the
                                      abort register's new next state (mux in
                                      front of its D pin)
refuse                18     5        ``refused_q`` (spare flop) and its set and
                                      hold logic
id2                   31     1        ID bit 1 mux at ``output11354``; bit 0 of
                                      revision 1's ID mux takes island 7's
                                      tie-low
===================== ====== ======== =========================================

Results
-------

Stage ``12_metal_eco``: 13 spares used, three pins moved, 0 router
violations, 0 antenna violations, 110,925 cells with none added, removed,
resized or moved. Slack of the changed paths from the stage's own timing
on extracted wires (ss setup, ff hold; hprf and bprf alike):

============================== ============ ============
path end                       1.1.1        1.2
============================== ============ ============
``apb_prdata[1]``, setup ss    +0.99        +0.25
``apb_prdata[1]``, hold ff     +0.60        +0.41
abort register D, hold ff      +0.33        +0.57
new flops' D, hold ff          n/a          +0.25 to +0.41
============================== ============ ============

Sign-off of ``signoff/stikine_demod_metal2.toml``, first run: 31 checks
passed and ``record`` failed, since ``runs/signoff.csv`` had no figures for
the new configuration. The run with ``--record`` then gave SIGNOFF PASS,
31 passed (record not applicable while it writes), and wrote the
configuration's figures to ``runs/signoff.csv``; so did a run of
``signoff/stikine_demod_metal1.toml`` on the rebuilt 1.1.1 layout (SIGNOFF
PASS, 31 passed). Excerpt of the first run::

    PASS  frozen       10 of 10 items passed
    PASS  slack        72 of 72 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       5 of 5 items passed
    FAIL  record       (no figures of stikine_demod_metal2 yet)

============================== ============ ============
figure                         1.1.1        1.2
============================== ============ ============
setup slack, ss (hprf, bprf)   +0.216       +0.215
setup slack, ss (scan_shift)   +2.959       +2.860
hold slack, ff                 +0.101       +0.101
power, HPRF workload           111.57 mW    111.59 mW
cell area                      451,064 um2  451,064 um2
nets rerouted                  69           88
mutants caught, all / control  93% / 90%    93.3% / 90%
lines / branches covered       100 / 99.48  100 / 99.48
============================== ============ ============

The first run's frozen check failed on the three spare flops, which join
the capture clock: the configuration lists them under the frozen table's
exceptions with the reason. A first table also put the ID bit 1 mux at the
buffer of ``apb_prdata[10]`` (``output11344``); the table's equivalence
named ``apb_prdata[1]`` and ``[10]`` as differing, and the table was
corrected to ``output11354``.

Equivalence
-----------

``make ECO=metal2 equivalence-metal``: the 1.1.1 routed netlist with the
table applied, the used spare flops named after their registers, against
the RTL of 1.2: EQUIVALENT. Its fail test swaps the inputs of the refused
flag's hold mux and eqcheck names that mux as the suspect.

The direct comparison of the 1.1.1 netlist (no table) with the RTL of 1.2
was also run, to show that nothing outside the changed cone differs. It
gave no answer: the three new registers have no partner, and with them
missing eqcheck paired some registers by behaviour wrongly and listed 14
points, among them ``apb_prdata[0]`` and ``[1]`` and registers of the soft
buffer and register bank that the change does not reach. It is not a
result. The comparison was then made the other way round: ``make ECO=metal1
equivalence-outside NEXT=metal2`` takes 1.2's routed netlist, puts the
three pins that the revision moves back on their 1.1.1 nets
(``eco/metal2/revert.txt``), leaves the spare flops out, and proves it
EQUIVALENT to the RTL of 1.1.1 (exit 0 after 22 s). So outside the changed
cone the two releases are the same logic, and inside it the table is
proved against the RTL of 1.2 (above). Its fail test leaves the ID bit 1
pin moved: exit 2 with ``apb_prdata[1]`` among the points that differ.

Bench
-----

The sweep (``presetn_start_hprf`` and ``presetn_start_bprf``, riding on
the reset_sweep and reset_apb runs): 97 trials a mode, each fall in its
zone, all pass on the RTL. ``make release-check-presetn-sweep-fails``
takes revision 2's RTL patch back out and sees both runs fail, first at a
fall 1 ns after E0 (RESET_ABORT 0 where it is required). The reset_apb run
with the BPRF sweep passes seeds 1 to 300. The three STEP 6 cases pass.

Bench diff against 1.1.1, by check
----------------------------------

Every check of the 1.1.1 bench stays; the run list keeps its twelve lines,
two of which now carry the sweep with ``+then``. New or changed:

- RESET_ABORT for ``presetn`` alone at every whole ns from two ``clk_hi``
  cycles before to four after the edge that samples ``fe_start``, in HPRF
  and BPRF, in three zones (required, free inside the stated window,
  forbidden).
- The same for starts refused for a reason of their own (CTRL.ENABLE low,
  PAYLOAD_LEN 0): set up to 7 ns before E2, free in the window, clear
  after E2.
- For each of those trials: no other ERRORS flag, PACKETS 0, no byte on
  the stream, a PACKETS read set up at once after the release completing
  at the third pclk edge (the fourth for a release within 0.5 ns of an
  edge) and reading 0, the register bank at its reset values, ``fe_gain``
  unchanged for a refused start, idle STATUS with PICKER_DONE and CIR_PEAK,
  the rate back in HPRF, and a packet of 1 to 4 bytes decoded exactly
  after the recovery (194 resets).
- Every ID read expects 0x53540102.
- The cases run replays three cases at DFE STEP 6 (``tests/cases/step6``)
  whose expected bytes are the reference model's own, two or three of
  them wrong; with one expected byte set to the byte sent, the run fails.
- The model's tests check that the STEP 6 files match their generator and
  hold the model's wrong bytes.

The sweep's window was first written as 4 ns before to 1 ns after E0.
Static timing of this layout put the boundary up to 5.8 ns before the
edge at ss (F-6 in the design review), so the specification and the
bench's zones were changed to the 7 ns before E0 and E2 before the runs
above.

The window at the pins
----------------------

``make release-check-presetn-window`` (``scripts/presetn_window.tcl``)
reads this layout at ss and at ff, each corner in a session of its own
with its extracted wires and propagated clocks: the latest arrival from the
``presetn`` pin (no input delay) at the D pins of the new flops, against
``clk_hi``'s arrivals at their clock pins::

    presetn_window: slow spare_26_7 presetn to D 8.414 ns, clk_hi to clock 2.509 to 2.773 ns, boundary -5.641 ns (window -7.0 to 0) pass
    presetn_window: slow spare_18_7 presetn to D 6.834 ns, clk_hi to clock 2.512 to 2.776 ns, boundary -4.058 ns (window -7.0 to 0) pass
    presetn_window: fast spare_26_7 presetn to D 2.698 ns, clk_hi to clock 0.911 to 1.007 ns, boundary -1.690 ns (window -7.0 to 0) pass
    presetn_window: fast spare_18_7 presetn to D 2.161 ns, clk_hi to clock 0.913 to 1.009 ns, boundary -1.152 ns (window -7.0 to 0) pass

``spare_26_7`` is ``valid_q`` (boundary before E0) and ``spare_18_7`` is
``refused_q`` (before E2). The longest path to ``valid_q`` runs through the
configuration's rate compare, which the clear makes irrelevant once
CFG_VALID and ``cfg_arrived`` are low, so the true boundary lies nearer the
edge. Only the latest arrival is read: a shorter clear path would move a
boundary toward the edge, and the check does not bound it there. Its fail
test asks for a 1 ns window, which the slow corner misses.

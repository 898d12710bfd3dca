SRAM characterization of each macro, and release 1.3 under it
=============================================================

What was run
------------

- ``scripts/sram_spice`` in a copy under the build folder, one ngspice
  process a core (``OMP_NUM_THREADS=1``, pinned with ``taskset``), for each
  of the three macros at tt, ss and ff: ``wires.py`` (3 runs),
  ``front.py`` bare and with the wiring estimate (18 runs, then pass 2
  again from the saved pass 1 waveforms with the final sweep), ``read.py``
  bare and with the wiring estimate (18 runs: 13 at the block's clock
  period and 5 earlier ones at 6 ns, see the scripts' README), and
  ``collect.py``, which wrote ``scripts/sram_spice/characterization.txt``.
  The runs' result files are in ``scripts/sram_spice/results``. Release
  1.3's 2 KB figures came out again to within the 2 ps of the sweep's
  safe edge (hold 0.241 / 0.420 / 0.144 ns rising at tt / ss / ff, against
  0.239 / 0.419 / 0.143).
- A first read deck started from the stored data with a third, multiplied
  row read first; that row's wordline, carrying all the unselected cells,
  stayed high into the next precharge and the following reads destroyed
  the stored data, which the deck's read-back check caught (40
  mismatches). The multiplied cells now sit on wordlines held low, and the
  first read is of row B. A second deck used a 6 ns period; its reads with
  the wiring estimate ran past the 3 ns low phase, so those runs were made
  again at 12.019 ns.
- ``make candidate-sram`` (commit of this record's figures): the candidate
  ``eco/metal3v``, release 1.3's layout copied and checked file for file
  against ``build/eco/metal3`` (``layout_same: 7 files``; the fail test
  finds release 1.2's files different), the mask diff (52 layers, 0
  differ) and its fail test, the SRAM slack of release 1.3 with its own
  views and with the candidate views, and their table
  (``runs/candidate-metal3v/sram-slack-table.txt``).
- ``signoff run signoff/stikine_demod_metal3v.toml --only timing -j 8``
  on the candidate: SIGNOFF FAIL, slack and electrical
  (``runs/candidate-metal3v/timing-excerpt.txt``).
- The same SRAM slack at ss with the read margin set to 1.0 (the bare read
  delay), by hand (``runs/candidate-metal3v/bare-read-slack.txt``).
- ``signoff run signoff/stikine_demod_metal3.toml --only mutants -j 8``:
  PASS, 2 of 2 items, survivors 7, 13 and 103 as before.

- A clean clone of commit 5f7bb0a, ``make signoff CPUS=0-9 THREADS=10``
  (131 minutes, exit 0): releases 1.1, 1.1.1, 1.2 and 1.3 built to their
  recorded routed DEFs (release 1.3's SRAM views regenerated from
  ``characterization-1.3.txt``), SIGNOFF PASS of the four configurations
  (30, 31, 31, 31 checks; release 1.3 setup +0.215 ns, power 111.85 mW,
  BPRF 77.81 mW), the project's checks and fail tests passing, and the SRAM
  slack table of 1.2 against 1.3 as in release 1.3's record.
- ``.ci/run`` in a fresh clone of 5f7bb0a with an empty home: 18 of 18
  steps, 21 minutes.

Not run: a full sign-off of the candidate (timing only), any layout
change.

Figures
-------

Per macro (ns, each column ss / tt / ff; hold at every input, read from
clk0 falling at the view's largest load, release the earliest; Clocking and resets, SRAM timing by
corner, has the full table):

=========== ===================== ===================== =====================
macro       hold in the views     read, bare            release
=========== ===================== ===================== =====================
1 KB 32x256 0.490 / 0.278 / 0.168 5.019 / 2.651 / 1.622 4.261 / 1.669 / 0.818
1 KB 8x1024 0.624 / 0.319 / 0.190 4.086 / 2.166 / 1.354 3.932 / 1.408 / 0.698
2 KB 32x512 0.504 / 0.288 / 0.174 5.110 / 2.691 / 1.651 4.673 / 2.027 / 0.771
=========== ===================== ===================== =====================

The read margin is 1.354, the largest ratio of the wired read to the bare
one among the wired runs that read their data back (the 2 KB macro at tt).
Five of the nine wired runs read back wrong data: all three at ss, where
the sense enable comes 5.487 to 6.606 ns after clk0 falls, and the 1 KB
8x1024 macro at tt and ff.

Release 1.3's layout, with its own views and with the candidate ones
(worst over hprf, bprf and scan_shift at ss and ff; ``make candidate-sram``):

- input hold: least +0.012 ns (``u_viterbi.u_surv_a0`` at ff, +0.009 with
  1.3's views); input setup unchanged;
- read setup: every SRAM misses at ss, -0.256 ns (``u_viterbi.u_surv_b0``)
  to -3.243 ns (``u_cir.u_mem1``, bprf), against +2.535 to +4.122 ns with
  1.3's views; with the bare read delay, ``u_cir.u_mem1`` -1.164 ns,
  ``u_cir.u_mem0`` -0.970 ns, ``u_softbuf.u_bank1`` -0.071 ns, the rest
  +0.54 to +1.30 ns;
- read hold against the release arc: least +0.591 ns
  (``u_softbuf.u_bank0``, scan_shift at ff); 1.3's views have no such arc;
- sign-off of the candidate, timing only: setup -2.945 ns at ss in hprf
  and bprf (``u_cir.u_mem1`` dout0[13] to ``rdata[13]``; 112 and 64 of
  13,195 endpoints), hold +0.013 ns; slew over the 0.5 ns limit at 320 to
  384 pins at every corner, the worst at the SRAMs' read outputs (3.671 ns
  at ss, 0.620 ns at ff). The "100 C figures" column of the table scales
  the sibling macro's 100 C view on top of the characterized reads and no
  longer means what it meant for release 1.3's derived views.

The release arc's view form was tried first on one path
(``u_viterbi.u_surv_b1``'s ``rdata[9]`` at ff in hprf): with a second,
``rising_edge`` arc of 0.2 ns on dout0 (``runs/candidate-metal3v/release-arc-check.txt``), the timer's hold check of the read
data register took it (slack +0.014 ns, the arc derated to 0.190 ns),
where without it the worst hold through dout0 was +6.244 ns from the
falling edge; the setup path kept the falling-edge arc (+5.108 against
+5.110 ns).

What it means
-------------

Release 1.3 is signed off against views whose read delays are 3.6 to 3.9
times too short. On slow silicon its SRAM reads at 83.2 MHz fail. No
release 1.4 was made: the read is longer than the half period from the
falling edge less the clock's and the read wire's share, and the read data
return to 0 0.70 ns after the next rising edge at ff, so moving the capture
later cannot win the 1 to 3 ns needed at ss, and no spare can make the
read start earlier. The SRAM clock needs a shorter high phase (or another
read scheme), an all-layer change that was not started.

The layout picture of release 1.3 (``runs/layout-1.3.png``) is the
candidate's, which copies that layout.

Clock network rebuilt for the insertion budget
===============================================

The third whole sign-off run missed the core insertion (4.43 ns against
3.5), the skew (0.98 ns against 0.6) and the gain word (-1.04 ns) for one
cause. The latency of every stage, read by ``scripts/clock_stages.tcl``
on that routed database at ss with the late derate, put 2.16 ns before
the core root (full table in ``clock-stages/sign-off-3.txt``):

::

    hprf core latest sink, 4.431 ns           wire    cell  arrival
      port                clk_hi                               0.000
      trunk buffer        clkbuf_16          0.048   0.427     0.474
      rate mux  u_gate0   dlclkp_4           0.022   0.451     0.948
      rate mux  u_invert0 clkinv_4           0.001   0.132     1.080
      rate mux  u_join    nand2_8            0.001   0.155     1.236
      scan mux  u_gate0   dlclkp_4           0.001   0.375     1.613
      scan mux  u_invert0 clkinv_4           0.001   0.133     1.747
      scan mux  u_join    nand2_8            0.001   0.415     2.163
      three balance pads  clkbuf_2           0.006   0.822     2.988
      driver              clkbuf_16          0.001   0.447     3.436
      clock gate          sdlclkp_4          0.036   0.582     4.054
      leaf                clkbuf_16          0.001   0.373     4.429

The earliest core register was at 3.40 ns, the capture registers at 3.48
to 3.88 ns and the gain registers on the front tap behind five pads.

Changes
-------

Each change was judged at the tree with estimated wires and then on the
routed layout, one run after another on the placed database of the new
RTL.

- The glitch-free mux passes the clock through two NAND2 cells, each
  enabled by a latch that is open while its clock is low (RTL commit
  "Glitch-free mux with two NAND2 cells in the clock path"). The two
  muxes went from 1.69 to 0.80 ns, the core root from 2.16 to 1.32 ns.
- Clock gates drive their registers, split between copies of a gate by
  location where a bank is too heavy, so a gated branch has the depth of
  a plain one. The root drives root buffers, one for each direction.
- Clock nets that reach no register use a rule of twice the width and
  spacing on met3 and met4, and timing repair leaves them alone.
- The capture mux stands at the ``clk_hi`` pin, so the front tap no
  longer crosses the capture unit and back.
- The gain registers take the smallest scan flop, whose clock-to-output
  into the port buffer is 0.19 ns shorter than that of size 4.
- A band in front of the ``fe_data`` pins is kept half empty by global
  placement, for the hold delay cells.

Trials
------

At the tree, estimated wires (``7_cts.log``, ``make clock-stages``):

==================================== =========== =========== ===========
tree                                 clk_hi regs gain regs   setup / hold
==================================== =========== =========== ===========
new mux, gates behind leaves         2.52-3.29   2.71        n/a
gates direct, root unbuffered        2.94-3.61   3.02        -0.51 / n/a
gates direct, root buffers           2.34-2.84   2.46        0.00 / +0.10
==================================== =========== =========== ===========

Routed, extracted with the max rules (flow timing after the ECO stage,
project clock report; skew is over the mean of early and late arrival of
every ``clk_hi`` and ``clk_lo`` register):

=========================================== ========= ========= ======= =====================================
layout                                      gain word core max  skew    cause of the miss
=========================================== ========= ========= ======= =====================================
root buffers, capture mux at the centroid   -0.49     3.39      n/a     gain registers at 3.07 ns
capture mux at the pin, drivers split       -0.12     3.64      1.02    repair buffers on two far drivers
tree nets untouched by repair               -0.12     3.14      0.54    gain registers at 2.74 ns
front tap without pads (target -0.25 ns)    +0.06     3.15      0.85    front registers 0.7 ns ahead
smaller gate copies, front target -0.1 ns   +0.07     3.20      0.87    as above, tail not shorter
two front pads, size-1 gain registers       +0.05     3.10      0.55    none: clock report passes
=========================================== ========= ========= ======= =====================================

The second of these layouts was judged by sign-off as well (26 checks
passed): its setup slack was +0.031 ns in sign-off's own extraction,
against -0.12 ns in the flow's, and it failed DRC on two bar-shaped
contacts drawn by the first trunk rule (ct.1_b) and slew on the
``test_mode`` cone (28 pins over 0.75 ns at ss), both fixed since.

Between skew and the gain word there is little room. The front registers
must lead the latest register by less than 0.6 ns, and the gain word
needs them at about 2.6 ns on the routed layout, so the core's tail
(3.1 to 3.2 ns) decides both. Two pads on the front tap meet the skew
limit and the smaller gain registers meet the port budget. The last layout
(make gds at commit 35cedb9's flow, with the trunk rule on met3 and met4
and test_mode repaired) passed the clock report in every mode: core
insertion 3.03 ns (hprf), 3.08 (bprf) and 3.10 (scan_shift), capture
2.82 ns, APB 2.07 ns, skew 0.50 and 0.55 ns, and gating setup and hold
positive at both corners at both muxes (hold at least +0.137 ns, at ff).
Sign-off then passed every check but the record and the two stale
open-item rows of the gain word, with setup slack +0.196 ns and hold
+0.095 ns (fourth whole sign-off run).

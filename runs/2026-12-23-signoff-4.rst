Fourth whole sign-off run
=========================

The fourth routed layout is the last of the clock-network round
(``runs/2026-12-23-clock-network.rst``): the two-NAND2 mux, gates that
drive their registers, root buffers, the capture mux at the ``clk_hi``
pin, the trunk rule on met3 and met4, and the ECO stage after routing.
It was built by ``make gds`` with the flow of commit 35cedb9 and judged by
``signoff run signoff/stikine_demod.toml --record`` at commit baf0b9e,
whose changes since touch no layout input. Every check passed in hprf,
bprf and scan_shift at every corner.

::

    PASS  slack        72 of 72       PASS  electrical   28 of 28
    PASS  clocks       21 of 21       PASS  crossings    10 of 10
    PASS  routing       6 of 6        PASS  drc           3 of 3
    PASS  lvs          12 of 12       PASS  antenna       1 of 1
    PASS  equiv         6 of 6        PASS  rtl           7 of 7
    PASS  gatesim      24 of 24       PASS  mutants       2 of 2
    PASS  power         6 of 6        PASS  ir            2 of 2
    SIGNOFF PASS stikine_demod: 29 passed; not applicable: frozen,
    rebuilt, levels, faults, record

The run before it, on the same layout with the old open-item list, had
failed only ``slack`` (two gain-word rows with nothing left under them)
and ``record``.

========================== ============= ============= =============
figure                     third run     fourth run    limit
========================== ============= ============= =============
setup at ss, hprf / bprf   -1.041        +0.196        >= 0
setup at ss, scan_shift    +0.613        +1.789        >= 0
setup at tt, hprf          +1.279        +1.896        >= 0
hold at ff, all modes      +0.075        +0.095        >= 0
hold at ss / tt            +0.354/+0.141 +0.174/+0.164 >= 0
clock-pin slew at tt, ps   119.2         139.3         <= 150
port skew, ns              0.897         0.460
power (HPRF workload), mW  114.07        126.23
IR drop                    0.082%        0.072%        <= 3%
die area, um2              2,712,920     2,715,812     <= 2,740,000
cell area, um2             494,000       488,614
========================== ============= ============= =============

Power is now taken over the steady state of the workload's 336-byte HPRF
packet (53,444 to 86,283 ns of the run, 32.8 us), where the third run
averaged the whole run with its idle start; 62.2 mW of it is the SRAMs'
typical-only views, an estimate. The BPRF figure from its own run
(``stikine_demod_bprf_power.toml --only power``) is 88.7 mW.

The project's clock report on the routed database (ss, mean of early and
late arrival for the window and skew, late arrival for insertion):

::

    hprf  core     clk_hi  4774  min 2.389  mean 2.634  max 3.028
    hprf  capture  clk_hi  1108  min 2.388  mean 2.541  max 2.823
    hprf  apb      pclk     262  min 1.947  mean 1.961  max 2.068
    hprf  skew across clk_hi and clk_lo sinks 0.495 ns
    bprf  core     clk_lo  4774  min 2.443  mean 2.688  max 3.084
    bprf  skew across clk_hi and clk_lo sinks 0.549 ns
    scan_shift core clk_scan 4774 min 2.456 mean 2.701  max 3.098
    gating hold at ff, least: rate mux +0.359 ns, scan mux +0.137 ns
    clock_report: pass

The latency of every stage is in ``clock-stages/sign-off-4.txt``. The
gain registers are clocked at 2.69 ns (two front pads, front tap, leaf),
against 3.1 to 3.4 ns in the third run; the latest core register sits
behind root buffer, driver and gate at 3.03 ns. Sign-off's own
``clock_skew_ns`` (2.04 ns) spans every clocked pin, the mux
synchronizers on the bare port clocks included, and no limit applies to
it.

The project's checks on the routed netlist passed: latency 11 and 13
core cycles, no unknown control output after reset with ``clk_scan``
stopped, eight rate switches each way with no ``core_clk`` phase under
6.009 ns and all 16 packets decoded, and every chain shifts (549, 549,
951 x 4, 948, 218 flops). Starting utilization was 45.1% (408,180 um2 of
cells in 905,299 um2 beside the macros).

Not run on this layout: the hand-off views and their check, which the
release run builds.

Runs
====

One row per run that decided something. WNS and TNS are setup at the slow
corner (ss_100C_1v60) in the worst functional mode, hold at the fast corner
(ff_n40C_1v95); before the clock tree they are with ideal clocks. Overflow
is in gcell edges of global routing. Area is the standard-cell area.

=========== ============================ ================= ======== ======== ======= ========== ===== =========== =====================================
date        run                          stage reached     WNS ns   TNS ns   hold ns overflow   DRC   area mm2    record
=========== ============================ ================= ======== ======== ======= ========== ===== =========== =====================================
2026-12-23  first synthesis, FINGERS 6-8 synthesis         n/a      n/a      n/a     n/a        n/a   0.365       2026-12-23-synth-fingers.rst
2026-12-23  walls at 1.3 : 1             global route      -0.16    -0.4     +0.03   46,185     n/a   0.463       2026-12-23-floorplan.rst
2026-12-23  2 x 2 survivors, 1.1 : 1     detailed place    +0.45    0.0      -0.13   905        n/a   0.463       2026-12-23-floorplan.rst
2026-12-23  first whole sign-off         GDS, sign-off     -3.14    -23.7    +0.109  0          2     0.502       2026-12-23-signoff-1.rst
2026-12-23  clock tree trials            clock tree        -1.06    -7.5     +0.10   n/a        n/a   n/a         2026-12-23-clock-tree.rst
2026-12-23  second whole sign-off        GDS, sign-off     -0.99    -7.6     +0.084  0          0     0.497       2026-12-23-signoff-2.rst
2026-12-23  third whole sign-off         GDS, sign-off     -1.04    -7.9     +0.075  0          0     0.494       2026-12-23-signoff-3.rst
2026-12-23  NAND2 mux, tree trials       tree, routed x 6  -0.49    n/a      +0.05   0          0     0.489       2026-12-23-clock-network.rst
2026-12-23  fourth whole sign-off        GDS, sign-off     +0.196   0.0      +0.095  0          0     0.489       2026-12-23-signoff-4.rst
2026-12-23  release 1.0, clean clone     GDS, sign-off     +0.196   0.0      +0.095  0          0     0.489       2026-12-23-release.rst
2026-12-23  scan mux fix, gate load 0.04 GDS, clocks        +0.177   0.0      +0.100  0          0     n/a         2026-12-23-testmode.rst
2026-12-23  gate load 0.035, recorded    GDS, sign-off     +0.167   0.0      +0.094  0          0     0.492       2026-12-23-testmode.rst
2026-12-23  skew trials (2 layouts)      GDS, clock report n/a      n/a      n/a     0          n/a   n/a         2026-12-23-testmode.rst
2026-12-23  release 1.0.1, first build   GDS, sign-off     +0.167   0.0      +0.094  0          0     0.492       2026-12-23-release-1.0.1.rst
2026-12-23  skew trials (3 trees)        GDS, clock report n/a      n/a      n/a     0          n/a   n/a         2026-12-23-clock-trim.rst
2026-12-23  clock trim (ECO), recorded   GDS, sign-off     +0.156   0.0      +0.094  0          0     0.492       2026-12-23-clock-trim.rst
2026-12-24  power analysis of 1.0.1      analysis          n/a      n/a      n/a     n/a        n/a   0.492       2026-12-24-power-analysis.rst
2026-12-24  recovery trials (2 layouts)  GDS, power        -0.060   -0.1     +0.110  0          0     0.443-0.450 2026-12-24-power-recovery.rst
2026-12-24  release 1.1 layout, recorded GDS, sign-off     +0.216   0.0      +0.101  0          0     0.451       2026-12-24-power-recovery.rst
2026-12-24  release 1.1, clean clone     GDS, sign-off     +0.216   0.0      +0.101  0          0     0.451       2026-12-24-release-1.1.rst
2026-12-24  metal revision 1.1.1         ECO, sign-off     +0.216   0.0      +0.101  0          0     0.451       2026-12-24-metal-1.1.1.rst
2026-12-24  release 1.1.1, clean clone   ECO, sign-off     +0.216   0.0      +0.101  0          0     0.451       2026-12-24-release-1.1.1.rst
2026-12-24  metal revision 1.2           ECO, sign-off     +0.215   0.0      +0.101  0          0     0.451       2026-12-24-metal-1.2.rst
2026-12-24  release 1.2, clean clone     ECO, sign-off     +0.215   0.0      +0.101  0          0     0.451       2026-12-24-release-1.2.rst
2026-12-25  release 1.3, clean clone     ECO, sign-off     +0.215   0.0      +0.010  0          0     0.451       2026-12-25-release-1.3.rst
2026-12-25  1.3 under SRAM views per     timing only       -2.945   -143.2   +0.013  n/a        n/a   0.451       2026-12-25-sram-characterization.rst
            macro (candidate metal3v)
2026-12-25  2.0 run 1, soft ring on      ECO               -0.110   n/a      +0.100  0          0     n/a         2026-12-25-release-2.0.rst
            SRAM port 1
2026-12-25  2.0 run 2, interleaved ring  ECO, slack        +0.200   0.0      -0.102  0          0     n/a         2026-12-25-release-2.0.rst
            on port 0
2026-12-25  release 2.0 (runs 3, 4)      ECO, sign-off     +0.173   0.0      +0.093  0          0     0.450       2026-12-25-release-2.0.rst
2026-12-26  release 3.0, two-block       ECO, sign-off     +0.242   0.0      +0.083  0          0     0.462       2026-12-26-release-3.0.rst
            reorder buffer
=========== ============================ ================= ======== ======== ======= ========== ===== =========== =====================================

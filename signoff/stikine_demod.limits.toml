# stikine-demod: the specification's limits for the one flat level.
kind = "block"
kit = "sky130hd"
cells = 76000                      # ceiling: twice the planned 38,000 cells

[limits]
ir_drop_pct = 3.0                  # static drop per rail

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0
macro_mw.sky130_sram_1kbyte_1rw1r_8x1024_8 = 6.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# Clocks: 83.2, 41.6, 38.4 and 25 MHz; setup uncertainty 3% of each period, hold 50 ps
[[timing.clock]]
name = ["clk_hi"]
modes = ["hprf", "bprf", "scan_shift"]
period_ns = 12.019
uncertainty_ns = [0.05, 0.361]

[[timing.clock]]
name = ["clk_lo"]
modes = ["hprf", "bprf", "scan_shift"]
period_ns = 24.038
uncertainty_ns = [0.05, 0.721]

[[timing.clock]]
name = ["pclk"]
modes = ["hprf", "bprf", "scan_shift"]
period_ns = 26.042
uncertainty_ns = [0.05, 0.781]

[[timing.clock]]
name = ["clk_scan"]
modes = ["hprf", "bprf", "scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# West edge: front end on clk_hi, timed at the pin. The converter's retiming
# takes 65% of the period (7.813 ns), a little more than the stated 7.8 ns.
[[timing.port]]
name = ["fe_*"]
modes = ["hprf", "bprf"]
input_ns = [1.0, 7.813]
output_ns = [-0.5, 7.813]
against = "pin"

# North edge: CIR port on clk_hi
[[timing.port]]
name = ["cir_*"]
modes = ["hprf", "bprf"]
input_ns = [0.0, 5.4]

# East edge: APB3 and payload stream on pclk
[[timing.port]]
name = ["apb_*"]
modes = ["hprf", "bprf"]
input_ns = [0.0, 10.4]
output_ns = [0.0, 10.4]

[[timing.port]]
name = ["pl_*"]
modes = ["hprf", "bprf"]
input_ns = [0.0, 13.0]
output_ns = [0.0, 13.0]

# South edge: scan on clk_scan, 40% of its period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["scan_shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# Net rates after the downstream RS(63,55), from FIGURE lines of the bench
[[goal]]
figure = "bench_hprf_mbps"
min = 27.2

# 6.81 Mb/s is the rounded rate: 7.8 Mb/s x 55/63 = 6.8095
[[goal]]
figure = "bench_bprf_mbps"
min = 6.809

# Outline at RTL freeze: 45% starting utilization of 405,561 um2 of cells
# around 1.738 mm2 of macros gives a 2.641 mm2 core and a 1,725.6 x 1,572.2 um
# die (2,712,920 um2); 1% covers the cells of the last justified RTL changes
[[goal]]
figure = "die_area_um2"
max = 2740000

# Power and area recovery after release 1.0.1 (HPRF workload 127.34 mW, of
# which 48 mW is the SRAM allowance above; placed standard cells 491,594 um2).
# Power 10% below that release, cell area 5% below it.
[[goal]]
figure = "power_mw"
max = 114.6

[[goal]]
figure = "cell_area_um2"
max = 467000

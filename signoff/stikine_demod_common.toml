# Modes, ports, SRAM pins, crossings and allowances of the one flat level, the same
# for the base layers and every metal revision

# Each configuration names its constraints folder in [vars]
[[mode]]
name = "hprf"
sdc = ["$constraints/hprf.sdc"]

[[mode]]
name = "bprf"
sdc = ["$constraints/bprf.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["$constraints/scan_shift.sdc"]

# The limits budget the functional ports in hprf and bprf and the scan ports
# in scan_shift. Every port still needs a delay in the other modes, on the
# clock that times it there, so these give it 40% of that clock's period.
[[timing.port]]
name = ["fe_*", "cir_*", "apb_*", "pl_*"]
modes = ["scan_shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["hprf", "bprf"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# The SRAMs' address and mask pins carry a 0.04 ns slew limit that no cell
# meets at ss from outside the 10 um keep-out (46 ps from the best driver).
# They are held to the SDC's transition limit instead.
[[timing.macro_pin]]
name = ["*u_sram/addr0*", "*u_sram/wmask0*", "*u_sram/addr1*"]
reason = "the SRAM's 0.04 ns slew limit on address and mask pins is met by no kit cell at ss from outside the keep-out; port 1 is deselected and its address tied low"

# Chain tails into the scan outputs, ahead of the other entries, which would take them first
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out*"]
reason = "the chain tails drive scan_out, which the tester samples only in scan shift, where every register runs on clk_scan"

# Crossings between pclk and the RF clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_capture.cap_busy", "u_capture.cfg_ack", "u_capture.cfg_valid", "u_capture.ev_delay_short", "u_capture.ev_reset_abort", "u_capture.ev_start_rejected", "u_cir.ev_cir_dropped", "u_picker.done", "u_sequencer.core_busy", "u_sequencer.ev_overflow", "u_sequencer.ev_packet_done", "u_clocks.rate_lo_active", "u_clocks.rate_switching", "u_regs.cfg_req", "u_payload.u_fifo.wr_gray", "u_payload.u_fifo.rd_gray"]
reason = "status levels and event toggles, each from one register into a two-stage synchronizer; the configuration request toggle; the FIFO's Gray-coded pointers"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_shadow"]
reason = "the configuration is held while its request toggle is in flight, and the capture side loads it when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_picker.span_start", "u_picker.peak"]
reason = "held from the picker's end to the next packet, and taken on the APB side when the synchronized picker_done rises"

[[crossing]]
scheme = "qualified"
from = ["u_payload.u_fifo.entry"]
reason = "FIFO words, read through a select that follows the synchronized Gray write pointer"

[[crossing]]
scheme = "reset"
from = ["rf_rst_n", "presetn"]
reason = "asserted asynchronously and released through a reset synchronizer on each clock that the pin serves"

# Ports that the register map leaves unused
[[allow]]
what = "constant_output"
names = ["apb_prdata[26]", "apb_prdata[27]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "no register has these bits: the ID value holds them at 0 and every other field lies below bit 26"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the widest writable field is PAYLOAD_DELAY[17:0], so no register takes bits 18 to 31 of a write"

# Enable latches of the glitch-free clock muxes
[[allow]]
what = "latch"
names = ["u_clocks.u_rate_mux.u_hold0", "u_clocks.u_rate_mux.u_hold1", "u_clocks.u_scan_mux.u_hold0", "u_clocks.u_scan_mux.u_hold1"]
reason = "each mux input's enable comes out of a latch that is open only while that clock is low, so the enable never changes during a high phase and the NAND2 gate passes whole phases"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after the floorplan; scan_out is tied low in the RTL"

# Power over the steady state of the workload run's 336-byte HPRF packet at
# 27.2 Mb/s, the window of its net rate, which the run prints as
# power_from_ns and power_to_ns. The mode (the first, hprf) and the run (the
# one named *workload*) are the defaults, so that the BPRF power
# configuration can set its own.
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"

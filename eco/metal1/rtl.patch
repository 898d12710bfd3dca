diff --git a/rtl/stikine_demod.sv b/rtl/stikine_demod.sv
index 4251fbe..1022245 100644
--- a/rtl/stikine_demod.sv
+++ b/rtl/stikine_demod.sv
@@ -66,6 +66,7 @@ module stikine_demod
   logic ev_overflow;
   logic ev_packet_done;
   logic ev_reset_close;
+  logic draining;
 
   // picker and CIR store
   logic          picker_start;
@@ -321,7 +322,8 @@ module stikine_demod
     .pl_data        (pl_data),
     .pl_valid       (pl_valid),
     .pl_last        (pl_last),
-    .ev_reset_close (ev_reset_close)
+    .ev_reset_close (ev_reset_close),
+    .draining       (draining)
   );
 
   stikine_regs u_regs (
@@ -353,7 +355,8 @@ module stikine_demod
     .ev_cir_dropped    (ev_cir_dropped),
     .ev_overflow       (ev_overflow),
     .ev_packet_done    (ev_packet_done),
-    .ev_reset_close    (ev_reset_close)
+    .ev_reset_close    (ev_reset_close),
+    .draining          (draining)
   );
 
   // chains are stitched after placement and reconnect these outputs
diff --git a/rtl/stikine_payload.sv b/rtl/stikine_payload.sv
index 409bf41..7d682bb 100644
--- a/rtl/stikine_payload.sv
+++ b/rtl/stikine_payload.sv
@@ -3,7 +3,10 @@
 // adds a closing byte, and when rf_rst_n alone empties the FIFO the output stage first lets the held
 // byte go, then sends its own closing byte once the pclk end of the FIFO has left reset. The output
 // stage loads nothing from the FIFO until that end has left reset and the closing byte, if any, has
-// been taken.
+// been taken. DRAINING tells software that the stream still holds bytes of a packet: a byte offered on the
+// port, a packet open on the stream (its last byte or closing byte not yet taken), or a byte in the FIFO that
+// the pclk end sees. It reads from the output stage's registers and the FIFO's read-side pointers alone, so
+// that it could be added to the released layout in metal.
 module stikine_payload (
   input  logic       core_clk,
   input  logic       xrst_core_n,
@@ -19,7 +22,8 @@ module stikine_payload (
   output logic [7:0] pl_data,
   output logic       pl_valid,
   output logic       pl_last,
-  output logic       ev_reset_close
+  output logic       ev_reset_close,
+  output logic       draining
 );
 
   logic       wr_en;
@@ -90,6 +94,7 @@ module stikine_payload (
   assign open_after = taken ? ~pl_last : stream_open;
   assign load_close = hold & fifo_live & open_after & (~pl_valid | taken);
   assign rd_en = ~hold & (~pl_valid | taken);
+  assign draining = pl_valid | stream_open | rd_valid;
 
   always_ff @(posedge apb_clk or negedge apb_rst_n) begin
     if (!apb_rst_n) begin
diff --git a/rtl/stikine_regs.sv b/rtl/stikine_regs.sv
index 6d6517a..6c05562 100644
--- a/rtl/stikine_regs.sv
+++ b/rtl/stikine_regs.sv
@@ -33,7 +33,8 @@ module stikine_regs
   input  logic        ev_cir_dropped,
   input  logic        ev_overflow,
   input  logic        ev_packet_done,
-  input  logic        ev_reset_close
+  input  logic        ev_reset_close,
+  input  logic        draining
 );
 
   localparam logic [3:0] IDX_ID = 4'd0;
@@ -49,7 +50,8 @@ module stikine_regs
   localparam logic [3:0] IDX_PACKETS = 4'd10;
   localparam logic [3:0] IDX_CIR_PEAK = 4'd11;
 
-  localparam logic [31:0] ID_VALUE = 32'h5354_0100;
+  // The low byte counts metal revisions of the 1.1 base layers: 0x01 is the first, which adds STATUS.DRAINING.
+  localparam logic [31:0] ID_VALUE = 32'h5354_0101;
 
   // register fields
   logic        ctrl_enable;
@@ -85,7 +87,7 @@ module stikine_regs
   logic picker_done_sync;
   logic picker_done_last;
   logic status_busy;
-  logic [4:0] status;
+  logic [5:0] status;
 
   // events
   localparam int EVENTS = 6;
@@ -136,7 +138,7 @@ module stikine_regs
       IDX_SCRAMBLE_SEED: apb_prdata = {17'd0, scramble_seed};
       IDX_AGC: apb_prdata = {16'd0, agc_target, agc_init};
       IDX_DFE: apb_prdata = {20'd0, soft_shift, dfe_step, 3'd0, dfe_enable};
-      IDX_STATUS: apb_prdata = {27'd0, status};
+      IDX_STATUS: apb_prdata = {26'd0, status};
       IDX_ERRORS: apb_prdata = {27'd0, errors};
       IDX_PACKETS: apb_prdata = {16'd0, packets};
       IDX_CIR_PEAK: apb_prdata = {6'd0, cir_span, 6'd0, cir_peak};
@@ -192,7 +194,8 @@ module stikine_regs
   // rate register, so that software polling STATUS never sees an idle gap between the two.
   assign status_switching = switching_sync | (rate_bprf ^ rate_active_sync);
 
-  assign status = {picker_done_sync, cfg_valid_sync, status_switching, rate_active_sync, status_busy};
+  // DRAINING comes straight from the payload stream's output stage, which is on this clock
+  assign status = {draining, picker_done_sync, cfg_valid_sync, status_switching, rate_active_sync, status_busy};
 
   // event toggles
   assign toggle_in = {ev_packet_done, ev_overflow, ev_cir_dropped, ev_reset_abort, ev_start_rejected, ev_delay_short};

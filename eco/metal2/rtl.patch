diff --git a/rtl/stikine_capture.sv b/rtl/stikine_capture.sv
index 17ee03c..7ba979d 100644
--- a/rtl/stikine_capture.sv
+++ b/rtl/stikine_capture.sv
@@ -97,11 +97,15 @@ module stikine_capture
 
   // After a reset the configuration counts as valid only once the rate register holds its rate
   // and the core clock has switched to it, so that no fe_start runs at a rate left by the reset.
+  logic cfg_valid_next;
+
+  assign cfg_valid_next = cfg_valid | (cfg_arrived & (rate_lo == cfg_q.rate_lo) & (rate_lo_active == rate_lo));
+
   always_ff @(posedge clk or negedge xrst_n) begin
     if (!xrst_n)
       cfg_valid <= 1'b0;
-    else if (cfg_arrived && (rate_lo == cfg_q.rate_lo) && (rate_lo_active == rate_lo))
-      cfg_valid <= 1'b1;
+    else
+      cfg_valid <= cfg_valid_next;
   end
 
   stikine_clock_gate u_cfg_gate (
@@ -154,6 +158,9 @@ module stikine_capture
   logic               at_check_q;
   logic               at_first_q;
   logic [2:0]         first_phase;
+  logic               valid_q;
+  logic               start_valid_q;
+  logic               refused_q;
 
   assign accept = start_q & cfg_q.enable & cfg_valid & (cfg_q.length != 10'd0) & ~cap_busy & ~core_busy;
   assign reject = start_q & ~accept;
@@ -166,7 +173,7 @@ module stikine_capture
 
   // The core sees the same reset without our synchronizer's delay and may end
   // its packet first, so a packet that ended in the last two cycles counts as cut.
-  assign abort_hit = ~xrst_sync & (cap_busy | (|busy_history_q));
+  assign abort_hit = ~xrst_sync & (cap_busy | (|busy_history_q) | refused_q);
 
   assign run = (first | ((state_q == RUN) & ~ending)) & ~abort_now;
 
@@ -235,6 +242,17 @@ module stikine_capture
     end
   end
 
+  // presetn clears the configuration at once, also between the edge that
+  // samples fe_start and the one that judges it. A start sampled with a valid
+  // configuration and not taken, by the edge after it is judged, counts as a
+  // packet cut by the reset if the configuration is gone by then. The flag is
+  // held until the synchronizer sees the reset, which sets abort_pending_q.
+  always_ff @(posedge clk) begin
+    valid_q       <= cfg_valid_next;
+    start_valid_q <= start_q & valid_q;
+    refused_q     <= refused_q ? xrst_sync : (start_valid_q & ~cap_busy & ~cfg_valid);
+  end
+
   // chip countdowns: delay_left is PAYLOAD_DELAY and align_left is E + 5, less
   // the first chip of the word now in the port register; each compare is made
   // a cycle ahead, so that the barrel select starts from registers
diff --git a/rtl/stikine_regs.sv b/rtl/stikine_regs.sv
index 6c05562..01d145b 100644
--- a/rtl/stikine_regs.sv
+++ b/rtl/stikine_regs.sv
@@ -51,7 +51,7 @@ module stikine_regs
   localparam logic [3:0] IDX_CIR_PEAK = 4'd11;
 
   // The low byte counts metal revisions of the 1.1 base layers: 0x01 is the first, which adds STATUS.DRAINING.
-  localparam logic [31:0] ID_VALUE = 32'h5354_0101;
+  localparam logic [31:0] ID_VALUE = 32'h5354_0102;
 
   // register fields
   logic        ctrl_enable;

diff --git a/tb/stikine_tb.sv b/tb/stikine_tb.sv
index 6789cd8..919243e 100644
--- a/tb/stikine_tb.sv
+++ b/tb/stikine_tb.sv
@@ -2089,10 +2089,14 @@ module stikine_tb;
     int refusal;
 
     set_rate(1'b1);
-    for (int round = 0; round < 12; round++) begin
+    for (int round = 0; round < 24; round++) begin
       pulse_reset(1'b1, 1'b0, 100.0 + $urandom_range(0, 50000) / 1000.0, 0.0, 1'b0);
       released = $realtime;
       valid_reads = 0;
+      // Reads two cycles apart start at the first pclk edge after the release, and in every other round one cycle
+      // later, so that they meet the switch's end at every phase
+      if (round % 2 == 1)
+        pclk_cycles(1);
       while (valid_reads < 6) begin
         apb_access(1'b0, REG_STATUS, 32'h0, status, error, 1'b1);
         // PSLVERR before pclk edge status_bound_rf after the release, none from it
@@ -4491,8 +4495,40 @@ module stikine_tb;
     clear_errors();
   endtask
 
+  // The longest HPRF packet behind the 767-cycle consumer, at the shortest PAYLOAD_DELAY and with the equalizer off
+  task automatic no_loss_longest();
+    logic [31:0] saved_delay;
+    logic [31:0] saved_seed;
+    logic [31:0] saved_agc;
+    logic [31:0] saved_dfe;
+    saved_delay = model_reg[REG_PAYLOAD_DELAY >> 2];
+    saved_seed = model_reg[REG_SCRAMBLE_SEED >> 2];
+    saved_agc = model_reg[REG_AGC >> 2];
+    saved_dfe = model_reg[REG_DFE >> 2];
+    if (rate_bprf)
+      set_rate(1'b0);
+    do
+      new_channel(9, 200);
+    while (channel_count != 2);
+    program_cir();
+    reg_write(REG_PAYLOAD_DELAY, 32'(PICKER_CHIPS));
+    reg_write(REG_SCRAMBLE_SEED, 32'h5731);
+    reg_write(REG_AGC, 32'h1088);
+    reg_write(REG_DFE, 32'h570);
+
+    pattern_767();
+    pattern_check("767-cycle", 1'b1);
+    no_loss_packet(1023, "767-cycle consumer");
+
+    // Configuration of the packets that follow
+    reg_write(REG_PAYLOAD_DELAY, saved_delay);
+    reg_write(REG_SCRAMBLE_SEED, saved_seed);
+    reg_write(REG_AGC, saved_agc);
+    reg_write(REG_DFE, saved_dfe);
+  endtask
+
   // No-loss rule of release 2.0: HPRF 400 bytes behind the rule's 767-cycle consumer, then random consumers that keep
-  // the rule, with 370-byte packets in HPRF and in BPRF
+  // the rule, with 370-byte packets in HPRF and in BPRF, and last a 1,023-byte HPRF packet behind the 767-cycle one
   task automatic test_no_loss();
     ready_percent = 100;
     stall = 1'b0;
@@ -4520,6 +4556,7 @@ module stikine_tb;
       end
     end
     set_rate(1'b0);
+    no_loss_longest();
     reg_write(REG_DFE, reset_value(REG_DFE));
     run_packet(16, 0);
   endtask
diff --git a/tb/stikine_tb_pkg.sv b/tb/stikine_tb_pkg.sv
index 2bdd1dc..d37097e 100644
--- a/tb/stikine_tb_pkg.sv
+++ b/tb/stikine_tb_pkg.sv
@@ -17,7 +17,7 @@ package stikine_tb_pkg;
   localparam logic [11:0] REG_CIR_PEAK = 12'h02C;
 
   // Release 2.0; +id=HEX expects another release's ID
-  localparam logic [31:0] ID_VALUE = 32'h5354_0200;
+  localparam logic [31:0] ID_VALUE = 32'h5354_0300;
 
   // STATUS and ERRORS bits
   localparam int ST_BUSY = 0;
diff --git a/tb/unit/regs_tb.sv b/tb/unit/regs_tb.sv
index 3ee0f03..bf9192c 100644
--- a/tb/unit/regs_tb.sv
+++ b/tb/unit/regs_tb.sv
@@ -19,7 +19,7 @@ module regs_tb;
   localparam logic [11:0] A_PACKETS = 12'h028;
   localparam logic [11:0] A_CIR_PEAK = 12'h02C;
 
-  localparam logic [31:0] ID_VALUE = 32'h5354_0200;
+  localparam logic [31:0] ID_VALUE = 32'h5354_0300;
 
   logic clk = 1'b0;
   logic cap_clk = 1'b0;
diff --git a/tb/unit/viterbi_tb.sv b/tb/unit/viterbi_tb.sv
index 6ee16b3..0761e55 100644
--- a/tb/unit/viterbi_tb.sv
+++ b/tb/unit/viterbi_tb.sv
@@ -467,10 +467,11 @@ module viterbi_tb;
     run_packet(1, 120, 50, 20, 3, 8, 2, 208, 0);
     run_packet(0, 1023, 50, 20, 3, 4, 0, 0, 0);
 
-    // a stall long enough that the ACS waits for the traceback, without loss
+    // a stall long enough that the ACS waits for the traceback, without loss: two blocks wait in the
+    // reorder banks and two in the survivors, and the ring must not fill
     expect_stall = 1;
-    run_packet(0, 400, 50, 20, 3, 4, 3, 600, 0);
-    run_packet(1, 200, 50, 20, 3, 8, 3, 2500, 0);
+    run_packet(0, 400, 50, 20, 3, 4, 3, 2500, 0);
+    run_packet(1, 200, 50, 20, 3, 8, 3, 6000, 0);
     expect_stall = 0;
 
     // aborts: during the input, during the flush, and a long stall into overflow

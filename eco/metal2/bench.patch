diff --git a/design.json b/design.json
index 99f0eb8..0c267ae 100644
--- a/design.json
+++ b/design.json
@@ -90,8 +90,8 @@
       "+test=stall +seed=16 +end_bprf=2of4",
       "+test=reset_rf +seed=17 +end_hprf=1of2",
       "+test=reset_rf +seed=27 +end_hprf=2of2",
-      "+test=reset_apb +seed=18",
-      "+test=reset_sweep +seed=19",
+      "+test=reset_apb +seed=18 +then=presetn_start_bprf",
+      "+test=reset_sweep +seed=19 +then=presetn_start_hprf",
       "+test=cases +seed=20"
     ]
   },
diff --git a/tb/runs.txt b/tb/runs.txt
index 03e96f5..af49999 100644
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -7,6 +7,6 @@
 +test=stall +seed=16 +end_bprf=2of4
 +test=reset_rf +seed=17 +end_hprf=1of2
 +test=reset_rf +seed=27 +end_hprf=2of2
-+test=reset_apb +seed=18
-+test=reset_sweep +seed=19
++test=reset_apb +seed=18 +then=presetn_start_bprf
++test=reset_sweep +seed=19 +then=presetn_start_hprf
 +test=cases +seed=20
diff --git a/tb/stikine_tb.sv b/tb/stikine_tb.sv
index 7146c29..dfd30c2 100644
--- a/tb/stikine_tb.sv
+++ b/tb/stikine_tb.sv
@@ -2508,14 +2508,156 @@ module stikine_tb;
     test_abort_window_rf(4);
   endtask
 
+  // presetn alone around the clk_hi edge that samples fe_start (E0), at every ns from two cycles before it to four
+  // after. The start is refused without a flag for a fall more than 7 ns before E0, and cut with RESET_ABORT for one
+  // after it; either outcome is allowed between. A start refused for a reason of its own (CTRL.ENABLE
+  // low, PAYLOAD_LEN 0) gets RESET_ABORT only up to two edges after E0 (E2), with the same window around E2.
+  task automatic test_presetn_start(input bit bprf);
+    realtime offsets[$];
+    int kinds[$];
+    realtime period;
+    realtime edge_at;
+    realtime sample_at;
+    realtime sampled_at;
+    realtime fall;
+    int zone;
+    int length;
+    logic [7:0] gain_before;
+    logic [31:0] first_data;
+    bit first_error;
+    logic [31:0] data;
+    bit error;
+    realtime refused_offsets[11];
+    string kind_names[3];
+    kind_names = '{"start to be accepted", "CTRL.ENABLE low", "PAYLOAD_LEN 0"};
+
+    ready_percent = 100;
+    new_channel(9, 16);
+    program_cir();
+    if (rate_bprf != bprf)
+      set_rate(bprf);
+    run_packet(2, 0);
+
+    // clk_hi period as simulated
+    @(posedge clk_hi);
+    edge_at = $realtime;
+    @(posedge clk_hi);
+    period = $realtime - edge_at;
+    refused_offsets = '{-2.0 * period, -5.0, 2.0, 7.0, period - 1.0, period, period + 1.0, 2.0 * period - 5.0,
+                        2.0 * period + 2.0, 3.0 * period, 4.0 * period};
+
+    // Falls from the sampling edge
+    offsets.push_back(-2.0 * period);
+    kinds.push_back(0);
+    for (int step = -24; step <= 48; step++) begin
+      offsets.push_back(real'(step));
+      kinds.push_back(0);
+    end
+    offsets.push_back(4.0 * period);
+    kinds.push_back(0);
+    for (int kind = 1; kind <= 2; kind++) begin
+      foreach (refused_offsets[n]) begin
+        offsets.push_back(refused_offsets[n]);
+        kinds.push_back(kind);
+      end
+    end
+
+    foreach (offsets[n]) begin
+      // Configuration in place, and CFG_VALID high
+      length = $urandom_range(1, 40);
+      stage_packet(length, 0);
+      if (kinds[n] == 1)
+        reg_write(REG_CTRL, 32'h0);
+      else if (kinds[n] == 2)
+        reg_write(REG_PAYLOAD_LEN, 32'h0);
+      settle_config();
+      wait_cir_written();
+      wait_status(ST_CFG_VALID, 1'b1, CFG_VALID_NS, "CFG_VALID before the start");
+      gain_before = fe_gain;
+
+      // fe_start driven after the edge before sample_at, and presetn alone for its minimum length from the fall. A
+      // read set up at once after the release completes at the third pclk edge, on the reset values.
+      @(posedge clk_hi);
+      sample_at = $realtime + 3.0 * period;
+      fall = sample_at + offsets[n];
+      sampled_at = -1.0;
+      fork
+        begin
+          wait_until(sample_at - 1.5 * period);
+          start_accept = 1'b0;
+          start_request = 1'b1;
+          wait (fe_start === 1'b1);
+          @(posedge clk_hi);
+          sampled_at = $realtime;
+        end
+        begin
+          wait_until(fall);
+          presetn = 1'b0;
+          on_apb_assert();
+          #(105.0);
+          presetn = 1'b1;
+          apb_access(1'b0, REG_PACKETS, 32'h0, first_data, first_error, 1'b1);
+        end
+      join
+      if (sampled_at < 0.0 || sampled_at - sample_at > 0.01 || sample_at - sampled_at > 0.01)
+        fail($sformatf("bench: fe_start sampled at %0.3f ns, planned at %0.3f ns", sampled_at, sample_at));
+      if (first_error || first_data !== 32'h0)
+        fail($sformatf("apb_prdata: PACKETS 0x%08x, pslverr %0b, in the first cycle after presetn, expected 0", first_data,
+                       first_error));
+
+      // RESET_ABORT by the zone of the fall, and no other flag
+      pclk_cycles(20);
+      if (offsets[n] < -7.0 || (kinds[n] != 0 && offsets[n] > 2.0 * period))
+        zone = 2;
+      else if (offsets[n] <= 0.0 || (kinds[n] != 0 && offsets[n] >= 2.0 * period - 7.0))
+        zone = 1;
+      else
+        zone = 0;
+      reg_read(REG_ERRORS, data, error);
+      if (error)
+        fail("apb_pslverr: read of ERRORS after presetn");
+      zone_judge(zone, data[ER_RESET_ABORT], "presetn", fall, $sformatf("%0.3f ns from the edge that samples fe_start, %s",
+                 offsets[n], kind_names[kinds[n]]));
+      expect_errors[ER_RESET_ABORT] = (zone == 1) ? data[ER_RESET_ABORT] : (zone == 0);
+      check_counters();
+      check_config_registers();
+
+      // A refused start has no other effect, so fe_gain holds
+      if (zone == 2 && fe_gain !== gain_before)
+        fail($sformatf("fe_gain: 0x%02x after presetn met a refused start, 0x%02x before", fe_gain, gain_before));
+
+      // A picker run of the cut packet finishes, and the core returns to HPRF
+      picker_free_at = sample_at + (PICKER_CYCLES + 40) * period;
+      wait_picker();
+      rate_bprf = 1'b0;
+      if (bprf) begin
+        wait_status(ST_RATE_BPRF, 1'b0, SWITCH_NS, "RATE_BPRF back to HPRF");
+        wait_status(ST_SWITCHING, 1'b0, SWITCH_NS, "SWITCHING after presetn");
+      end
+      wait_status(ST_CFG_VALID, 1'b1, CFG_VALID_NS, "CFG_VALID after presetn");
+      check_counters();
+      recover(bprf);
+      picker_expect = 1;
+      check_after_reset();
+      check_peak();
+      clear_errors();
+
+      // The next packet decodes
+      run_packet($urandom_range(1, 4), 0);
+    end
+    zone_summary("presetn at fe_start");
+    run_packet(16, 0);
+  endtask
+
   // Model cases back to back. The first is a noisy one, so that its bytes also depend on the decoder's start state
-  // after reset, and the later noisy ones follow packets of either rate.
+  // after reset, and the later noisy ones follow packets of either rate. The equalizer cases at STEP 6 expect the
+  // model's wrong bytes, and each is followed by a case at another DFE setting.
   task automatic test_cases();
     string names[$];
     names = '{"hprf_start_noisy_16", "hprf_early_noisy_24", "hprf_tie_16", "hprf_noisy_96", "bprf_noisy_96", "hprf_early_noisy_32",
-              "hprf_multipath_noisy_112", "bprf_16", "bprf_multipath_noisy_112", "hprf_noisy_128", "hprf_16", "hprf_256",
-              "bprf_32", "hprf_36_nodfe", "bprf_multipath_24", "hprf_multipath_64", "bprf_peak_start_16",
-              "hprf_peak_end_16"};
+              "hprf_multipath_noisy_112", "bprf_16", "bprf_multipath_noisy_112", "step6/hprf_clean_32", "hprf_noisy_128",
+              "hprf_16", "step6/hprf_multipath_32", "hprf_256", "bprf_32", "step6/hprf_noisy_48", "hprf_36_nodfe",
+              "bprf_multipath_24", "hprf_multipath_64", "bprf_peak_start_16", "hprf_peak_end_16"};
     ready_percent = 100;
     foreach (names[n]) begin
       ready_percent = (n % 3 == 2) ? 60 : 100;
@@ -2641,6 +2783,8 @@ module stikine_tb;
       "reset_rf": test_reset_rf();
       "reset_apb": test_reset_apb();
       "reset_sweep": test_reset_sweep();
+      "presetn_start_hprf": test_presetn_start(1'b0);
+      "presetn_start_bprf": test_presetn_start(1'b1);
       "cases": test_cases();
       "drain_cut": test_drain_cut();
       "test_mode": test_test_mode();
diff --git a/tb/stikine_tb_pkg.sv b/tb/stikine_tb_pkg.sv
index 80fc62f..df8996f 100644
--- a/tb/stikine_tb_pkg.sv
+++ b/tb/stikine_tb_pkg.sv
@@ -16,7 +16,7 @@ package stikine_tb_pkg;
   localparam logic [11:0] REG_PACKETS = 12'h028;
   localparam logic [11:0] REG_CIR_PEAK = 12'h02C;
 
-  localparam logic [31:0] ID_VALUE = 32'h5354_0101;
+  localparam logic [31:0] ID_VALUE = 32'h5354_0102;
 
   // STATUS and ERRORS bits
   localparam int ST_BUSY = 0;
diff --git a/tb/unit/regs_tb.sv b/tb/unit/regs_tb.sv
index 222abe0..b6d7ddd 100644
--- a/tb/unit/regs_tb.sv
+++ b/tb/unit/regs_tb.sv
@@ -244,7 +244,7 @@ module regs_tb;
   logic [31:0] model [12];
 
   task automatic model_reset();
-    model[0] = 32'h5354_0101;
+    model[0] = 32'h5354_0102;
     model[1] = 32'h0;
     model[2] = 32'h0;
     model[3] = 32'd16;
@@ -372,7 +372,7 @@ module regs_tb;
     write_reg(A_STATUS, 32'hffff_ffff, 1'b0);
     write_reg(A_PACKETS, 32'hffff_ffff, 1'b0);
     write_reg(A_CIR_PEAK, 32'hffff_ffff, 1'b0);
-    check_reg(A_ID, 32'h5354_0101, 1'b0);
+    check_reg(A_ID, 32'h5354_0102, 1'b0);
 
     // STATUS.DRAINING follows the payload stream's level in the same cycle, with no synchronizer
     draining = 1'b1;
@@ -540,7 +540,7 @@ module regs_tb;
       #1;
       penable = 1'b1;
       @(posedge clk);
-      if (prdata !== 32'h5354_0101 || pslverr !== 1'b0 || pready !== 1'b1)
+      if (prdata !== 32'h5354_0102 || pslverr !== 1'b0 || pready !== 1'b1)
         fail("access in the first cycle after presetn");
       #1;
       psel = 1'b0;

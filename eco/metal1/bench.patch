diff --git a/design.json b/design.json
index 65c3cd2..99f0eb8 100644
--- a/design.json
+++ b/design.json
@@ -82,11 +82,11 @@
     "timescale": "1ns/1ps",
     "plusargs": [
       "+test=workload +seed=11 +end_bprf=1of4",
-      "+test=bprf +seed=12",
+      "+test=bprf +seed=12 +then=test_mode",
       "+test=short +seed=13 +end_bprf=3of4",
       "+test=short +seed=23 +end_bprf=4of4",
       "+test=switch +seed=14 +scan_clock=0",
-      "+test=errors +seed=15",
+      "+test=errors +seed=15 +then=drain_cut",
       "+test=stall +seed=16 +end_bprf=2of4",
       "+test=reset_rf +seed=17 +end_hprf=1of2",
       "+test=reset_rf +seed=27 +end_hprf=2of2",
diff --git a/tb/runs.txt b/tb/runs.txt
index dc6d88a..03e96f5 100644
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -1,9 +1,9 @@
 +test=workload +seed=11 +end_bprf=1of4
-+test=bprf +seed=12
++test=bprf +seed=12 +then=test_mode
 +test=short +seed=13 +end_bprf=3of4
 +test=short +seed=23 +end_bprf=4of4
 +test=switch +seed=14 +scan_clock=0
-+test=errors +seed=15
++test=errors +seed=15 +then=drain_cut
 +test=stall +seed=16 +end_bprf=2of4
 +test=reset_rf +seed=17 +end_hprf=1of2
 +test=reset_rf +seed=27 +end_hprf=2of2
diff --git a/tb/stikine_tb.sv b/tb/stikine_tb.sv
index f370102..7146c29 100644
--- a/tb/stikine_tb.sv
+++ b/tb/stikine_tb.sv
@@ -66,12 +66,14 @@ module stikine_tb;
 
   // Run settings
   string   test_name;
+  string   then_name;
   int      seed;
   realtime hi_period;
   realtime pclk_period;
   realtime pclk_phase;
   realtime scan_period;
   int      scan_clock_on;
+  bit      pclk_hold;
   realtime watchdog_ns;
   int      errors;
   bit      bench_ready;
@@ -105,6 +107,9 @@ module stikine_tb;
       begin
         #(pclk_phase);
         forever begin
+          // pclk may be stopped in test mode, low
+          if (pclk_hold)
+            wait (!pclk_hold);
           pclk = 1'b1;
           #(pclk_period / 2.0);
           pclk = 1'b0;
@@ -181,6 +186,24 @@ module stikine_tb;
   realtime last_offered_at;
   bit      ready_full;
 
+  // pclk edge at which the design first sampled the byte now or last offered (pl_valid high after an edge without a
+  // held byte), and that byte
+  realtime     offer_seen_at;
+  logic [7:0]  offer_seen_data;
+  logic        offer_seen_last;
+
+  // STATUS.DRAINING checks: reads that fixed it and reads that left it free; close count of the packet whose stream
+  // must hold DRAINING high since a read showed BUSY low (0 none); access-phase end of the first read that showed
+  // BUSY low for the latest packet, and which packet that was
+  int      drain_exact;
+  int      drain_free;
+  int      drain_watch_target;
+  realtime busy_low_read_at;
+  int      busy_low_packet;
+
+  // RESET_ABORT zone of the last presetn alone from do_pulse_reset: 0 required, 1 free, 2 forbidden, -1 none
+  int      apb_zone;
+
   // fe_start requests
   bit      start_request;
   bit      start_accept;
@@ -284,6 +307,7 @@ module stikine_tb;
         start_accepted_at = $realtime - 1.0 + hi_period;
         first_offered_at = -1.0;
         last_offered_at = -1.0;
+        busy_low_read_at = -1.0;
         ready_full = (ready_percent >= 100 && !stall);
         tx_bprf = rate_bprf;
         tx_amp = next_amp;
@@ -516,6 +540,11 @@ module stikine_tb;
     valid = pl_valid;
     data = pl_data;
     last = pl_last;
+    if (valid === 1'b1 && !held_valid && presetn === 1'b1) begin
+      offer_seen_at = $realtime;
+      offer_seen_data = data;
+      offer_seen_last = last;
+    end
 
     // Inside a block of a packet that ends without error, the byte after one taken is offered in the next cycle
     if (block_due && presetn === 1'b1 && rf_rst_n === 1'b1 && expect_kind.size() > 0 && expect_kind[0] == PKT_EXACT &&
@@ -599,6 +628,79 @@ module stikine_tb;
   always @(posedge presetn)
     release_on_edge = ($realtime - pclk_rise_at < RECOVERY_NS) || (pclk_rise_at + pclk_period - $realtime < RECOVERY_NS);
 
+  // STATUS.DRAINING from the ports. It is high while a byte is offered or a packet is open on the stream (a byte
+  // taken, the byte that closes it not yet), and from a STATUS read that showed BUSY low until that packet's last or
+  // closing byte is taken. It is low where no packet can have a byte in the FIFO: none launched and not yet closed,
+  // only one that rf_rst_n emptied from the FIFO, or only one whose first block cannot have been decoded yet.
+  // Otherwise the FIFO's contents cannot be seen and it is free.
+  function automatic bit stream_holds();
+    return (pl_valid === 1'b1) || (expect_length.size() > 0 && received > 0);
+  endfunction
+
+  function automatic bit fifo_known_empty();
+    int chip;
+    if (expect_length.size() == 0 || (expect_length.size() == 1 && rf_flushed))
+      return 1'b1;
+    // The latest packet alone, none of its bytes taken, before the chips of the last data bit of its first block have
+    // come: that block cannot have been decoded, so none of its bytes is in the FIFO
+    if (expect_length.size() != 1 || received != 0 || start_request)
+      return 1'b0;
+    chip = tx_delay + span_start(packet_peak) +
+           (tx_bprf ? 64 : 16) * (8 * ((expect_length[0] < BLOCK_BYTES) ? expect_length[0] : BLOCK_BYTES) - 1);
+    return $realtime < start_accepted_at + (chip / 6) * hi_period;
+  endfunction
+
+  // DRAINING in the current pclk cycle: 1 high, 0 low, 2 free. In rf_rst_n (a read that completes with PSLVERR) the
+  // FIFO's pclk end is empty, so only the port and an open packet count.
+  function automatic int drain_expect(input bit rf_reset);
+    if (stream_holds())
+      return 1;
+    if (rf_reset)
+      return 0;
+    if (drain_watch_target > packets_closed)
+      return 1;
+    if (fifo_known_empty())
+      return 0;
+    return 2;
+  endfunction
+
+  // Close count of the packet that a read showing BUSY low in the current cycle proves ended, or 0: the latest
+  // packet, accepted long enough ago for its BUSY to have reached pclk
+  function automatic int drain_busy_target();
+    if (start_request || fifo_known_empty())
+      return 0;
+    if ($realtime - start_accepted_at < (STATUS_LAG_CYCLES + 1) * pclk_period + hi_period)
+      return 0;
+    return packets_closed + expect_length.size();
+  endfunction
+
+  // Judge bit 5 of a completed STATUS read from what the ports fixed in the cycle its access phase ended
+  function automatic void check_draining(input logic [31:0] status, input bit error, input int expect_normal,
+                                         input int expect_reset, input int busy_target, input int busy_length,
+                                         input realtime ended, input string state);
+    int expected;
+    expected = error ? expect_reset : expect_normal;
+    if (!error && status[ST_BUSY] === 1'b0 && busy_target > drain_watch_target) begin
+      // The first read that shows BUSY low for this packet: DRAINING is high from here until its last or closing
+      // byte is taken, except that this one read may precede the last byte of a packet shorter than 4 bytes
+      if (expected == 2 && busy_length >= 4)
+        expected = 1;
+      drain_watch_target = busy_target;
+      if (busy_low_read_at < 0.0) begin
+        busy_low_read_at = ended;
+        busy_low_packet = packets_started;
+      end
+    end
+    if (expected == 2) begin
+      drain_free++;
+      return;
+    end
+    drain_exact++;
+    if (status[ST_DRAINING] !== 1'(expected))
+      fail($sformatf("STATUS.DRAINING: %b in a read ending at %0.3f ns%s, expected %0d (%s)", status[ST_DRAINING], ended,
+                     error ? " with PSLVERR" : "", expected, state));
+  endfunction
+
   task automatic do_apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata, output bit error, input bit immediate);
     int waits;
@@ -607,6 +709,12 @@ module stikine_tb;
     logic [31:0] sample_data;
     logic sample_reset;
     int sample_edges;
+    bit status_read;
+    int drain_normal;
+    int drain_reset;
+    int busy_target;
+    int busy_length;
+    string drain_state;
 
     while (apb_taken)
       @(posedge pclk);
@@ -624,6 +732,7 @@ module stikine_tb;
     #1;
     apb_penable = 1'b1;
     waits = 0;
+    status_read = (!write && addr == REG_STATUS);
     forever begin
       @(negedge pclk);
       sample_ready = apb_pready;
@@ -631,6 +740,18 @@ module stikine_tb;
       sample_data = apb_prdata;
       sample_reset = presetn;
       sample_edges = release_edges;
+      if (status_read) begin
+        // The stream in the cycle in which this access phase may end
+        drain_normal = drain_expect(1'b0);
+        drain_reset = drain_expect(1'b1);
+        if (rf_rst_n !== 1'b1)
+          drain_normal = drain_reset;
+        busy_target = drain_busy_target();
+        busy_length = (expect_length.size() > 0) ? expect_length[expect_length.size() - 1] : 0;
+        drain_state = $sformatf("pl_valid %b, packet open %0b, %0d packets queued, %0d closed, watch to %0d, rf_rst_n %b",
+                                pl_valid, expect_length.size() > 0 && received > 0, expect_length.size(), packets_closed,
+                                drain_watch_target, rf_rst_n);
+      end
       @(posedge pclk);
       // After presetn rises pready is low at the first two pclk edges and high from the third, or from the fourth
       // where the release met an edge
@@ -666,6 +787,8 @@ module stikine_tb;
       fail($sformatf("apb_pslverr unknown at 0x%03x", addr));
     rdata = sample_data;
     error = (sample_error === 1'b1);
+    if (status_read && waits <= 64 && sample_reset === 1'b1)
+      check_draining(sample_data, error, drain_normal, drain_reset, busy_target, busy_length, $realtime - 1.0, drain_state);
     apb_taken = 1'b0;
   endtask
 
@@ -750,12 +873,42 @@ module stikine_tb;
 
   // RESET_ABORT after the last reset: set for a packet in flight, either way inside the windows of do_pulse_reset
   function automatic void expect_reset_abort(input bit in_flight);
+    if (apb_zone >= 0 && ((apb_zone == 0 && !in_flight) || (apb_zone == 2 && in_flight)))
+      fail($sformatf("bench: presetn alone called %s, but its RESET_ABORT is %s from the ports",
+                     in_flight ? "in flight" : "not in flight", zone_name(apb_zone)));
     if (reset_abort_open)
       optional_errors[ER_RESET_ABORT] = 1'b1;
+    else if (apb_zone >= 0)
+      expect_errors[ER_RESET_ABORT] = (apb_zone == 0);
     else if (in_flight)
       expect_errors[ER_RESET_ABORT] = 1'b1;
   endfunction
 
+  // RESET_ABORT for presetn alone falling now, from the ports, as in the window sweep: 0 required where the latest
+  // packet's last byte cannot have entered the FIFO (more bytes not yet taken than the FIFO and the port hold, or the
+  // chips of its last data bit not yet in), 2 forbidden from two clk_hi cycles after a STATUS read showed BUSY low or
+  // after its last byte was offered (it entered the FIFO before either), or with no packet left, 1 free otherwise
+  function automatic int apb_abort_zone();
+    int untaken;
+    int chip;
+    if (start_request)
+      return 1;
+    if (expect_length.size() == 0)
+      return 2;
+    if (busy_low_read_at >= 0.0 && busy_low_packet == packets_started && $realtime - busy_low_read_at >= 2.0 * hi_period)
+      return 2;
+    if (expect_length.size() == 1 && last_offered_at >= 0.0 &&
+        $realtime - (last_offered_at - pclk_period) >= 2.0 * hi_period)
+      return 2;
+    untaken = expect_length[expect_length.size() - 1] - ((expect_length.size() == 1) ? received : 0);
+    if (untaken > FIFO_BYTES + 1)
+      return 0;
+    chip = tx_delay + span_start(packet_peak) + (tx_bprf ? 64 : 16) * (8 * expect_length[expect_length.size() - 1] - 1);
+    if ($realtime < start_accepted_at + (chip / 6) * hi_period)
+      return 0;
+    return 1;
+  endfunction
+
   task automatic read_status(output logic [31:0] status);
     bit error;
     reg_read(REG_STATUS, status, error);
@@ -786,6 +939,8 @@ module stikine_tb;
     expected[ST_PICKER_DONE] = (picker_expect == 1);
     if (picker_expect == 2)
       status[ST_PICKER_DONE] = 1'b0;
+    // DRAINING is judged in every STATUS read by the stream model
+    status[ST_DRAINING] = 1'b0;
     if (status !== expected)
       fail($sformatf("STATUS: expected 0x%02x when idle, seen 0x%02x", expected, status));
   endtask
@@ -1310,6 +1465,8 @@ module stikine_tb;
     tx_on = 1'b0;
     gain_hold_valid = 1'b0;
     picker_expect = 0;
+    // From the fall DRAINING follows the held byte and the open packet; the FIFO's bytes are lost
+    drain_watch_target = 0;
     if (expect_kind.size() > 0) begin
       expect_kind[0] = PKT_RF_RESET;
       rf_flushed = 1'b1;
@@ -1322,6 +1479,8 @@ module stikine_tb;
     agc_on = 1'b0;
     tx_on = 1'b0;
     gain_hold_valid = 1'b0;
+    drain_watch_target = 0;
+    busy_low_read_at = -1.0;
     while (expect_length.size() > 0)
       close_packet();
     held_valid = 1'b0;
@@ -1376,12 +1535,22 @@ module stikine_tb;
     #($urandom_range(0, 26000) / 1000.0);
 
     // RESET_ABORT may be missed for a packet accepted up to 4 pclk cycles before rf_rst_n falls, and may be set for
-    // one whose last byte was offered up to two cycles before the reset (it ended before that)
+    // one whose last byte was offered up to two cycles before rf_rst_n (it ended before that). For presetn alone it
+    // follows the packet's last byte entering the FIFO, as far as the ports bound that moment.
     reset_abort_open = 1'b0;
+    apb_zone = -1;
     if (rf && packets_started > 0 && $realtime - start_accepted_at < 4.0 * pclk_period)
       reset_abort_open = 1'b1;
-    if (last_offered_at >= 0.0 && $realtime - last_offered_at <= 2.0 * pclk_period)
+    if (rf && last_offered_at >= 0.0 && $realtime - last_offered_at <= 2.0 * pclk_period)
       reset_abort_open = 1'b1;
+    if (apb && !rf) begin
+      apb_zone = apb_abort_zone();
+      reset_abort_open = (apb_zone == 1);
+      $display("%0.3f ns: presetn alone, RESET_ABORT %s (%0d bytes of %0d taken, BUSY read low %0.1f ns and last byte offered %0.1f ns before)",
+               $realtime, zone_name(apb_zone), received, (expect_length.size() > 0) ? expect_length[expect_length.size() - 1] : 0,
+               (busy_low_read_at < 0.0) ? -1.0 : $realtime - busy_low_read_at,
+               (last_offered_at < 0.0) ? -1.0 : $realtime - last_offered_at);
+    end
     if (reset_abort_open)
       $display("%0.3f ns: RESET_ABORT open, packet accepted %0.1f ns and last byte offered %0.1f ns before", $realtime,
                $realtime - start_accepted_at, (last_offered_at < 0.0) ? -1.0 : $realtime - last_offered_at);
@@ -1574,6 +1743,14 @@ module stikine_tb;
     op_call(18, int'(bprf), part, parts, 0.0, 0.0);
   endtask
 
+  task automatic drain_cut(input int mode);
+    op_call(19, mode, 0, 0, 0.0, 0.0);
+  endtask
+
+  task automatic drain_short(input int length);
+    op_call(20, length, 0, 0, 0.0, 0.0);
+  endtask
+
   always begin
     wait (op_request);
     case (op_code)
@@ -1596,6 +1773,8 @@ module stikine_tb;
       16: do_check_after_reset();
       17: do_replay_case(op_s);
       18: do_end_window(op_a != 0, op_b, op_c);
+      19: do_drain_cut(op_a);
+      20: do_drain_short(op_a);
       default: fail($sformatf("unknown operation %0d", op_code));
     endcase
     op_request = 1'b0;
@@ -1918,7 +2097,10 @@ module stikine_tb;
     wait_closed(target, packet_time(24, 4000));
     after_packet(1'b1);
     run_packet(40, 0);
-    reg_write(REG_DFE, 32'h0000_0361);
+
+    // The equalizer comes back on at STEP 3. Its taps move by 2^STEP per value, and above STEP 4 that is a large
+    // enough part of the burst sum that even a clean channel can decode with wrong bytes.
+    reg_write(REG_DFE, 32'h0000_0331);
     run_packet(40, 0);
 
     // PAYLOAD_LEN write racing fe_start: the packet keeps the old length
@@ -2342,6 +2524,196 @@ module stikine_tb;
     set_rate(1'b0);
   endtask
 
+  // A short packet with STATUS read back to back from its last chip until DRAINING falls: after the first read that
+  // shows BUSY low, DRAINING reads high until the last byte is taken, and that first read may show it low only for a
+  // packet shorter than 4 bytes
+  task automatic do_drain_short(input int length);
+    logic [31:0] data;
+    bit error;
+    bit busy_seen;
+    int reads;
+    int both_high;
+    int target;
+    realtime started;
+    ready_percent = 100;
+    do_stage_packet(length, 0);
+    target = packets_closed + 1;
+    do_launch_packet(PKT_EXACT);
+    wait_until(last_chip_edge(length, rate_bprf, next_last_hop));
+    busy_seen = 1'b0;
+    reads = 0;
+    both_high = 0;
+    started = $realtime;
+    forever begin
+      status_now(data, error);
+      reads++;
+      if (error)
+        fail("apb_pslverr: STATUS read with both resets high");
+      if (data[ST_BUSY] === 1'b0)
+        busy_seen = 1'b1;
+      if (busy_seen && data[ST_DRAINING] === 1'b1)
+        both_high++;
+      if ((busy_seen && data[ST_DRAINING] === 1'b0 && packets_closed >= target) || $realtime - started > 60000.0)
+        break;
+    end
+    if (!busy_seen || packets_closed < target)
+      fail($sformatf("STATUS: BUSY or the stream of a %0d-byte packet not done 60 us after its last chip", length));
+    $display("%0.1f ns: %0d-byte packet, %0d STATUS reads from its last chip, %0d after BUSY read low with DRAINING high",
+             $realtime, length, reads, both_high);
+    do_after_packet(1'b1);
+  endtask
+
+  // rf_rst_n alone on a stream that still drains, in each case of the exact outcome, and presetn alone with a STATUS
+  // read waiting in it; a normal packet after each. Then short packets read back to back through their end.
+  task automatic test_drain_cut();
+    int modes[$];
+    int pick;
+    int swap;
+    modes = '{0, 1, 2, 3, 4, 5, 6, 7, 8};
+    for (int n = modes.size() - 1; n > 0; n--) begin
+      pick = $urandom_range(0, n);
+      swap = modes[n];
+      modes[n] = modes[pick];
+      modes[pick] = swap;
+    end
+    ready_percent = 100;
+    new_channel(9, 16);
+    program_cir();
+    foreach (modes[n]) begin
+      drain_cut(modes[n]);
+      run_packet(16, 0);
+    end
+    for (int length = 1; length <= 6; length++) begin
+      drain_short(length);
+      drain_short(length);
+    end
+  endtask
+
+  // APB transfer on clk_scan in test mode, in the style of the pclk master
+  task automatic scan_apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
+                                 output logic [31:0] rdata, output bit error);
+    @(posedge clk_scan);
+    #1;
+    apb_psel = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite = write;
+    apb_paddr = addr;
+    apb_pwdata = wdata;
+    @(posedge clk_scan);
+    #1;
+    apb_penable = 1'b1;
+    @(negedge clk_scan);
+    if (apb_pready !== 1'b1)
+      fail($sformatf("apb_pready: %b in the access phase to 0x%03x on clk_scan in test mode", apb_pready, addr));
+    if ($isunknown(apb_pslverr))
+      fail($sformatf("apb_pslverr unknown at 0x%03x in test mode", addr));
+    rdata = apb_prdata;
+    error = (apb_pslverr === 1'b1);
+    @(posedge clk_scan);
+    #1;
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    apb_pwrite = 1'($urandom);
+    apb_paddr = 12'($urandom);
+    apb_pwdata = $urandom;
+  endtask
+
+  task automatic scan_check(input logic [11:0] addr, input logic [31:0] expected, input string what);
+    logic [31:0] data;
+    bit error;
+    scan_apb_access(1'b0, addr, 32'($urandom), data, error);
+    if (error || data !== expected)
+      fail($sformatf("apb_prdata: %s (0x%03x) in test mode on clk_scan expected 0x%08x, seen 0x%08x, pslverr %0b", what, addr,
+                     expected, data, error));
+  endtask
+
+  // Test mode with scan_en low: every register on clk_scan and the resets straight from the pins. pclk stops, so
+  // the register bank answers only on clk_scan. Leaving test mode, both resets are asserted for at least their
+  // minimum lengths with the clocks running, and a packet then decodes.
+  task automatic run_test(input string name);
+    case (name)
+      "workload": test_workload();
+      "bprf": test_bprf();
+      "short": test_short();
+      "switch": test_switch();
+      "errors": test_errors();
+      "stall": test_stall();
+      "reset_rf": test_reset_rf();
+      "reset_apb": test_reset_apb();
+      "reset_sweep": test_reset_sweep();
+      "cases": test_cases();
+      "drain_cut": test_drain_cut();
+      "test_mode": test_test_mode();
+      default: fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
+  task automatic test_test_mode();
+    logic [31:0] data;
+    bit error;
+    logic [31:0] length;
+    logic [31:0] agc;
+    if (scan_clock_on == 0)
+      fail("bench: the test_mode run needs clk_scan running (+scan_clock=1)");
+    ready_percent = 100;
+    run_packet(16, 0);
+    pclk_cycles(20);
+    pclk_hold = 1'b1;
+    #(2.0 * pclk_period);
+    @(negedge clk_scan);
+    test_mode = 1'b1;
+    scan_en = 1'b0;
+    $display("%0.1f ns: test mode entered, pclk stopped", $realtime);
+    repeat (2) @(posedge clk_scan);
+    // The register bank from its reset, presetn straight from the pin
+    #(5.0);
+    presetn = 1'b0;
+    on_apb_assert();
+    repeat (4) @(posedge clk_scan);
+    #(5.0);
+    presetn = 1'b1;
+    repeat (2) @(posedge clk_scan);
+    scan_check(REG_ID, ID_VALUE, "ID");
+    scan_check(REG_CTRL, 32'h0, "CTRL after presetn");
+    scan_check(REG_PAYLOAD_LEN, 32'd16, "PAYLOAD_LEN after presetn");
+    length = 32'($urandom_range(17, 1023));
+    agc = {16'h0, 8'($urandom_range(10, 60)), 8'($urandom)};
+    scan_apb_access(1'b1, REG_PAYLOAD_LEN, length, data, error);
+    if (error)
+      fail("apb_pslverr: write of PAYLOAD_LEN in test mode");
+    scan_apb_access(1'b1, REG_AGC, 32'hFFFF_0000 | agc, data, error);
+    if (error)
+      fail("apb_pslverr: write of AGC in test mode");
+    scan_check(REG_PAYLOAD_LEN, length, "PAYLOAD_LEN written in test mode");
+    scan_check(REG_AGC, agc, "AGC written in test mode");
+    scan_check(REG_ID, ID_VALUE, "ID after writes");
+    $display("%0.1f ns: test mode, register bank on clk_scan: ID, PAYLOAD_LEN 0x%03x and AGC 0x%04x read back", $realtime,
+             length, agc);
+
+    // Leaving test mode: both resets, each longer than its minimum with the clocks running
+    @(negedge clk_scan);
+    test_mode = 1'b0;
+    #(5.0);
+    rf_rst_n = 1'b0;
+    on_rf_assert();
+    presetn = 1'b0;
+    on_apb_assert();
+    rate_bprf = 1'b0;
+    pclk_hold = 1'b0;
+    #(200.0 + $urandom_range(0, 30000) / 1000.0);
+    on_rf_release();
+    #($urandom_range(0, 30000) / 1000.0);
+    presetn = 1'b1;
+    $display("%0.1f ns: test mode left, both resets released", $realtime);
+    pclk_cycles(4);
+    check_config_registers();
+    check_counters();
+    recover(1'b0);
+    check_after_reset();
+    run_packet(16, 0);
+    run_packet(40, 0);
+  endtask
+
   // ---------------------------------------------------------------------------
   // Packet ends against resets
 
@@ -2392,6 +2764,7 @@ module stikine_tb;
   // rf_rst_n alone for its minimum length, from now
   task automatic do_rf_pulse_now();
     reset_abort_open = 1'b0;
+    apb_zone = -1;
     rf_rst_n = 1'b0;
     on_rf_assert();
     #(100.0);
@@ -2665,6 +3038,336 @@ module stikine_tb;
     zone_summary("presetn");
   endtask
 
+
+  // ---------------------------------------------------------------------------
+  // Resets on a stream that still drains
+
+  // STATUS read at once, back to back with the access before
+  task automatic status_now(output logic [31:0] status, output bit error);
+    apb_access(1'b0, REG_STATUS, 32'h0, status, error, 1'b1);
+  endtask
+
+  // rf_rst_n alone from FALL for 300 ns. STATUS reads complete with PSLVERR in it, and bit 5 is high while a byte is
+  // held on the port or a closing byte is to come; RESET_ABORT stays clear, since the packet had ended. With TAKE the
+  // held byte, the packet's last, is taken in the reset, and DRAINING then reads low. After the release STATUS is
+  // read until it completes without PSLVERR.
+  task automatic drain_rf_cut(input realtime fall, input bit take, input bit overflow);
+    logic [31:0] data;
+    bit error;
+    int reads;
+    wait_until(fall);
+    if (pl_valid !== 1'b1)
+      fail("bench: no byte held on the port when rf_rst_n falls on the draining stream");
+    $display("%0.3f ns: rf_rst_n alone on a draining stream: byte 0x%02x (pl_last %b) held, %0d of %0d bytes taken",
+             $realtime, pl_data, pl_last, received, expect_length.size() > 0 ? expect_length[0] : 0);
+    reset_abort_open = 1'b0;
+    apb_zone = -1;
+    rf_rst_n = 1'b0;
+    on_rf_assert();
+    @(posedge pclk);
+    #1;
+    status_now(data, error);
+    if (!error || data[ST_DRAINING] !== 1'b1)
+      fail($sformatf("STATUS in rf_rst_n with a byte held: pslverr %0b, DRAINING %b, expected PSLVERR and DRAINING high",
+                     error, data[ST_DRAINING]));
+    apb_access(1'b0, REG_ERRORS, 32'h0, data, error, 1'b1);
+    if (error || data[ER_RESET_ABORT] !== 1'b0 || data[ER_OVERFLOW] !== overflow)
+      fail($sformatf("ERRORS in rf_rst_n on a packet that had ended: 0x%02x, pslverr %0b (RESET_ABORT clear, OVERFLOW %0b)", data,
+                     error, overflow));
+    if (take) begin
+      ready_force = 1'b1;
+      pclk_cycles(2);
+      #1;
+      if (expect_length.size() != 0)
+        fail("bench: the held last byte was not taken in rf_rst_n");
+      status_now(data, error);
+      if (!error || data[ST_DRAINING] !== 1'b0)
+        fail($sformatf("STATUS in rf_rst_n after the held last byte was taken: pslverr %0b, DRAINING %b, expected PSLVERR and low",
+                       error, data[ST_DRAINING]));
+    end
+    wait_until(fall + 300.0);
+    on_rf_release();
+    reads = 0;
+    do begin
+      status_now(data, error);
+      reads++;
+      if (data[ST_DRAINING] !== !take)
+        fail($sformatf("STATUS.DRAINING: %b in read %0d after rf_rst_n rose (pslverr %0b), expected %0b", data[ST_DRAINING],
+                       reads, error, !take));
+    end while (error && reads < 4);
+    if (error)
+      fail("apb_pslverr: STATUS still refused 4 reads after rf_rst_n rose");
+  endtask
+
+  // rf_rst_n alone on a packet whose stream still drains, at least 2 pclk cycles after a STATUS read showed BUSY low,
+  // so the outcome is exact. Mode 0: the last byte in the FIFO, the first byte held on the port and none taken;
+  // 1: the last byte in the FIFO, a later byte held; 2: the last byte held on the port for more than 2 cycles, taken
+  // after the release; 3: the same, taken in the reset; 4: a packet ended with OVERFLOW, its closing byte not yet
+  // offered; 5: a stream cut by an earlier rf_rst_n, its closing byte from the port not yet offered, cut again;
+  // 6: presetn alone instead, with a STATUS read waiting in the reset; 7: presetn alone as a random reset, just after
+  // the last byte, a block of its own, was first offered, having entered the FIFO more than two clk_hi cycles before;
+  // 8: the last byte held over rf_rst_n as in 2, and a next packet decoded behind it until its BUSY reads low, so that
+  // DRAINING stays high from the held byte to the next packet's bytes.
+  task automatic do_drain_cut(input int mode);
+    int length;
+    int target;
+    int closings;
+    int threshold;
+    bit closing_due;
+    realtime busy_read_end;
+    realtime fall;
+    realtime hold_from;
+    realtime closing_at;
+    realtime offer_mark;
+    realtime started;
+    logic [31:0] data;
+    bit error;
+    string seen;
+    realtime ends[$];
+    logic flags[$];
+    string mode_names[9];
+    mode_names = '{"last byte in the FIFO, none taken", "last byte in the FIFO, a middle byte held",
+                   "last byte on the port", "last byte on the port, taken in the reset", "OVERFLOW, closing byte to come",
+                   "closing byte to come after an earlier rf_rst_n", "presetn alone, STATUS read waiting in it",
+                   "presetn alone as the last byte is offered", "last byte held, next packet decoded behind it"};
+    $display("%0.1f ns: draining-stream case %0d, %s", $realtime, mode, mode_names[mode]);
+    length = (mode == 4) ? 256 : (mode == 7) ? BLOCK_BYTES + 1 : 16;
+    closing_due = (mode == 0 || mode == 1 || mode == 4 || mode == 5);
+    ready_percent = 100;
+    stall = 1'b0;
+    do_clear_errors();
+    do_stage_packet(length, 0);
+    target = packets_closed + 1;
+    closings = closing_bytes;
+    do_launch_packet(mode == 4 ? PKT_OVERFLOW : PKT_EXACT);
+
+    // Back up the stream
+    case (mode)
+      0, 6: begin
+        // No byte of a one-block packet can come before the chips of its last data bit
+        hold_from = start_accepted_at + ((tx_delay + span_start(packet_peak) + 16 * (8 * length - 1)) / 6) * hi_period;
+        wait_until(hold_from);
+        if (first_offered_at >= 0.0)
+          fail("bench: a byte was offered before the chips of the packet's last data bit");
+        stall = 1'b1;
+      end
+      1, 5: begin
+        threshold = $urandom_range(0, length - 4);
+        wait (received > threshold);
+        stall = 1'b1;
+      end
+      2, 3, 7, 8: begin
+        wait (received == length - 1);
+        stall = 1'b1;
+      end
+      default: begin
+        wait (received > 0);
+        stall = 1'b1;
+        agc_on = 1'b0;
+        started = $realtime;
+        forever begin
+          #(2000.0);
+          reg_read(REG_ERRORS, data, error);
+          if (data[ER_OVERFLOW] === 1'b1)
+            break;
+          if ($realtime - started > 150000.0) begin
+            fail("ERRORS.OVERFLOW not set after a 150 us stall");
+            break;
+          end
+        end
+        expect_errors[ER_OVERFLOW] = 1'b1;
+      end
+    endcase
+
+    if (mode == 7) begin
+      wait (last_offered_at >= 0.0);
+      do_pulse_reset(1'b0, 1'b1, 0.0, 105.0, 1'b1);
+      if (apb_zone != 2)
+        fail($sformatf("bench: presetn after the last byte was offered is %s for RESET_ABORT", zone_name(apb_zone)));
+      pclk_cycles(20);
+      expect_reset_abort(1'b0);
+      do_check_config_registers();
+      do_check_counters();
+      do_recover(1'b0);
+      do_check_after_reset();
+      return;
+    end
+
+    // STATUS back to back until BUSY reads low; with a byte held on the port DRAINING reads high
+    started = $realtime;
+    forever begin
+      status_now(data, error);
+      if (error)
+        fail("apb_pslverr: STATUS read with both resets high");
+      if (data[ST_BUSY] === 1'b0 || $realtime - started > 200000.0)
+        break;
+    end
+    busy_read_end = $realtime - 1.0;
+    if (data[ST_BUSY] !== 1'b0 || data[ST_DRAINING] !== 1'b1)
+      fail($sformatf("STATUS: 0x%02x with the stream stalled, expected BUSY low and DRAINING high", data));
+    if (pl_valid !== 1'b1)
+      fail("bench: no byte held on the port after BUSY read low");
+
+    // The fall, 2 to 5 pclk cycles after that read (and with the last byte held, more than 2 cycles after its offer)
+    fall = busy_read_end + 2.0 * pclk_period + $urandom_range(500, int'(3000.0 * pclk_period)) / 1000.0;
+    if ((mode == 2 || mode == 3 || mode == 8) && fall < last_offered_at + 1.5 * pclk_period)
+      fall = last_offered_at + 1.5 * pclk_period + $urandom_range(0, int'(1000.0 * pclk_period)) / 1000.0;
+
+    if (mode == 6) begin
+      // presetn falls in the access phase of a STATUS read, which waits and completes after the reset with DRAINING
+      // low: the reset withdrew the byte on the port, emptied the FIFO and closed the packet
+      wait_until(fall);
+      fork
+        status_now(data, error);
+        begin
+          @(posedge pclk);
+          #(2.0);
+          apb_zone = apb_abort_zone();
+          if (apb_zone != 2)
+            fail($sformatf("bench: presetn after BUSY read low is %s for RESET_ABORT", zone_name(apb_zone)));
+          $display("%0.3f ns: presetn alone %0.1f ns after BUSY read low, in the access phase of a STATUS read", $realtime,
+                   $realtime - busy_read_end);
+          presetn = 1'b0;
+          on_apb_assert();
+          stall = 1'b0;
+          #(105.0 + $urandom_range(0, 26000) / 1000.0);
+          presetn = 1'b1;
+        end
+      join
+      $display("%0.3f ns: STATUS read held over presetn: 0x%08x, pslverr %0b", $realtime, data, error);
+      if (data[ST_DRAINING] !== 1'b0)
+        fail($sformatf("STATUS.DRAINING: %b in a read that waited in presetn, expected low", data[ST_DRAINING]));
+      pclk_cycles(40);
+      status_now(data, error);
+      if (error || data[ST_DRAINING] !== 1'b0)
+        fail($sformatf("STATUS after presetn: 0x%02x, pslverr %0b, expected DRAINING low", data, error));
+      // Nothing was in flight: RESET_ABORT stays clear, and the register bank is back at its reset values
+      do_check_config_registers();
+      do_check_counters();
+      do_recover(1'b0);
+      do_check_after_reset();
+      return;
+    end
+
+    if (mode == 5) begin
+      // A first rf_rst_n leaves the middle byte held and a closing byte to come, which waits for that byte
+      drain_rf_cut(fall, 1'b0, 1'b0);
+      pclk_cycles(20);
+      apb_access(1'b0, REG_ERRORS, 32'h0, data, error, 1'b1);
+      if (error || data[ER_RESET_ABORT] !== 1'b0)
+        fail($sformatf("ERRORS: 0x%02x after rf_rst_n with the held byte not yet taken, expected RESET_ABORT clear", data));
+      status_now(data, error);
+      busy_read_end = $realtime - 1.0;
+      if (error || data[ST_BUSY] !== 1'b0 || data[ST_DRAINING] !== 1'b1)
+        fail($sformatf("STATUS: 0x%02x, pslverr %0b, with the byte held after rf_rst_n, expected BUSY low and DRAINING high", data,
+                       error));
+      fall = busy_read_end + 2.0 * pclk_period + $urandom_range(500, int'(3000.0 * pclk_period)) / 1000.0;
+    end
+    drain_rf_cut(fall, mode == 3, mode == 4);
+    pclk_cycles(20);
+    apb_access(1'b0, REG_ERRORS, 32'h0, data, error, 1'b1);
+    if (error || data[ER_RESET_ABORT] !== 1'b0)
+      fail($sformatf("ERRORS: 0x%02x after rf_rst_n with %s, expected RESET_ABORT clear until a closing byte is offered", data,
+                     mode == 3 ? "the last byte taken" : "a byte held"));
+
+    if (mode == 8) begin
+      // The next packet decodes into the FIFO behind the held byte. Once its BUSY has read low, every read shows
+      // DRAINING high until its last byte is taken, across the held byte's going and the next packet's first offer.
+      do_wait_status(ST_CFG_VALID, 1'b1, CFG_VALID_NS, "CFG_VALID after rf_rst_n");
+      do_stage_packet(8, 0);
+      do_launch_packet(PKT_EXACT);
+      started = $realtime;
+      forever begin
+        status_now(data, error);
+        if (error)
+          fail("apb_pslverr: STATUS read with both resets high");
+        if ((data[ST_BUSY] === 1'b0 && $realtime - start_accepted_at > 8.0 * pclk_period) || $realtime - started > 100000.0)
+          break;
+      end
+      if (data[ST_BUSY] !== 1'b0 || pl_valid !== 1'b1 || received != length - 1)
+        fail($sformatf("bench: STATUS 0x%02x, pl_valid %b, %0d bytes taken: the next packet did not end behind the held byte",
+                       data, pl_valid, received));
+      stall = 1'b0;
+      started = $realtime;
+      forever begin
+        status_now(data, error);
+        if ((packets_closed >= target + 1 && data[ST_DRAINING] === 1'b0) || $realtime - started > 20000.0)
+          break;
+      end
+      if (packets_closed < target + 1)
+        fail("pl_last: the held byte and the next packet not through the stream 20 us after pl_ready rose");
+      expect_packets++;
+    end else if (closing_due) begin
+      // Take the held byte, keep pl_ready low after it so the closing byte stays offered, and read ERRORS back to back.
+      // RESET_ABORT is set at the pclk edge after the one at which the closing byte is first offered, which is the
+      // edge at which the design first samples it.
+      status_now(data, error);
+      if (error || data[ST_DRAINING] !== 1'b1)
+        fail($sformatf("STATUS: 0x%02x, pslverr %0b, with the byte held after rf_rst_n, expected DRAINING high", data, error));
+      offer_mark = offer_seen_at;
+      ready_force = 1'b1;
+      // Reads end every two cycles, so half the cases start a cycle later to see the other edges
+      if (mode == 1 || mode == 5) begin
+        @(posedge pclk);
+        #1;
+      end
+      closing_at = -1.0;
+      ends.delete();
+      flags.delete();
+      for (int n = 0; n < 60; n++) begin
+        apb_access(1'b0, REG_ERRORS, 32'h0, data, error, 1'b1);
+        ends.push_back($realtime - 1.0);
+        flags.push_back(data[ER_RESET_ABORT]);
+        if (closing_at < 0.0 && offer_seen_at > offer_mark + 1.0 && expect_length.size() > 0 && received > 0) begin
+          closing_at = offer_seen_at;
+          if (offer_seen_data !== 8'h00 || offer_seen_last !== 1'b1)
+            fail($sformatf("pl_data/pl_last: 0x%02x/%b offered after the held byte, expected the closing byte 0x00 with pl_last",
+                           offer_seen_data, offer_seen_last));
+        end
+        if (closing_at >= 0.0 && ends[ends.size() - 1] > closing_at + 3.0 * pclk_period)
+          break;
+      end
+      if (closing_at < 0.0)
+        fail("pl_valid: no closing byte offered within 60 reads after the held byte was taken");
+      else begin
+        seen = "";
+        foreach (ends[n]) begin
+          seen = {seen, $sformatf(" %0d:%b", int'($floor((ends[n] - closing_at) / pclk_period + 0.5)), flags[n])};
+          if (ends[n] < closing_at + 0.5 && flags[n] !== 1'b0)
+            fail($sformatf("ERRORS.RESET_ABORT: set in a read ending %0.1f ns before the closing byte was first sampled",
+                           closing_at - ends[n]));
+          else if (ends[n] > closing_at + pclk_period - 0.5 && flags[n] !== 1'b1)
+            fail($sformatf("ERRORS.RESET_ABORT: clear in a read ending %0.1f ns after the closing byte was first sampled",
+                           ends[n] - closing_at));
+        end
+        $display("%0.3f ns: closing byte first sampled at %0.3f ns; ERRORS reads by pclk edge from it, RESET_ABORT:%s", $realtime,
+                 closing_at, seen);
+      end
+      expect_errors[ER_RESET_ABORT] = 1'b1;
+      stall = 1'b0;
+      do_wait_closed(target, 10000.0);
+      if (closing_bytes != closings + 1)
+        fail($sformatf("pl_last: %0d closing bytes for the cut packet, expected 1", closing_bytes - closings));
+    end else begin
+      // The held byte was the packet's last: it is taken and nothing follows
+      stall = 1'b0;
+      do_wait_closed(target, 10000.0);
+      pclk_cycles(40);
+      if (closing_bytes != closings)
+        fail("pl_last: a closing byte after the packet's last byte");
+    end
+
+    // DRAINING falls once the stream has given up the packet, and PACKETS counts it unless it ended with OVERFLOW
+    do_poll_status(ST_DRAINING, 1'b0, 2000.0, "DRAINING after the cut packet closed");
+    pclk_cycles(4);
+    if (mode != 4)
+      expect_packets++;
+    do_check_counters();
+    do_clear_errors();
+    do_wait_status(ST_CFG_VALID, 1'b1, CFG_VALID_NS, "CFG_VALID after rf_rst_n");
+    do_check_after_reset();
+  endtask
+
   // ---------------------------------------------------------------------------
   // Main
 
@@ -2740,6 +3443,16 @@ module stikine_tb;
     start_accepted_at = 0.0;
     first_offered_at = -1.0;
     last_offered_at = -1.0;
+    offer_seen_at = -1.0;
+    offer_seen_data = 8'b0;
+    offer_seen_last = 1'b0;
+    drain_exact = 0;
+    drain_free = 0;
+    drain_watch_target = 0;
+    busy_low_read_at = -1.0;
+    busy_low_packet = -1;
+    apb_zone = -1;
+    pclk_hold = 1'b0;
     rf_access_pending = 1'b0;
     rf_release_at = 0.0;
     rf_start_cycles = 8'b0;
@@ -2824,19 +3537,13 @@ module stikine_tb;
 
     $display("test %s, seed %0d, clk_hi %0.3f ns, pclk phase %0.3f ns", test_name, seed, hi_period, pclk_phase);
     start_up();
-    case (test_name)
-      "workload": test_workload();
-      "bprf": test_bprf();
-      "short": test_short();
-      "switch": test_switch();
-      "errors": test_errors();
-      "stall": test_stall();
-      "reset_rf": test_reset_rf();
-      "reset_apb": test_reset_apb();
-      "reset_sweep": test_reset_sweep();
-      "cases": test_cases();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    run_test(test_name);
+
+    // A second test in the same run (+then=NAME), which keeps the run count
+    if ($value$plusargs("then=%s", then_name)) begin
+      $display("%0.3f ns: then test %s", $realtime, then_name);
+      run_test(then_name);
+    end
 
     // Part PART of PARTS of an end-of-packet window (+end_hprf=PARTofPARTS)
     for (int bprf = 0; bprf < 2; bprf++) begin
@@ -2858,6 +3565,7 @@ module stikine_tb;
     pclk_cycles(40);
     if (expect_length.size() > 0)
       fail($sformatf("%0d packets never closed on the stream", expect_length.size()));
+    $display("DRAINING checked %0d exact, %0d free", drain_exact, drain_free);
     $display("test %s: %0d packets started, %0d closed, %0d errors, %0.1f us", test_name, packets_started, packets_closed,
              errors, $realtime / 1000.0);
     if (errors == 0)
diff --git a/tb/stikine_tb_pkg.sv b/tb/stikine_tb_pkg.sv
index e18969d..80fc62f 100644
--- a/tb/stikine_tb_pkg.sv
+++ b/tb/stikine_tb_pkg.sv
@@ -16,7 +16,7 @@ package stikine_tb_pkg;
   localparam logic [11:0] REG_PACKETS = 12'h028;
   localparam logic [11:0] REG_CIR_PEAK = 12'h02C;
 
-  localparam logic [31:0] ID_VALUE = 32'h5354_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5354_0101;
 
   // STATUS and ERRORS bits
   localparam int ST_BUSY = 0;
@@ -24,6 +24,7 @@ package stikine_tb_pkg;
   localparam int ST_SWITCHING = 2;
   localparam int ST_CFG_VALID = 3;
   localparam int ST_PICKER_DONE = 4;
+  localparam int ST_DRAINING = 5;
 
   localparam int ER_DELAY_SHORT = 0;
   localparam int ER_START_REJECTED = 1;
@@ -42,6 +43,12 @@ package stikine_tb_pkg;
   // Bytes handed to the payload FIFO together (one traceback block)
   localparam int BLOCK_BYTES = 32;
 
+  // Payload FIFO depth in bytes
+  localparam int FIFO_BYTES = 16;
+
+  // STATUS.BUSY and the other status bits lag the capture domain by up to 3 pclk cycles
+  localparam int STATUS_LAG_CYCLES = 3;
+
   // A release this close to a pclk edge may or may not count that edge
   localparam real RECOVERY_NS = 0.5;
 
diff --git a/tb/unit/payload_tb.sv b/tb/unit/payload_tb.sv
index ce4e7d0..3a312fc 100644
--- a/tb/unit/payload_tb.sv
+++ b/tb/unit/payload_tb.sv
@@ -34,6 +34,7 @@ module payload_tb;
   logic       pl_valid;
   logic       pl_last;
   logic       ev_reset_close;
+  logic       draining;
 
   int errors = 0;
 
@@ -93,7 +94,8 @@ module payload_tb;
     .pl_data        (pl_data),
     .pl_valid       (pl_valid),
     .pl_last        (pl_last),
-    .ev_reset_close (ev_reset_close)
+    .ev_reset_close (ev_reset_close),
+    .draining       (draining)
   );
 
   task automatic fail(input string what);
diff --git a/tb/unit/regs_tb.sv b/tb/unit/regs_tb.sv
index 51749e3..222abe0 100644
--- a/tb/unit/regs_tb.sv
+++ b/tb/unit/regs_tb.sv
@@ -54,6 +54,7 @@ module regs_tb;
   logic        core_busy = 1'b0;
   logic [5:0]  toggles = '0;
   logic        ev_reset_close = 1'b0;
+  logic        draining = 1'b0;
 
   int errors = 0;
 
@@ -118,7 +119,8 @@ module regs_tb;
     .ev_cir_dropped    (toggles[3]),
     .ev_overflow       (toggles[4]),
     .ev_packet_done    (toggles[5]),
-    .ev_reset_close    (ev_reset_close)
+    .ev_reset_close    (ev_reset_close),
+    .draining          (draining)
   );
 
   task automatic fail(input string what);
@@ -242,7 +244,7 @@ module regs_tb;
   logic [31:0] model [12];
 
   task automatic model_reset();
-    model[0] = 32'h5354_0100;
+    model[0] = 32'h5354_0101;
     model[1] = 32'h0;
     model[2] = 32'h0;
     model[3] = 32'd16;
@@ -370,7 +372,13 @@ module regs_tb;
     write_reg(A_STATUS, 32'hffff_ffff, 1'b0);
     write_reg(A_PACKETS, 32'hffff_ffff, 1'b0);
     write_reg(A_CIR_PEAK, 32'hffff_ffff, 1'b0);
-    check_reg(A_ID, 32'h5354_0100, 1'b0);
+    check_reg(A_ID, 32'h5354_0101, 1'b0);
+
+    // STATUS.DRAINING follows the payload stream's level in the same cycle, with no synchronizer
+    draining = 1'b1;
+    check_reg(A_STATUS, 32'h28, 1'b0);
+    draining = 1'b0;
+    check_reg(A_STATUS, 32'h8, 1'b0);
     check_reg(A_PACKETS, 32'h0, 1'b0);
     check_reg(A_CIR_PEAK, 32'h0, 1'b0);
 
@@ -532,7 +540,7 @@ module regs_tb;
       #1;
       penable = 1'b1;
       @(posedge clk);
-      if (prdata !== 32'h5354_0100 || pslverr !== 1'b0 || pready !== 1'b1)
+      if (prdata !== 32'h5354_0101 || pslverr !== 1'b0 || pready !== 1'b1)
         fail("access in the first cycle after presetn");
       #1;
       psel = 1'b0;

--- a/design.json
+++ b/design.json
@@ -87,9 +87,9 @@
       "+test=short +seed=23 +end_bprf=4of4",
       "+test=switch +seed=14 +scan_clock=0",
       "+test=errors +seed=15 +then=drain_cut",
-      "+test=stall +seed=16 +end_bprf=2of4",
-      "+test=reset_rf +seed=17 +end_hprf=1of2",
-      "+test=reset_rf +seed=27 +end_hprf=2of2",
+      "+test=stall +seed=16 +end_bprf=2of4 +then=reset_bprf",
+      "+test=reset_rf +seed=17 +end_hprf=1of2 +then=cfg_start_hprf",
+      "+test=reset_rf +seed=27 +end_hprf=2of2 +then=cfg_start_bprf",
       "+test=reset_apb +seed=18 +then=presetn_start_bprf",
       "+test=reset_sweep +seed=19 +then=presetn_start_hprf",
       "+test=cases +seed=20"
diff -ruN a/tb/runs.txt b/tb/runs.txt
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -4,9 +4,9 @@
 +test=short +seed=23 +end_bprf=4of4
 +test=switch +seed=14 +scan_clock=0
 +test=errors +seed=15 +then=drain_cut
-+test=stall +seed=16 +end_bprf=2of4
-+test=reset_rf +seed=17 +end_hprf=1of2
-+test=reset_rf +seed=27 +end_hprf=2of2
++test=stall +seed=16 +end_bprf=2of4 +then=reset_bprf
++test=reset_rf +seed=17 +end_hprf=1of2 +then=cfg_start_hprf
++test=reset_rf +seed=27 +end_hprf=2of2 +then=cfg_start_bprf
 +test=reset_apb +seed=18 +then=presetn_start_bprf
 +test=reset_sweep +seed=19 +then=presetn_start_hprf
 +test=cases +seed=20
diff -ruN a/tb/stikine_tb.sv b/tb/stikine_tb.sv
--- a/tb/stikine_tb.sv
+++ b/tb/stikine_tb.sv
@@ -1962,6 +1962,49 @@
     set_rate(1'b0);
   endtask
 
+  // rf_rst_n alone in BPRF, with STATUS read back to back from each release. CFG_VALID waits for the core clock to
+  // run at RATE, but each STATUS bit shows a change 2 to 4 pclk cycles late on its own, so RATE_BPRF and SWITCHING
+  // are judged from the read after the first that shows CFG_VALID. Reads come only every two cycles, so the release
+  // is repeated at random phases.
+  task automatic test_reset_bprf();
+    logic [31:0] status;
+    bit error;
+    realtime released;
+    int valid_reads;
+
+    set_rate(1'b1);
+    for (int round = 0; round < 12; round++) begin
+      pulse_reset(1'b1, 1'b0, 100.0 + $urandom_range(0, 50000) / 1000.0, 0.0, 1'b0);
+      released = $realtime;
+      valid_reads = 0;
+      while (valid_reads < 6) begin
+        apb_access(1'b0, REG_STATUS, 32'h0, status, error, 1'b1);
+        if (error) begin
+          // PSLVERR until the release has passed the pclk synchronizer
+          if ($realtime - released > 4.0 * pclk_period) begin
+            fail($sformatf("apb_pslverr: STATUS read %0.1f ns after rf_rst_n rose", $realtime - released));
+            break;
+          end
+        end else if (valid_reads > 0) begin
+          valid_reads++;
+          if (status[ST_CFG_VALID] !== 1'b1 || status[ST_RATE_BPRF] !== 1'b1 || status[ST_SWITCHING] !== 1'b0)
+            fail($sformatf("STATUS: 0x%02x in read %0d after the first with CFG_VALID, expected CFG_VALID and RATE_BPRF high, SWITCHING low",
+                           status[5:0], valid_reads - 1));
+        end else if (status[ST_CFG_VALID] === 1'b1) begin
+          valid_reads = 1;
+          $display("%0.1f ns: CFG_VALID read high %0.1f ns after rf_rst_n rose in BPRF, STATUS 0x%02x", $realtime,
+                   $realtime - released, status[5:0]);
+        end else if ($realtime - released > CFG_VALID_NS) begin
+          fail($sformatf("STATUS.CFG_VALID: low %0.0f ns after rf_rst_n rose (STATUS 0x%02x)", CFG_VALID_NS, status[5:0]));
+          break;
+        end
+      end
+    end
+    check_after_reset();
+    check_counters();
+    run_packet(16, 0);
+  endtask
+
   task automatic test_errors();
     logic [31:0] data;
     bit error;
@@ -2649,6 +2692,505 @@
     run_packet(16, 0);
   endtask
 
+  // ---------------------------------------------------------------------------
+  // fe_start at the arrival of the configuration
+
+  // A clk_hi rising edge with clk_lo's level after it, a pclk rising edge, and both periods, in ps
+  longint hi_ref_ps;
+  longint hi_step_ps;
+  bit     lo_ref;
+  longint pclk_ref_ps;
+  longint pclk_step_ps;
+
+  // Clock phase that every trial of a sweep repeats, and the clk_hi edges skipped to find it
+  int     phase_target[$];
+  int     phase_skipped;
+
+  // Configuration of the trials
+  int          cfg_length;
+  int          cfg_old_length;
+  logic [14:0] cfg_seed;
+  logic [31:0] cfg_agc;
+  int          cfg_delay;
+
+  function automatic longint time_ps(input realtime moment);
+    return longint'(moment * 1000.0);
+  endfunction
+
+  function automatic realtime ps_time(input longint moment);
+    return real'(moment) / 1000.0;
+  endfunction
+
+  function automatic longint hi_after(input longint moment);
+    return hi_ref_ps + ((moment - hi_ref_ps) / hi_step_ps + 1) * hi_step_ps;
+  endfunction
+
+  function automatic longint pclk_after(input longint moment);
+    return pclk_ref_ps + ((moment - pclk_ref_ps) / pclk_step_ps + 1) * pclk_step_ps;
+  endfunction
+
+  task automatic cfg_measure_clocks();
+    realtime first;
+    longint span;
+    @(posedge clk_hi);
+    first = $realtime;
+    repeat (1000) @(posedge clk_hi);
+    span = time_ps($realtime) - time_ps(first);
+    hi_step_ps = span / 1000;
+    hi_ref_ps = time_ps($realtime);
+    #0.1;
+    lo_ref = clk_lo;
+    if (span % 1000 != 0)
+      fail($sformatf("bench: clk_hi period %0d ps over 1000 cycles is not a whole number of ps", span));
+    @(posedge pclk);
+    first = $realtime;
+    repeat (400) @(posedge pclk);
+    span = time_ps($realtime) - time_ps(first);
+    pclk_step_ps = span / 400;
+    pclk_ref_ps = time_ps($realtime);
+    if (span % 400 != 0)
+      fail($sformatf("bench: pclk period %0d ps over 400 cycles is not a whole number of ps", span));
+    $display("%0.3f ns: clk_hi period %0d ps, pclk period %0d ps", $realtime, hi_step_ps, pclk_step_ps);
+  endtask
+
+  // Whether the clocks from clk_hi edge h on repeat the sweep's target, which its first fitting edge sets: clk_lo's
+  // level, the pclk edges before the mark (a stimulus inside the first cycle), and the clk_hi cycle of every pclk edge
+  // in the span. A pclk edge on a clk_hi edge or on the mark fits none.
+  function automatic bit phase_fits(input longint h, input longint span, input longint mark);
+    int values[$];
+    int value;
+    int count;
+    bit record;
+    record = (phase_target.size() == 0);
+    count = 0;
+    for (longint p = pclk_after(h); p <= h + span; p += pclk_step_ps) begin
+      if ((p - h) % hi_step_ps == 0 || p == h + mark)
+        return 1'b0;
+      if (p < h + mark)
+        count++;
+    end
+    values.push_back(int'(lo_ref ^ 1'(((h - hi_ref_ps) / hi_step_ps) % 2)));
+    values.push_back(count);
+    for (longint p = pclk_after(h); p <= h + span; p += pclk_step_ps)
+      values.push_back(int'((p - h) / hi_step_ps));
+    if (record) begin
+      phase_target = values;
+      return 1'b1;
+    end
+    if (values.size() != phase_target.size())
+      return 1'b0;
+    foreach (values[n]) begin
+      value = values[n];
+      if (value != phase_target[n])
+        return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  // The first clk_hi edge from a moment on whose phase fits the sweep's target, in ps
+  function automatic longint phase_edge(input longint earliest, input longint span, input longint mark);
+    longint h;
+    h = hi_after(earliest);
+    for (int n = 0; n < 100000; n++) begin
+      if (phase_fits(h, span, mark))
+        return h;
+      phase_skipped++;
+      h += hi_step_ps;
+    end
+    fail("bench: no clk_hi edge in 1.2 ms repeats the sweep's clock phase");
+    return h;
+  endfunction
+
+  // The trials' configuration with CTRL and PAYLOAD_LEN as given, in the capture domain
+  task automatic cfg_apply(input bit enable, input int length);
+    if (model_reg[REG_CTRL >> 2] != 32'(enable))
+      reg_write(REG_CTRL, 32'(enable));
+    if (model_reg[REG_PAYLOAD_LEN >> 2] != 32'(length))
+      reg_write(REG_PAYLOAD_LEN, 32'(length));
+    if (model_reg[REG_PAYLOAD_DELAY >> 2] != 32'(cfg_delay))
+      reg_write(REG_PAYLOAD_DELAY, 32'(cfg_delay));
+    if (model_reg[REG_SCRAMBLE_SEED >> 2] != 32'(cfg_seed))
+      reg_write(REG_SCRAMBLE_SEED, 32'(cfg_seed));
+    if (model_reg[REG_AGC >> 2] != cfg_agc)
+      reg_write(REG_AGC, cfg_agc);
+    settle_config();
+  endtask
+
+  // fe_start for a packet of the trials' configuration, driven so that the edge e0 samples it. The transmitter sends
+  // the packet and the AGC model stays off, since the trial judges the acceptance.
+  task automatic cfg_open_start(input longint e0, output realtime sampled_at, output logic [7:0] gain_seen);
+    wait_until(ps_time(e0) - 1.5 * ps_time(hi_step_ps));
+    next_delay = cfg_delay;
+    payload = new[cfg_length];
+    foreach (payload[b]) begin
+      payload[b] = 8'($urandom);
+      expect_bytes.push_back(payload[b]);
+    end
+    expect_length.push_back(cfg_length);
+    expect_kind.push_back(PKT_EXACT);
+    modulate(rate_bprf, cfg_seed);
+    packet_peak = cir_peak();
+    packet_length = cfg_length;
+    start_accept = 1'b1;
+    start_request = 1'b1;
+    wait (start_request == 1'b0);
+    agc_on = 1'b0;
+    @(posedge clk_hi);
+    sampled_at = $realtime;
+
+    // fe_gain shows AGC.INIT by the third edge after an accepted start
+    repeat (3) @(posedge clk_hi);
+    #1.5;
+    gain_seen = fe_gain;
+  endtask
+
+  // Accepted with the trials' configuration (1) or refused with START_REJECTED (0), judged from ERRORS and STATUS 10
+  // pclk cycles after the start; anything else fails (2). A refused start leaves PICKER_DONE as picker_before.
+  task automatic cfg_judge(input longint e0, input realtime sampled_at, input logic [7:0] gain_before,
+                           input logic [7:0] gain_seen, input int picker_before, input string trial, output int outcome);
+    logic [31:0] flags;
+    logic [31:0] status;
+    bit error;
+    if (sampled_at < 0.0 || time_ps(sampled_at) != e0)
+      fail($sformatf("bench: fe_start sampled at %0.3f ns, planned at %0.3f ns (%s)", sampled_at, ps_time(e0), trial));
+    wait_until(ps_time(e0) + 10.0 * pclk_period);
+    reg_read(REG_ERRORS, flags, error);
+    read_status(status);
+    if (error)
+      fail($sformatf("apb_pslverr: ERRORS read after %s", trial));
+    if (flags == 32'(1 << ER_START_REJECTED) && status[ST_BUSY] === 1'b0)
+      outcome = 0;
+    else if (flags == 32'h0 && status[ST_BUSY] === 1'b1)
+      outcome = 1;
+    else begin
+      outcome = 2;
+      fail($sformatf("fe_start neither accepted nor refused with START_REJECTED (%s): ERRORS 0x%02x, STATUS 0x%02x", trial,
+                     flags, status));
+    end
+
+    if (outcome == 1 || (outcome == 2 && status[ST_BUSY] === 1'b1)) begin
+      if (gain_seen !== cfg_agc[7:0])
+        fail($sformatf("fe_gain: 0x%02x three edges after an accepted fe_start, AGC.INIT 0x%02x (%s)", gain_seen,
+                       cfg_agc[7:0], trial));
+      expect_errors = flags[4:0];
+      packets_started++;
+      picker_free_at = sampled_at + (PICKER_CYCLES + 40) * hi_period;
+      picker_expect = 3;
+      wait_closed(packets_closed + 1, packet_time(cfg_length, cfg_delay));
+      after_packet(outcome == 1);
+    end else begin
+      // Nothing of the packet may follow
+      expect_bytes.delete();
+      expect_length.delete();
+      expect_kind.delete();
+      tx_on = 1'b0;
+      if (gain_seen !== gain_before)
+        fail($sformatf("fe_gain: 0x%02x after a refused fe_start, 0x%02x before (%s)", gain_seen, gain_before, trial));
+      gain_hold = int'(gain_before);
+      gain_hold_valid = 1'b1;
+      expect_errors = flags[4:0];
+      pclk_cycles(8);
+      if (picker_before == 0) begin
+        // After rf_rst_n, CFG_VALID may still be on its way
+        wait_status(ST_CFG_VALID, 1'b1, CFG_VALID_NS, "CFG_VALID after rf_rst_n");
+        pclk_cycles(4);
+      end
+      picker_expect = picker_before;
+      check_idle();
+      check_counters();
+    end
+    clear_errors();
+  endtask
+
+  // One trial of a write sweep. The configuration that refuses starts is in place (CTRL.ENABLE high and PAYLOAD_LEN 0,
+  // or CTRL.ENABLE low), and the last write (PAYLOAD_LEN, or PAYLOAD_LEN and then CTRL.ENABLE) ends at pclk edge
+  // t_w. fe_start is sampled at clk_hi edge e0, offset cycles from the first edge after t_w.
+  task automatic cfg_write_trial(input bit enable_last, input int offset, input longint span, output int outcome,
+                                 output longint from_write);
+    longint h;
+    longint write_at;
+    longint t_w;
+    longint e0;
+    realtime sampled_at;
+    realtime written_at;
+    logic [7:0] gain_before;
+    logic [7:0] gain_seen;
+    logic [31:0] data;
+    bit error;
+    string trial;
+
+    if (enable_last)
+      cfg_apply(1'b0, cfg_old_length);
+    else
+      cfg_apply(1'b1, 0);
+    wait_cir_written();
+    gain_before = fe_gain;
+
+    h = phase_edge(time_ps($realtime) + 2 * pclk_step_ps, span, 0);
+    write_at = pclk_after(h + 3 * hi_step_ps);
+    t_w = write_at + (enable_last ? 4 : 2) * pclk_step_ps;
+    e0 = hi_after(t_w) + offset * hi_step_ps;
+    from_write = e0 - t_w;
+    trial = $sformatf("%s write, fe_start at offset %0d, %0.3f ns after the write", enable_last ? "CTRL.ENABLE" :
+                      "PAYLOAD_LEN", offset, ps_time(from_write));
+    wait_until(ps_time(h));
+    fork
+      begin
+        wait_until(ps_time(write_at) + 1.0);
+        if (enable_last) begin
+          apb_access(1'b1, REG_PAYLOAD_LEN, 32'(cfg_length), data, error, 1'b1);
+          model_reg[REG_PAYLOAD_LEN >> 2] = 32'(cfg_length);
+        end
+        apb_access(1'b1, enable_last ? REG_CTRL : REG_PAYLOAD_LEN, enable_last ? 32'h1 : 32'(cfg_length), data, error,
+                   1'b1);
+        written_at = $realtime - 1.0;
+        model_reg[REG_CTRL >> 2] = 32'h1;
+        model_reg[REG_PAYLOAD_LEN >> 2] = 32'(cfg_length);
+        config_time = $realtime;
+        if (error || time_ps(written_at) != t_w)
+          fail($sformatf("bench: last write ended at %0.3f ns with pslverr %0b, planned at %0.3f ns", written_at, error,
+                         ps_time(t_w)));
+      end
+      cfg_open_start(e0, sampled_at, gain_seen);
+    join
+    cfg_judge(e0, sampled_at, gain_before, gain_seen, 1, trial, outcome);
+  endtask
+
+  // One trial of the reset sweeps: rf_rst_n alone for its minimum length, released `mark` ps after clk_hi edge h, and
+  // fe_start sampled at edge e0, offset edges after h. Without cut the start is judged as in the write sweeps. With
+  // cut, presetn alone falls 3 ns after e0, and the outcome is RESET_ABORT's value, which must be the expected one
+  // where that is 0 or 1.
+  task automatic cfg_reset_trial(input bit cut, input bit bprf, input int offset, input int expected, input longint span,
+                                 input longint mark, output int outcome);
+    longint h;
+    longint release_at;
+    longint e0;
+    realtime sampled_at;
+    logic [7:0] gain_seen;
+    logic [31:0] flags;
+    bit error;
+    string trial;
+
+    cfg_apply(1'b1, cfg_length);
+    wait_cir_written();
+    h = phase_edge(time_ps($realtime) + time_ps(150.0), span, mark);
+    release_at = h + mark;
+    e0 = h + offset * hi_step_ps;
+    trial = $sformatf("fe_start at clk_hi edge %0d after rf_rst_n rose, %0.3f ns after it%s", offset,
+                      ps_time(e0 - release_at), cut ? ", presetn 3 ns after that edge" : "");
+    wait_until(ps_time(release_at) - 100.0);
+    rf_rst_n = 1'b0;
+    on_rf_assert();
+    wait_until(ps_time(release_at));
+    on_rf_release();
+
+    if (!cut) begin
+      cfg_open_start(e0, sampled_at, gain_seen);
+      cfg_judge(e0, sampled_at, 8'h80, gain_seen, 0, trial, outcome);
+      return;
+    end
+
+    // presetn alone for its minimum length
+    wait_until(ps_time(e0) - 1.5 * ps_time(hi_step_ps));
+    start_accept = 1'b0;
+    start_request = 1'b1;
+    wait (start_request == 1'b0);
+    @(posedge clk_hi);
+    sampled_at = $realtime;
+    if (time_ps(sampled_at) != e0)
+      fail($sformatf("bench: fe_start sampled at %0.3f ns, planned at %0.3f ns (%s)", sampled_at, ps_time(e0), trial));
+    wait_until(ps_time(e0) + 3.0);
+    presetn = 1'b0;
+    on_apb_assert();
+    #(105.0);
+    presetn = 1'b1;
+    rate_bprf = 1'b0;
+    pclk_cycles(20);
+
+    // RESET_ABORT for a start held with CFG_VALID high after E0, no flag otherwise
+    reg_read(REG_ERRORS, flags, error);
+    if (error)
+      fail($sformatf("apb_pslverr: ERRORS read after %s", trial));
+    outcome = (flags == 32'(1 << ER_RESET_ABORT)) ? 1 : (flags == 32'h0) ? 0 : 2;
+    if (outcome == 2 || (expected >= 0 && outcome != expected))
+      fail($sformatf("ERRORS: 0x%02x after %s, expected 0x%02x (the start was %s in the rf_rst_n sweep)", flags, trial,
+                     (expected == 1) ? 1 << ER_RESET_ABORT : 0, (expected == 1) ? "accepted" : "refused"));
+    if (expected == 0 && fe_gain !== 8'h80)
+      fail($sformatf("fe_gain: 0x%02x after a start refused without CFG_VALID and presetn, expected 0x80 (%s)", fe_gain,
+                     trial));
+    expect_errors = flags[4:0];
+    check_counters();
+    check_config_registers();
+
+    // Back to the sweep's rate. RATE returned to HPRF, which the core follows once idle.
+    if (bprf) begin
+      wait_status(ST_RATE_BPRF, 1'b0, SWITCH_NS, "RATE_BPRF back to HPRF");
+      wait_status(ST_SWITCHING, 1'b0, SWITCH_NS, "SWITCHING after presetn");
+    end
+    wait_status(ST_CFG_VALID, 1'b1, CFG_VALID_NS, "CFG_VALID after presetn");
+    clear_errors();
+    recover(bprf);
+    picker_expect = (expected == 0) ? 0 : 2;
+    check_after_reset();
+  endtask
+
+  // Outcomes of a sweep as a line of digits (0 refused, 1 accepted, 2 neither), and the index of the first accepted
+  // trial where refused trials come first and accepted ones after, or -1
+  function automatic int sweep_switch(input int outcomes[$], output string line);
+    int first;
+    bit ordered;
+    line = "";
+    first = -1;
+    ordered = 1'b1;
+    foreach (outcomes[n]) begin
+      line = {line, $sformatf("%0d", outcomes[n])};
+      if (outcomes[n] == 2)
+        ordered = 1'b0;
+      else if (outcomes[n] == 1 && first < 0)
+        first = n;
+      else if (outcomes[n] == 0 && first >= 0)
+        ordered = 1'b0;
+    end
+    return (ordered && first > 0) ? first : -1;
+  endfunction
+
+  // fe_start in single clk_hi cycles across the arrival of the configuration in the capture domain, in four sweeps:
+  // after PAYLOAD_LEN is written from 0 with CTRL.ENABLE high, after PAYLOAD_LEN and then CTRL.ENABLE are written
+  // with CTRL.ENABLE low, after rf_rst_n alone, and after rf_rst_n alone with presetn alone falling 3 ns after the
+  // edge that samples fe_start (E0). Every start must be refused with START_REJECTED or accepted and decoded with the
+  // new configuration, refused starts first. A start sampled before the last write ends is refused, and one more than
+  // 16 pclk cycles after it, or 2 us after the release, is accepted.
+  //
+  // The ports show the configuration's arrival only through these outcomes, so every trial of a sweep starts where
+  // the first one did against both clocks (clk_lo's level and the clk_hi cycle of each pclk edge) and replays it
+  // exactly up to its start. A start is judged at the next edge on the capture side's state after E0, so one accepted
+  // in the rf_rst_n sweep was held with CFG_VALID high after E0. The same start met by presetn must then set
+  // RESET_ABORT, and one refused there must leave no flag.
+  task automatic test_cfg_start(input bit bprf);
+    int outcomes[$];
+    longint from_write[$];
+    int offsets[$];
+    int outcome;
+    longint from;
+    longint span;
+    longint mark;
+    int first;
+    int last;
+    int far;
+    int offset;
+    int switch_at;
+    int accepted_at;
+    string line;
+    string cut_line;
+    string mode;
+    string names[2];
+    names = '{"PAYLOAD_LEN", "CTRL.ENABLE"};
+    mode = bprf ? "BPRF" : "HPRF";
+
+    ready_percent = 100;
+    new_channel(9, 16);
+    program_cir();
+    if (rate_bprf != bprf)
+      set_rate(bprf);
+    run_packet(2, 0);
+    cfg_measure_clocks();
+    cfg_length = $urandom_range(1, 3);
+    cfg_old_length = cfg_length % 3 + 1;
+    cfg_seed = 15'($urandom_range(1, 32767));
+    cfg_agc = {16'b0, 8'h18, 8'($urandom_range(8'h40, 8'h7f))};
+    cfg_delay = PICKER_CHIPS + span_start(cir_peak());
+    if (model_reg[REG_DFE >> 2] != reset_value(REG_DFE))
+      reg_write(REG_DFE, reset_value(REG_DFE));
+
+    // Write sweeps, from 3 cycles before the first clk_hi edge after the write to 3 beyond 16 pclk cycles
+    first = -3;
+    last = int'(16 * pclk_step_ps / hi_step_ps) + 3;
+    span = 3 * hi_step_ps + 5 * pclk_step_ps + (last + 3) * hi_step_ps;
+    for (int enable_last = 0; enable_last < 2; enable_last++) begin
+      phase_target.delete();
+      phase_skipped = 0;
+      outcomes.delete();
+      from_write.delete();
+      for (offset = first; offset <= last; offset++) begin
+        cfg_write_trial(enable_last != 0, offset, span, outcome, from);
+        outcomes.push_back(outcome);
+        from_write.push_back(from);
+        $display("%0.3f ns: %s, %s write: fe_start %0.3f ns after the write (offset %0d): %s", $realtime, mode,
+                 names[enable_last], ps_time(from), offset, (outcome == 0) ? "refused" : (outcome == 1) ? "accepted" :
+                 "neither");
+        if ((from < 0 && outcome != 0) || (from > 16 * pclk_step_ps && outcome != 1))
+          fail($sformatf("fe_start %0.3f ns after the last configuration write (%s, %s): %s, must be %s", ps_time(from),
+                         names[enable_last], mode, (outcome == 1) ? "accepted" : "not accepted",
+                         (from < 0) ? "refused" : "accepted"));
+      end
+      switch_at = sweep_switch(outcomes, line);
+      if (switch_at < 0)
+        fail($sformatf("%s write sweep (%s): outcomes %s do not switch once from refused to accepted", names[enable_last],
+                       mode, line));
+      else
+        $display("cfg_start %s, %s write: offsets %0d to %0d: %s; accepted from %0.3f ns (%0.2f pclk cycles) after the write, %0d edges skipped for the phase",
+                 mode, names[enable_last], first, last, line, ps_time(from_write[switch_at]),
+                 real'(from_write[switch_at]) / real'(pclk_step_ps), phase_skipped);
+    end
+
+    // rf_rst_n sweep, from the third edge after the release (the ports take nothing before) in single cycles to 8
+    // past the switch, then every 16th, and the first edge more than 2 us after the release
+    mark = 500;
+    far = int'((mark + 2000000) / hi_step_ps) + 1;
+    span = (far + 2) * hi_step_ps;
+    phase_target.delete();
+    phase_skipped = 0;
+    outcomes.delete();
+    offsets.delete();
+    accepted_at = -1;
+    offset = 3;
+    forever begin
+      cfg_reset_trial(1'b0, bprf, offset, -1, span, mark, outcome);
+      offsets.push_back(offset);
+      outcomes.push_back(outcome);
+      $display("%0.3f ns: %s, rf_rst_n: fe_start at edge %0d after the release: %s", $realtime, mode, offset,
+               (outcome == 0) ? "refused" : (outcome == 1) ? "accepted" : "neither");
+      if (offset == far)
+        break;
+      if (accepted_at < 0 && outcome == 1)
+        accepted_at = offset;
+      offset = (accepted_at < 0 || offset < accepted_at + 8) ? offset + 1 : offset + 16;
+      if (offset > far)
+        offset = far;
+    end
+    switch_at = sweep_switch(outcomes, line);
+    if (switch_at < 0 || outcomes[outcomes.size() - 1] != 1)
+      fail($sformatf("rf_rst_n sweep (%s): outcomes %s do not switch once from refused to accepted within 2 us", mode,
+                     line));
+    else
+      $display("cfg_start %s, rf_rst_n: edges %0d to %0d: %s; accepted from edge %0d (%0.3f ns after the release), %0d edges skipped for the phase",
+               mode, offsets[0], far, line, offsets[switch_at], ps_time(offsets[switch_at] * hi_step_ps - mark),
+               phase_skipped);
+
+    // The same starts with presetn 3 ns after E0
+    phase_skipped = 0;
+    cut_line = "";
+    foreach (offsets[n]) begin
+      cfg_reset_trial(1'b1, bprf, offsets[n], (outcomes[n] < 2) ? outcomes[n] : -1, span, mark, outcome);
+      $display("%0.3f ns: %s, rf_rst_n then presetn 3 ns after E0: fe_start at edge %0d after the release: RESET_ABORT %0d (%s in the rf_rst_n sweep)",
+               $realtime, mode, offsets[n], outcome, (outcomes[n] == 1) ? "accepted" : "refused");
+      cut_line = {cut_line, $sformatf("%0d", outcome)};
+    end
+    $display("cfg_start %s, presetn at E0 + 3 ns: edges %0d to %0d: RESET_ABORT %s, %0d edges skipped for the phase", mode,
+             offsets[0], far, cut_line, phase_skipped);
+
+    // The two starts at the switch once more, which must repeat their outcomes
+    if (switch_at > 0) begin
+      for (int n = switch_at - 1; n <= switch_at; n++) begin
+        cfg_reset_trial(1'b0, bprf, offsets[n], -1, span, mark, outcome);
+        if (outcome != outcomes[n])
+          fail($sformatf("rf_rst_n sweep (%s): fe_start at edge %0d after the release %s on replay, %s before", mode,
+                         offsets[n], (outcome == 1) ? "accepted" : "refused", (outcomes[n] == 1) ? "accepted" : "refused"));
+      end
+    end
+    run_packet(16, 0);
+  endtask
+
   // Model cases back to back. The first is a noisy one, so that its bytes also depend on the decoder's start state
   // after reset, and the later noisy ones follow packets of either rate. The equalizer cases at STEP 6 expect the
   // model's wrong bytes, and each is followed by a case at another DFE setting.
@@ -2778,6 +3320,7 @@
       "bprf": test_bprf();
       "short": test_short();
       "switch": test_switch();
+      "reset_bprf": test_reset_bprf();
       "errors": test_errors();
       "stall": test_stall();
       "reset_rf": test_reset_rf();
@@ -2785,6 +3328,8 @@
       "reset_sweep": test_reset_sweep();
       "presetn_start_hprf": test_presetn_start(1'b0);
       "presetn_start_bprf": test_presetn_start(1'b1);
+      "cfg_start_hprf": test_cfg_start(1'b0);
+      "cfg_start_bprf": test_cfg_start(1'b1);
       "cases": test_cases();
       "drain_cut": test_drain_cut();
       "test_mode": test_test_mode();
diff -ruN a/tb/stikine_tb_pkg.sv b/tb/stikine_tb_pkg.sv
--- a/tb/stikine_tb_pkg.sv
+++ b/tb/stikine_tb_pkg.sv
@@ -16,7 +16,7 @@
   localparam logic [11:0] REG_PACKETS = 12'h028;
   localparam logic [11:0] REG_CIR_PEAK = 12'h02C;
 
-  localparam logic [31:0] ID_VALUE = 32'h5354_0102;
+  localparam logic [31:0] ID_VALUE = 32'h5354_0103;
 
   // STATUS and ERRORS bits
   localparam int ST_BUSY = 0;
diff -ruN a/tb/unit/regs_tb.sv b/tb/unit/regs_tb.sv
--- a/tb/unit/regs_tb.sv
+++ b/tb/unit/regs_tb.sv
@@ -244,7 +244,7 @@
   logic [31:0] model [12];
 
   task automatic model_reset();
-    model[0] = 32'h5354_0102;
+    model[0] = 32'h5354_0103;
     model[1] = 32'h0;
     model[2] = 32'h0;
     model[3] = 32'd16;
@@ -372,7 +372,7 @@
     write_reg(A_STATUS, 32'hffff_ffff, 1'b0);
     write_reg(A_PACKETS, 32'hffff_ffff, 1'b0);
     write_reg(A_CIR_PEAK, 32'hffff_ffff, 1'b0);
-    check_reg(A_ID, 32'h5354_0102, 1'b0);
+    check_reg(A_ID, 32'h5354_0103, 1'b0);
 
     // STATUS.DRAINING follows the payload stream's level in the same cycle, with no synchronizer
     draining = 1'b1;
@@ -540,7 +540,7 @@
       #1;
       penable = 1'b1;
       @(posedge clk);
-      if (prdata !== 32'h5354_0102 || pslverr !== 1'b0 || pready !== 1'b1)
+      if (prdata !== 32'h5354_0103 || pslverr !== 1'b0 || pready !== 1'b1)
         fail("access in the first cycle after presetn");
       #1;
       psel = 1'b0;

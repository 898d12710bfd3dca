// Unit testbench of stikine_viterbi, fed through stikine_softbuf or straight from the bench
module viterbi_tb;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       mode_lo = 1'b0;
  logic [9:0] length = 10'd16;
  logic       start = 1'b0;
  logic       abort = 1'b0;

  logic       soft_valid = 1'b0;
  logic [7:0] soft_value = '0;
  logic       soft_last = 1'b0;
  logic       overflow;
  logic       softbuf_idle;

  logic       direct = 1'b0;
  logic       tb_sv_valid = 1'b0;
  logic [7:0] tb_sv_data = '0;
  logic       tb_sv_last = 1'b0;

  logic       sb_sv_valid;
  logic [7:0] sb_sv_data;
  logic       sb_sv_last;
  logic       sb_sv_ready;
  logic       sv_valid;
  logic [7:0] sv_data;
  logic       sv_last;
  logic       sv_ready;

  logic       byte_valid;
  logic [7:0] byte_data;
  logic       byte_last;
  logic       byte_ready = 1'b1;
  logic       idle;

  always #6.0095 clk = ~clk;

  stikine_softbuf u_softbuf (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .soft_valid (soft_valid),
    .soft_value (soft_value),
    .soft_last  (soft_last),
    .sv_valid   (sb_sv_valid),
    .sv_data    (sb_sv_data),
    .sv_last    (sb_sv_last),
    .sv_ready   (sb_sv_ready),
    .start      (start),
    .abort      (abort),
    .overflow   (overflow),
    .idle       (softbuf_idle)
  );

  assign sv_valid = direct ? tb_sv_valid : sb_sv_valid;
  assign sv_data = direct ? tb_sv_data : sb_sv_data;
  assign sv_last = direct ? tb_sv_last : sb_sv_last;
  assign sb_sv_ready = direct ? 1'b0 : sv_ready;

  stikine_viterbi dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .mode_lo    (mode_lo),
    .length     (length),
    .start      (start),
    .abort      (abort),
    .sv_valid   (sv_valid),
    .sv_data    (sv_data),
    .sv_last    (sv_last),
    .sv_ready   (sv_ready),
    .byte_valid (byte_valid),
    .byte_data  (byte_data),
    .byte_last  (byte_last),
    .byte_ready (byte_ready),
    .idle       (idle)
  );

  int errors = 0;
  int lengths_k7[$] = '{1, 16, 31, 32, 33, 36, 40, 56, 64, 72, 255, 256};
  int lengths_k3[$] = '{1, 16, 31, 32, 33, 40, 64, 256};
  int dump = 0;
  int cycle = 0;
  int stall_cycles = 0;
  bit expect_stall = 0;
  int stall_from = 0;
  int ready_now = 0;
  int stall_now = 0;

  // byte_ready: 0 always ready, 1 random, 2 one long stall, 3 a stall from the first byte offered
  always @(negedge clk) begin
    case (ready_now)
      0: byte_ready = 1'b1;
      1: byte_ready = ($urandom_range(2) != 0);
      default: begin
        if (ready_now == 3 && byte_valid && stall_from > cycle)
          stall_from = cycle;
        byte_ready = !(cycle >= stall_from && cycle < stall_from + stall_now);
      end
    endcase
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge clk)
    if (rst_n && dut.bm_valid && !dut.acs_fire)
      stall_cycles <= stall_cycles + 1;

  // stream monitors, sampled at the clock edge
  byte unsigned got[$];
  int  got_last_at = -1;
  bit  saw_overflow = 0;
  bit  sv_fire_q = 0;

  always @(posedge clk) begin
    sv_fire_q <= tb_sv_valid && sv_ready;
    if (overflow)
      saw_overflow <= 1;
    if (byte_valid && byte_ready) begin
      got.push_back(byte_data);
      if (byte_last && got_last_at < 0)
        got_last_at <= got.size();
      if (dump)
        $display("BYTE %02x", byte_data);
    end
  end

  // reference model, written from the specification

  function automatic int parity(input int value);
    return $countones(value) & 1;
  endfunction

  function automatic int sat(input int value);
    return value > 127 ? 127 : value < -127 ? -127 : value;
  endfunction

  task automatic encode(input bit k3, input byte unsigned payload[], output int coded[]);
    int bits;
    int steps;
    int reg_bits;
    int u;
    bits = 8 * payload.size();
    steps = bits + (k3 ? 2 : 6);
    coded = new[2 * steps];
    reg_bits = 0;
    for (int j = 0; j < steps; j++) begin
      u = (j < bits) ? ((payload[j / 8] >> (j % 8)) & 1) : 0;
      if (k3) begin
        reg_bits = ((reg_bits >> 1) | (u << 2)) & 7;
        coded[2 * j] = parity(reg_bits & 'o2);
        coded[2 * j + 1] = parity(reg_bits & 'o5);
      end else begin
        reg_bits = ((reg_bits >> 1) | (u << 6)) & 127;
        coded[2 * j] = parity(reg_bits & 'o133);
        coded[2 * j + 1] = parity(reg_bits & 'o171);
      end
    end
  endtask

  task automatic reference(input bit k3, input int len, input int values[], output byte unsigned out[]);
    int k;
    int states;
    int low;
    int steps;
    int metric[64];
    int next[64];
    int branch[4];
    int m0;
    int m1;
    int r;
    int state;
    int first;
    int origin;
    int bits[];
    logic [63:0] dec[];
    k = k3 ? 3 : 7;
    states = 1 << (k - 1);
    low = (states >> 1) - 1;
    steps = values.size() / 2;
    dec = new[steps];
    for (int n = 0; n < 64; n++)
      metric[n] = (n == 0) ? 0 : 'h3000;
    for (int j = 0; j < steps; j++) begin
      for (int c = 0; c < 4; c++)
        branch[c] = ((c & 2) ? -values[2 * j] : values[2 * j]) + ((c & 1) ? -values[2 * j + 1] : values[2 * j + 1]);
      dec[j] = '0;
      for (int n = 0; n < states; n++) begin
        r = n << 1;
        if (k3) begin
          m0 = (metric[(n & low) << 1] + branch[parity(r & 'o2) * 2 + parity(r & 'o5)]) & 'h3fff;
          m1 = (metric[((n & low) << 1) | 1] + branch[parity((r | 1) & 'o2) * 2 + parity((r | 1) & 'o5)]) & 'h3fff;
        end else begin
          m0 = (metric[(n & low) << 1] + branch[parity(r & 'o133) * 2 + parity(r & 'o171)]) & 'h3fff;
          m1 = (metric[((n & low) << 1) | 1] + branch[parity((r | 1) & 'o133) * 2 + parity((r | 1) & 'o171)]) & 'h3fff;
        end
        if (((m0 - m1) & 'h3fff) >= 'h2000) begin
          next[n] = m1;
          dec[j][n] = 1'b1;
        end else begin
          next[n] = m0;
        end
      end
      for (int n = 0; n < states; n++)
        metric[n] = next[n];
    end
    bits = new[8 * len];
    first = 0;
    while (first < 8 * len) begin
      origin = (first + 319 <= steps - 1) ? first + 319 : steps - 1;
      state = 0;
      for (int j = origin; j >= first; j--) begin
        if (j < first + 256 && j < 8 * len)
          bits[j] = state >> (k - 2);
        state = ((state & low) << 1) | int'(dec[j][state]);
      end
      first += 256;
    end
    out = new[len];
    for (int i = 0; i < len; i++) begin
      out[i] = '0;
      for (int b = 0; b < 8; b++)
        out[i][b] = bits[8 * i + b][0];
    end
  endtask

  // stimulus

  task automatic make_soft(input bit k3, input byte unsigned payload[], input int amplitude, input int noise,
                           output int values[]);
    int coded[];
    encode(k3, payload, coded);
    values = new[coded.size()];
    for (int i = 0; i < coded.size(); i++) begin
      values[i] = (coded[i] ? -amplitude : amplitude);
      if (noise > 0)
        values[i] += int'($urandom_range(2 * noise)) - noise;
      values[i] = sat(values[i]);
    end
  endtask

  // values into the values buffer at num/den per cycle, or straight to the decoder with random gaps
  task automatic produce(input int values[], input int num, input int den, ref bit stop);
    int acc;
    int i;
    acc = 0;
    i = 0;
    while (i < values.size() && !stop) begin
      @(negedge clk);
      soft_valid = 1'b0;
      soft_last = 1'b0;
      if (direct) begin
        if (sv_fire_q)
          i++;
        if (i < values.size() && ($urandom_range(den - 1) < num)) begin
          tb_sv_valid = 1'b1;
          tb_sv_data = 8'(values[i]);
          tb_sv_last = (i == values.size() - 1);
        end else begin
          tb_sv_valid = 1'b0;
        end
      end else begin
        acc += num;
        if (acc >= den) begin
          acc -= den;
          soft_valid = 1'b1;
          soft_value = 8'(values[i]);
          soft_last = (i == values.size() - 1);
          i++;
        end
      end
    end
    @(negedge clk);
    soft_valid = 1'b0;
    soft_last = 1'b0;
    if (direct) begin
      while (tb_sv_valid && !sv_fire_q && !stop)
        @(negedge clk);
      tb_sv_valid = 1'b0;
    end
  endtask

  // one packet; ready_mode 0: always ready, 1: random, 2: one long stall, 3: a stall from the first byte;
  // abort_at > 0 aborts at that cycle, abort_at < 0 expects an overflow and aborts on it
  task automatic run_packet(input bit k3, input int len, input int amplitude, input int noise,
                            input int num, input int den, input int ready_mode, input int stall_len,
                            input int abort_at);
    byte unsigned payload[];
    byte unsigned expect_bytes[];
    int values[];
    int start_cycle;
    int deadline;
    bit stop;
    bit aborted;
    string name;

    payload = new[len];
    foreach (payload[i])
      payload[i] = 8'($urandom);
    make_soft(k3, payload, amplitude, noise, values);
    reference(k3, len, values, expect_bytes);
    name = $sformatf("%s len=%0d amp=%0d noise=%0d rate=%0d/%0d ready=%0d direct=%0d abort=%0d",
                     k3 ? "K3" : "K7", len, amplitude, noise, num, den, ready_mode, direct, abort_at);

    @(negedge clk);
    if (!idle) begin
      $display("FAIL %s: idle low before start", name);
      errors++;
    end
    got.delete();
    got_last_at = -1;
    saw_overflow = 0;
    length = 10'(len);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    mode_lo = k3;
    if (idle) begin
      $display("FAIL %s: idle high after start", name);
      errors++;
    end
    start_cycle = cycle;
    stop = 0;
    aborted = 0;
    ready_now = ready_mode;
    stall_now = stall_len;
    stall_from = (ready_mode == 3) ? 32'h7fffffff : start_cycle + $urandom_range(values.size() / 2);
    deadline = start_cycle + 8 * values.size() + 4 * stall_len + 20000;

    fork
      produce(values, num, den, stop);
      begin
        while (!stop) begin
          @(negedge clk);
          if (got_last_at >= 0)
            stop = 1;
          if ((abort_at > 0 && cycle >= start_cycle + abort_at) || (abort_at < 0 && saw_overflow)) begin
            abort = 1'b1;
            @(posedge clk);
            if (byte_valid) begin
              $display("FAIL %s: byte_valid in the abort cycle", name);
              errors++;
            end
            @(negedge clk);
            abort = 1'b0;
            aborted = 1;
            stop = 1;
          end
          if (cycle > deadline) begin
            $display("FAIL %s: time-out with %0d of %0d bytes", name, got.size(), len);
            errors++;
            stop = 1;
          end
        end
        ready_now = 0;
      end
    join

    if (dump) begin
      $write("CASE %0d %0d", k3, len);
      foreach (values[i])
        $write(" %0d", values[i]);
      $write("\n");
    end

    if (aborted) begin
      @(posedge clk);
      if (!idle || byte_valid || sv_ready) begin
        $display("FAIL %s: not idle after abort", name);
        errors++;
      end
      repeat (200) begin
        @(posedge clk);
        if (byte_valid) begin
          $display("FAIL %s: byte after abort", name);
          errors++;
          break;
        end
      end
      if (abort_at < 0 && !saw_overflow) begin
        $display("FAIL %s: no overflow", name);
        errors++;
      end
    end else begin
      @(posedge clk);
      if (!idle) begin
        $display("FAIL %s: idle low after the last byte", name);
        errors++;
      end
      if (saw_overflow) begin
        $display("FAIL %s: values buffer overflow", name);
        errors++;
      end
      if (got.size() != len || got_last_at != len) begin
        $display("FAIL %s: %0d bytes of %0d, byte_last at %0d", name, got.size(), len, got_last_at);
        errors++;
      end
    end
    for (int i = 0; i < got.size(); i++) begin
      if (i >= len || got[i] != expect_bytes[i]) begin
        $display("FAIL %s: byte %0d is %02x, expected %02x", name, i, got[i], i < len ? expect_bytes[i] : 0);
        errors++;
        break;
      end
    end
    // values written after the abort are cleared as the sequencer would
    if (!softbuf_idle) begin
      @(negedge clk);
      abort = 1'b1;
      @(negedge clk);
      abort = 1'b0;
    end
    if (expect_stall && stall_cycles == 0) begin
      $display("FAIL %s: the ACS never waited for the traceback", name);
      errors++;
    end
    $display("%s %s: %0d bytes in %0d cycles, %0d ACS stall cycles", errors ? "after-fail" : "ok", name,
             got.size(), cycle - start_cycle, stall_cycles);
    stall_cycles = 0;
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("dump=%d", dump));

    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    if (!idle || byte_valid || sv_ready || !softbuf_idle) begin
      $display("FAIL: not idle after reset");
      errors++;
    end

    // noise-free, every length, HPRF rate
    foreach (lengths_k7[i])
      run_packet(0, lengths_k7[i], 64, 0, 3, 4, 0, 0, 0);
    foreach (lengths_k3[i])
      run_packet(1, lengths_k3[i], 64, 0, 3, 8, 0, 0, 0);

    // light and heavy noise, backpressure
    foreach (lengths_k7[i])
      run_packet(0, lengths_k7[i], 40, 30, 3, 4, 1, 0, 0);
    foreach (lengths_k3[i])
      run_packet(1, lengths_k3[i], 40, 30, 3, 8, 1, 0, 0);
    run_packet(0, 100, 20, 90, 3, 4, 1, 0, 0);
    run_packet(1, 100, 20, 90, 3, 4, 1, 0, 0);
    run_packet(0, 300, 3, 4, 3, 4, 0, 0, 0);

    // values of -2 to 2, where metrics tie often
    run_packet(0, 64, 1, 1, 3, 4, 1, 0, 0);
    run_packet(1, 64, 1, 1, 3, 8, 1, 0, 0);
    run_packet(0, 40, 0, 0, 3, 4, 0, 0, 0);

    // straight stream with random gaps
    direct = 1'b1;
    run_packet(0, 36, 40, 40, 1, 2, 1, 0, 0);
    run_packet(0, 70, 40, 40, 3, 4, 0, 0, 0);
    run_packet(1, 45, 40, 40, 1, 3, 1, 0, 0);
    direct = 1'b0;

    // a 5 us stall at full HPRF rate, and the longest packet
    run_packet(0, 300, 50, 20, 3, 4, 2, 416, 0);
    run_packet(1, 120, 50, 20, 3, 8, 2, 208, 0);
    run_packet(0, 1023, 50, 20, 3, 4, 0, 0, 0);

    // a stall long enough that the ACS waits for the traceback, without loss
    expect_stall = 1;
    run_packet(0, 400, 50, 20, 3, 4, 3, 600, 0);
    run_packet(1, 200, 50, 20, 3, 8, 3, 2500, 0);
    expect_stall = 0;

    // aborts: during the input, during the flush, and a long stall into overflow
    run_packet(0, 200, 50, 20, 3, 4, 0, 0, 1500);
    run_packet(0, 40, 50, 20, 3, 4, 0, 0, 500);
    run_packet(0, 40, 50, 20, 3, 4, 1, 0, 1900);
    run_packet(0, 300, 50, 20, 3, 4, 2, 6000, -1);
    run_packet(0, 20, 50, 20, 1, 1, 0, 0, 0);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #200ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

// Unit testbench of stikine_softbuf
module softbuf_tb;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       soft_valid = 1'b0;
  logic [7:0] soft_value = '0;
  logic       soft_last = 1'b0;
  logic       sv_valid;
  logic [7:0] sv_data;
  logic       sv_last;
  logic       sv_ready = 1'b0;
  logic       start = 1'b0;
  logic       abort = 1'b0;
  logic       overflow;
  logic       idle;

  always #6.0095 clk = ~clk;

  stikine_softbuf dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .soft_valid (soft_valid),
    .soft_value (soft_value),
    .soft_last  (soft_last),
    .sv_valid   (sv_valid),
    .sv_data    (sv_data),
    .sv_last    (sv_last),
    .sv_ready   (sv_ready),
    .start      (start),
    .abort      (abort),
    .overflow   (overflow),
    .idle       (idle)
  );

  int errors = 0;
  int cycle = 0;
  int ready_percent = 100;
  int overflows = 0;
  int popped = 0;
  int run_length = 0;
  int longest_run = 0;
  logic [8:0] expected[$];
  int sizes[$] = '{1, 2, 5, 1023, 1024, 1025, 2047, 2048, 2049, 3000};
  bit checking = 1;

  always @(posedge clk)
    cycle <= cycle + 1;

  // reader: compares every value taken with the values written
  always @(posedge clk) begin
    if (overflow)
      overflows <= overflows + 1;
    if (sv_valid && sv_ready && checking) begin
      popped <= popped + 1;
      run_length <= run_length + 1;
      if (run_length + 1 > longest_run)
        longest_run <= run_length + 1;
      if (expected.size() == 0) begin
        $display("FAIL: value %02x read with none written", sv_data);
        errors++;
      end else begin
        if ({sv_last, sv_data} != expected[0]) begin
          $display("FAIL: read %0d/%02x, expected %0d/%02x at value %0d", sv_last, sv_data,
                   expected[0][8], expected[0][7:0], popped);
          errors++;
        end
        void'(expected.pop_front());
      end
    end else begin
      run_length <= 0;
    end
  end

  always @(negedge clk)
    sv_ready <= ($urandom_range(99) < ready_percent);

  // one packet of count values at num/den per cycle, after its start; values beyond keep are not expected back
  task automatic write_packet(input int count, input int num, input int den, input int keep);
    int acc;
    int i;
    acc = 0;
    i = 0;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    while (i < count) begin
      @(negedge clk);
      soft_valid = 1'b0;
      soft_last = 1'b0;
      acc += num;
      if (acc >= den) begin
        acc -= den;
        soft_valid = 1'b1;
        soft_value = 8'($urandom);
        soft_last = (i == count - 1);
        if (i < keep)
          expected.push_back({soft_last, soft_value});
        i++;
      end
    end
    @(negedge clk);
    soft_valid = 1'b0;
    soft_last = 1'b0;
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((expected.size() != 0 || !idle) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (expected.size() != 0 || !idle) begin
      $display("FAIL: %0d values not read back, idle %0d", expected.size(), idle);
      errors++;
    end
  endtask

  task automatic pulse_abort();
    @(negedge clk);
    abort = 1'b1;
    @(negedge clk);
    abort = 1'b0;
    expected.delete();
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    repeat (3) @(posedge clk);
    if (sv_valid !== 1'b0 || overflow !== 1'b0 || idle !== 1'b1) begin
      $display("FAIL: outputs in reset");
      errors++;
    end
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // packets of every size at HPRF and BPRF rates, reader always ready or random
    foreach (sizes[i]) begin
      ready_percent = 100;
      write_packet(sizes[i], 3, 4, sizes[i]);
      drain(3000);
      ready_percent = 80;
      write_packet(sizes[i], 3, 8, sizes[i]);
      drain(3000);
    end
    if (overflows != 0) begin
      $display("FAIL: overflow in normal traffic");
      errors++;
    end

    // a packet straight after another's last value
    ready_percent = 90;
    write_packet(700, 3, 4, 700);
    write_packet(1500, 3, 4, 1500);
    drain(3000);
    write_packet(3, 3, 4, 3);
    if (overflows != 0) begin
      $display("FAIL: overflow in back-to-back packets");
      errors++;
    end
    drain(5000);

    // a closed bank streams one value a cycle
    ready_percent = 0;
    longest_run = 0;
    write_packet(1024, 1, 1, 1024);
    repeat (10) @(posedge clk);
    ready_percent = 100;
    drain(2000);
    if (longest_run != 1024) begin
      $display("FAIL: longest run %0d values, expected 1024", longest_run);
      errors++;
    end

    // reader stalled: the 2049th value overflows, later ones are dropped
    ready_percent = 0;
    overflows = 0;
    write_packet(2100, 1, 1, 2048);
    repeat (5) @(posedge clk);
    if (overflows != 1) begin
      $display("FAIL: %0d overflow pulses, expected 1", overflows);
      errors++;
    end
    if (idle) begin
      $display("FAIL: idle while dropping");
      errors++;
    end
    ready_percent = 100;
    repeat (2200) @(posedge clk);
    if (expected.size() != 0) begin
      $display("FAIL: %0d values lost before the overflow", expected.size());
      errors++;
    end
    pulse_abort();
    @(posedge clk);
    if (!idle || sv_valid) begin
      $display("FAIL: not idle after abort");
      errors++;
    end

    // abort in mid-packet, with values in flight, then a clean packet
    ready_percent = 50;
    checking = 0;
    fork
      write_packet(1500, 3, 4, 0);
      begin
        repeat (1700) @(posedge clk);
        pulse_abort();
      end
    join
    pulse_abort();
    checking = 1;
    repeat (3) @(posedge clk);
    if (!idle || sv_valid) begin
      $display("FAIL: not idle after a mid-packet abort");
      errors++;
    end
    write_packet(1100, 3, 4, 1100);
    drain(3000);

    // values of an aborted packet still arriving after the abort are dropped until the next start
    ready_percent = 100;
    checking = 0;
    fork
      write_packet(600, 3, 4, 0);
      begin
        repeat (300) @(posedge clk);
        pulse_abort();
      end
    join
    checking = 1;
    repeat (3) @(posedge clk);
    if (!idle || sv_valid) begin
      $display("FAIL: values kept after an abort");
      errors++;
    end
    write_packet(40, 3, 4, 40);
    drain(2000);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

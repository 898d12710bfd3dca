`timescale 1ns/1ps
// Unit test of the CIR store and the finger picker
module picker_tb;
  import stikine_pkg::*;

  parameter int FINGERS = 8;
  localparam real PERIOD = 12.019;

  logic        clk = 1'b0;
  logic        rst_n;

  initial
    rst_n = 1'b0;
  logic        cir_valid = 1'b0;
  logic [8:0]  cir_addr = '0;
  logic [63:0] cir_data = '0;
  logic        start = 1'b0;
  logic        busy;
  logic        done;
  logic        rd_en;
  logic [8:0]  rd_addr;
  logic [63:0] rd_data;
  logic        ev_cir_dropped;
  finger_t     fingers [FINGERS];
  logic [9:0]  span_start;
  logic [9:0]  peak;

  always #(PERIOD / 2) clk = ~clk;

  stikine_cir u_cir (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .xrst_n         (rst_n),
    .cir_valid      (cir_valid),
    .cir_addr       (cir_addr),
    .cir_data       (cir_data),
    .picker_busy    (busy),
    .rd_en          (rd_en),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data),
    .ev_cir_dropped (ev_cir_dropped)
  );

  stikine_picker #(
    .FINGERS (FINGERS)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .start      (start),
    .busy       (busy),
    .done       (done),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data),
    .fingers    (fingers),
    .span_start (span_start),
    .peak       (peak)
  );

  // CIR image, tap i as {Q, I}
  logic [31:0] taps [1024];
  int          errors = 0;
  int          checks = 0;

  // expected results
  int        exp_peak;
  int        exp_span;
  logic [16:0] exp_finger [10];

  function automatic int signed_part(input logic [15:0] value);
    return int'($signed(value));
  endfunction

  function automatic int tap_magnitude(input int i);
    int vi;
    int vq;
    vi = signed_part(taps[i][15:0]);
    vq = signed_part(taps[i][31:16]);
    return (vi < 0 ? -vi : vi) + (vq < 0 ? -vq : vq);
  endfunction

  function automatic int saturate6(input int value);
    return value > 31 ? 31 : value < -32 ? -32 : value;
  endfunction

  // our own reading of the picker rules
  task automatic reference();
    int best;
    int largest;
    int shift;
    int order [32];
    int used [32];
    best = 0;
    for (int i = 1; i < 1024; i++) begin
      if (tap_magnitude(i) > tap_magnitude(best))
        best = i;
    end
    exp_peak = best;
    exp_span = best - 8 < 0 ? 0 : best - 8 > 992 ? 992 : best - 8;
    exp_span = exp_span & ~1;
    largest = signed_part(taps[best][15:0]);
    largest = largest < 0 ? -largest : largest;
    if (signed_part(taps[best][31:16]) < 0 ? -signed_part(taps[best][31:16]) > largest : signed_part(taps[best][31:16]) > largest)
      largest = signed_part(taps[best][31:16]) < 0 ? -signed_part(taps[best][31:16]) : signed_part(taps[best][31:16]);
    shift = 0;
    while ((largest >>> shift) > 31)
      shift++;
    for (int d = 0; d < 32; d++)
      used[d] = 0;
    for (int k = 0; k < 10; k++) begin
      int pick;
      pick = -1;
      for (int d = 0; d < 32; d++) begin
        if (!used[d] && (pick < 0 || tap_magnitude(exp_span + d) > tap_magnitude(exp_span + pick)))
          pick = d;
      end
      used[pick] = 1;
      order[k] = pick;
      if (k < FINGERS) begin
        int wi;
        int wq;
        wi = saturate6(signed_part(taps[exp_span + pick][15:0]) >>> shift);
        wq = saturate6(-(signed_part(taps[exp_span + pick][31:16]) >>> shift));
        exp_finger[k] = {5'(pick), 6'(wi), 6'(wq)};
      end else begin
        exp_finger[k] = '0;
      end
    end
  endtask

  task automatic write_cir();
    for (int a = 0; a < 512; a++) begin
      @(posedge clk);
      #1;
      cir_valid = 1'b1;
      cir_addr = 9'(a);
      cir_data = {taps[2*a+1], taps[2*a]};
    end
    @(posedge clk);
    #1;
    cir_valid = 1'b0;
  endtask

  // start and wait, at most the specified run time
  task automatic run_picker(output int cycles);
    @(posedge clk);
    #1;
    start = 1'b1;
    @(posedge clk);
    #1;
    start = 1'b0;
    cycles = 1;
    while (!done) begin
      @(posedge clk);
      #1;
      cycles++;
      if (cycles > 2000)
        break;
    end
    checks++;
    if (cycles > PICKER_CYCLES) begin
      $display("BENCH FAIL picker took %0d cycles", cycles);
      errors++;
    end
  endtask

  task automatic compare(input string name, input int peak_want, input int span_want, input logic [16:0] want [10]);
    checks++;
    if (peak != 10'(peak_want) || span_start != 10'(span_want)) begin
      $display("BENCH FAIL %s: peak %0d span %0d, expected %0d %0d", name, peak, span_start, peak_want, span_want);
      errors++;
    end
    for (int k = 0; k < FINGERS; k++) begin
      if ({fingers[k].delay, fingers[k].w_i, fingers[k].w_q} != want[k]) begin
        $display("BENCH FAIL %s: finger %0d is %0d %0d %0d, expected %0d %0d %0d", name, k,
                 fingers[k].delay, $signed(fingers[k].w_i), $signed(fingers[k].w_q),
                 want[k][16:12], $signed(want[k][11:6]), $signed(want[k][5:0]));
        errors++;
      end
    end
  endtask

  // CIR vectors and results of the reference model
  logic [63:0] model_cir [512 * 64];
  logic [16:0] model_expect [12 * 64];
  string       vectors;
  int          cases;
  int          cycles;
  int          longest = 0;
  logic [16:0] want [10];
  logic        toggle_before;

  initial begin
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // status after reset
    checks++;
    if (busy !== 1'b0 || done !== 1'b0 || rd_en !== 1'b0 || ev_cir_dropped !== 1'b0) begin
      $display("BENCH FAIL outputs after reset");
      errors++;
    end

    if ($value$plusargs("vectors=%s", vectors)) begin
      for (int n = 0; n < 12 * 64; n++)
        model_expect[n] = '1;
      $readmemh({vectors, ".cir.hex"}, model_cir);
      $readmemh({vectors, ".expect.hex"}, model_expect);
      cases = 0;
      while (cases < 64 && model_expect[12 * cases] != '1)
        cases++;
      $display("model vectors: %0d cases from %s", cases, vectors);
      for (int c = 0; c < cases; c++) begin
        for (int a = 0; a < 512; a++) begin
          taps[2*a] = model_cir[512*c + a][31:0];
          taps[2*a+1] = model_cir[512*c + a][63:32];
        end
        write_cir();
        run_picker(cycles);
        longest = cycles > longest ? cycles : longest;
        for (int k = 0; k < 10; k++)
          want[k] = model_expect[12*c + 2 + k];
        compare($sformatf("model case %0d", c), int'(model_expect[12*c]), int'(model_expect[12*c + 1]), want);
        reference();
        compare($sformatf("own reference case %0d", c), exp_peak, exp_span, exp_finger);
      end
    end

    // random CIRs against our own reference
    for (int c = 0; c < 12; c++) begin
      int amp;
      amp = c % 3 == 0 ? 65535 : c % 3 == 1 ? 4000 : 60;
      for (int i = 0; i < 1024; i++)
        taps[i] = {16'($urandom_range(amp) - amp / 2), 16'($urandom_range(amp) - amp / 2)};
      if (c == 4)
        taps[$urandom_range(7)] = {16'h8000, 16'h7fff};
      if (c == 5)
        taps[1016 + $urandom_range(7)] = {16'h7fff, 16'h8000};
      write_cir();
      run_picker(cycles);
      longest = cycles > longest ? cycles : longest;
      reference();
      compare($sformatf("random case %0d", c), exp_peak, exp_span, exp_finger);
    end

    // writes while the picker runs are dropped and flagged
    toggle_before = ev_cir_dropped;
    @(posedge clk);
    #1;
    start = 1'b1;
    @(posedge clk);
    #1;
    start = 1'b0;
    repeat (20) @(posedge clk);
    #1;
    cir_valid = 1'b1;
    cir_addr = 9'(exp_peak / 2);
    cir_data = '1;
    @(posedge clk);
    #1;
    cir_addr = 9'd3;
    @(posedge clk);
    #1;
    cir_addr = 9'd511;
    cir_data = {2{32'h8000_8000}};
    @(posedge clk);
    #1;
    cir_valid = 1'b0;
    while (!done)
      @(posedge clk);
    #1;
    checks++;
    if (ev_cir_dropped !== ~toggle_before) begin
      $display("BENCH FAIL three dropped writes should leave the toggle flipped");
      errors++;
    end
    compare("after dropped writes", exp_peak, exp_span, exp_finger);
    run_picker(cycles);
    compare("rerun after dropped writes", exp_peak, exp_span, exp_finger);

    // a start while the picker runs begins a new run
    @(posedge clk);
    #1;
    start = 1'b1;
    @(posedge clk);
    #1;
    start = 1'b0;
    repeat (300) @(posedge clk);
    run_picker(cycles);
    compare("restarted run", exp_peak, exp_span, exp_finger);

    // a write after the run lands
    @(posedge clk);
    #1;
    cir_valid = 1'b1;
    cir_addr = 9'd200;
    cir_data = {32'h0000_7fff, 32'h7fff_0000};
    taps[400] = 32'h7fff_0000;
    taps[401] = 32'h0000_7fff;
    @(posedge clk);
    #1;
    cir_valid = 1'b0;
    run_picker(cycles);
    reference();
    compare("write after the run", exp_peak, exp_span, exp_finger);

    $display("longest picker run %0d cycles, FINGERS %0d", longest, FINGERS);
    if (errors == 0)
      $display("BENCH PASS %0d checks", checks);
    else
      $display("BENCH FAIL %0d errors in %0d checks", errors, checks);
    $finish;
  end

  initial begin
    #50ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

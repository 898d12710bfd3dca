// Test-mode entry and exit on the timed clock network, swept across one period of the core clock
`timescale 1ps / 1ps

module testmode_tb;

  localparam int HI_PERIOD = 12019;
  localparam int LO_PERIOD = 2 * HI_PERIOD;
  localparam int SCAN_PERIOD = 40000;
  localparam int PCLK_HALF = 13021;
  localparam int RESET_LENGTH = 200000;
  localparam int SETTLE = 100000;

  logic clk_hi = 1'b0;
  logic clk_lo = 1'b0;
  logic clk_scan = 1'b0;
  logic pclk = 1'b0;
  logic rf_rst_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic rate_next = 1'b0;

  stikine_demod dut (
    .clk_hi   (clk_hi),
    .clk_lo   (clk_lo),
    .clk_scan (clk_scan),
    .pclk     (pclk),
    .rf_rst_n (rf_rst_n),
    .presetn  (presetn),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .rate_next(rate_next)
  );

  // Port clocks, clk_lo rising with every other clk_hi rising edge
  initial begin
    for (longint edge_index = 1;; edge_index++) begin
      #((edge_index * HI_PERIOD + 1) / 2 - $time);
      clk_hi = ~clk_hi;
      if (clk_hi)
        clk_lo = ~clk_lo;
    end
  end

  initial begin
    #9100;
    forever begin
      pclk = ~pclk;
      #PCLK_HALF;
    end
  end

  // Event log of the mux pins, as the cells see them
  int events;
  string mode;
  bit bprf;
  int step;
  int period;
  int points;

  task automatic mark(input string text);
    $fdisplay(events, "%0d %s", $time, text);
  endtask

  `define WATCH(label, signal) \
    always @(signal) if (events) $fdisplay(events, "%0d %s %b", $time, label, signal);

  `WATCH("rate0.A", dut.\u_clocks.u_rate_mux.u_gate0 .A)
  `WATCH("rate0.B", dut.\u_clocks.u_rate_mux.u_gate0 .B)
  `WATCH("rate0.Y", dut.\u_clocks.u_rate_mux.u_gate0 .Y)
  `WATCH("rate1.A", dut.\u_clocks.u_rate_mux.u_gate1 .A)
  `WATCH("rate1.B", dut.\u_clocks.u_rate_mux.u_gate1 .B)
  `WATCH("rate1.Y", dut.\u_clocks.u_rate_mux.u_gate1 .Y)
  `WATCH("rate.Y", dut.\u_clocks.u_rate_mux.u_join .Y)
  `WATCH("scan0.A", dut.\u_clocks.u_scan_mux.u_gate0 .A)
  `WATCH("scan0.B", dut.\u_clocks.u_scan_mux.u_gate0 .B)
  `WATCH("scan0.Y", dut.\u_clocks.u_scan_mux.u_gate0 .Y)
  `WATCH("scan1.A", dut.\u_clocks.u_scan_mux.u_gate1 .A)
  `WATCH("scan1.B", dut.\u_clocks.u_scan_mux.u_gate1 .B)
  `WATCH("scan1.Y", dut.\u_clocks.u_scan_mux.u_gate1 .Y)
  `WATCH("core.Y", dut.\u_clocks.u_scan_mux.u_join .Y)

  task automatic reference_edge();
    if (bprf)
      @(posedge clk_lo);
    else
      @(posedge clk_hi);
  endtask

  // After a reset the core clock starts on clk_hi, and the BPRF case sets the rate register again
  task automatic functional_start();
    repeat (16) @(posedge clk_hi);
    steady("clk_hi", 8, HI_PERIOD);
    if (bprf) begin
      rate_next = 1'b1;
      mark("rate clk_lo");
      repeat (30) @(posedge clk_lo);
    end
  endtask

  task automatic steady(input string source, input int cycles, input int cycle_period);
    mark({"steady begin ", source});
    #(cycles * cycle_period);
    mark("steady end");
  endtask

  task automatic scan_cycles(input int cycles);
    repeat (cycles) begin
      clk_scan = 1'b1;
      #(SCAN_PERIOD / 2);
      clk_scan = 1'b0;
      #(SCAN_PERIOD / 2);
    end
  endtask

  // test_mode rises at the offset after a rising edge while clk_scan rests low, and clk_scan then runs
  task automatic entry(input int offset);
    reference_edge();
    #offset;
    test_mode = 1'b1;
    mark("entry");
    #SETTLE;
    scan_cycles(5);
    mark("steady begin clk_scan");
    scan_cycles(6);
    mark("steady end");
    #SETTLE;
  endtask

  // Leaving test mode, and the resets that the test controller applies after it
  task automatic exit(input int offset);
    reference_edge();
    #offset;
    test_mode = 1'b0;
    mark("exit");

    // The resets come a quarter period after a rising edge, clear of the window in which an
    // asynchronous reset can cut a high phase, which is a case of its own
    repeat (20) reference_edge();
    #(period / 4);
    rf_rst_n = 1'b0;
    presetn = 1'b0;
    rate_next = 1'b0;
    mark("reset");
    #RESET_LENGTH;
    rf_rst_n = 1'b1;
    presetn = 1'b1;
    mark("release");
    functional_start();
  endtask

  initial begin
    string path;
    if (!$value$plusargs("events=%s", path))
      $fatal(1, "no +events file");
    if (!$value$plusargs("mode=%s", mode) || !(mode inside {"hprf", "bprf"}))
      $fatal(1, "+mode must be hprf or bprf");
    if (!$value$plusargs("step=%d", step) || step <= 0)
      $fatal(1, "+step in ps must be positive");
    bprf = mode == "bprf";
    period = bprf ? LO_PERIOD : HI_PERIOD;
    points = (period + step - 1) / step;
    void'($value$plusargs("points=%d", points));
    events = $fopen(path, "w");
    if (events == 0)
      $fatal(1, "cannot write %s", path);
    mark($sformatf("period clk_hi %0d", HI_PERIOD));
    mark($sformatf("period clk_lo %0d", LO_PERIOD));
    mark($sformatf("period clk_scan %0d", SCAN_PERIOD));
    mark($sformatf("mode %s %s", mode, bprf ? "clk_lo" : "clk_hi"));

    // Both resets from the start, with the clocks running
    #SETTLE;
    mark("start");
    #SETTLE;
    rf_rst_n = 1'b1;
    presetn = 1'b1;
    mark("release");
    functional_start();

    for (int index = 0; index < points; index++) begin
      reference_edge();
      steady(bprf ? "clk_lo" : "clk_hi", 8, period);
      mark($sformatf("point %0d %0d", index, index * step));
      entry(index * step);
      exit(index * step);
    end
    reference_edge();
    steady(bprf ? "clk_lo" : "clk_hi", 8, period);
    mark("done");
    $fclose(events);
    events = 0;
    $display("TESTMODE TB DONE %s, %0d points of %0d ps", mode, points, step);
    $finish;
  end

endmodule

// Latency from the front-end port register to the soft buffer write, one packet
`timescale 1ns / 1fs

module latency_tb;

  localparam realtime HI_HALF = 6.0095;
  localparam realtime PCLK_HALF = 13.021;
  localparam int MAX_WORDS = 32768;
  localparam int MAX_VALUES = 4096;
  localparam int MAX_BYTES = 1024;

  logic        clk_hi = 1'b0;
  logic        clk_lo = 1'b0;
  logic        rf_rst_n = 1'b1;
  logic [47:0] fe_data = '0;
  logic        fe_start = 1'b0;
  logic [7:0]  fe_gain;
  logic        cir_valid = 1'b0;
  logic [8:0]  cir_addr = '0;
  logic [63:0] cir_data = '0;
  logic        pclk = 1'b0;
  logic        presetn = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        pl_ready = 1'b1;
  logic [7:0]  pl_data;
  logic        pl_valid;
  logic        pl_last;
  logic        clk_scan = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  stikine_demod dut (
    .clk_hi      (clk_hi),
    .clk_lo      (clk_lo),
    .rf_rst_n    (rf_rst_n),
    .fe_data     (fe_data),
    .fe_start    (fe_start),
    .fe_gain     (fe_gain),
    .cir_valid   (cir_valid),
    .cir_addr    (cir_addr),
    .cir_data    (cir_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .pl_ready    (pl_ready),
    .pl_data     (pl_data),
    .pl_valid    (pl_valid),
    .pl_last     (pl_last),
    .clk_scan    (clk_scan),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Probes into the design, all of them
  wire        core_clock = dut.core_clk;
  wire [47:0] port_word = dut.u_capture.word_q;
  wire        bank0_clock = dut.u_softbuf.u_bank0.u_sram.clk0;
  wire        bank0_write = !dut.u_softbuf.u_bank0.u_sram.csb0 && !dut.u_softbuf.u_bank0.u_sram.web0;
  wire [9:0]  bank0_addr = dut.u_softbuf.u_bank0.u_sram.addr0;
  wire [7:0]  bank0_data = dut.u_softbuf.u_bank0.u_sram.din0;
  wire        bank1_clock = dut.u_softbuf.u_bank1.u_sram.clk0;
  wire        bank1_write = !dut.u_softbuf.u_bank1.u_sram.csb0 && !dut.u_softbuf.u_bank1.u_sram.web0;
  wire [9:0]  bank1_addr = dut.u_softbuf.u_bank1.u_sram.addr0;
  wire [7:0]  bank1_data = dut.u_softbuf.u_bank1.u_sram.din0;

  function automatic int finger_delay(input int f);
    return int'(dut.fingers[f].delay);
  endfunction

  function automatic bit finger_weighted(input int f);
    return (dut.fingers[f].w_i != 0) || (dut.fingers[f].w_q != 0);
  endfunction

  // Case
  string       case_dir;
  bit          bprf;
  int          length;
  int          payload_delay;
  int          seed;
  int          dfe;
  int          word_count;
  int          value_count;
  int          fingers;
  int          delay_max;
  logic [47:0] words [MAX_WORDS];
  logic [63:0] cir [512];
  logic [7:0]  expect_soft [MAX_VALUES];
  logic [31:0] last_chip [MAX_VALUES];
  logic [7:0]  expect_bytes [MAX_BYTES];

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 12)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  // Clocks, clk_lo rising with every other clk_hi edge
  initial begin
    forever begin
      #(HI_HALF);
      clk_hi = 1'b1;
      clk_lo = ~clk_lo;
      #(HI_HALF);
      clk_hi = 1'b0;
    end
  end

  initial begin
    #(4.3);
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF);
      pclk = 1'b0;
      #(PCLK_HALF);
    end
  end

  // APB3
  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int waits;
    @(posedge pclk);
    #(1.0);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge pclk);
    #(1.0);
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 16);
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0)
      fail($sformatf("APB %s of 0x%03x: pready %b pslverr %b", write ? "write" : "read", addr, apb_pready, apb_pslverr));
    rdata = apb_prdata;
    #(1.0);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    apb(1'b1, addr, data, unused);
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    for (int tries = 0; tries < 400; tries++) begin
      apb(1'b0, 12'h020, 32'd0, status);
      if (status[3] === 1'b1 && status[2] === 1'b0 && status[1] === bprf)
        return;
    end
    fail($sformatf("STATUS 0x%02x: configuration or rate not in place", status));
  endtask

  // Port register edges and core edges
  int      word_index = -1;
  realtime word_time [MAX_WORDS];
  realtime core_edge_time [$];
  logic [47:0] word_on_pins;

  always @(posedge clk_hi) begin
    if (word_index >= 0 && word_index < word_count) begin
      word_time[word_index] = $realtime;
      word_on_pins = fe_data;
      #(0.5);
      if (port_word !== word_on_pins)
        fail($sformatf("port register holds %h, not word %0d", port_word, word_index));
    end
  end

  always @(posedge core_clock)
    core_edge_time.push_back($realtime);

  // Soft buffer writes
  int      written = 0;
  realtime write_time [MAX_VALUES];

  task automatic soft_write(input int bank, input logic [9:0] addr, input logic [7:0] data);
    if (written >= value_count) begin
      fail($sformatf("soft value %0d written beyond the packet's %0d", written, value_count));
      return;
    end
    // value k of the ring sits in macro k[0] at address k[10:1]
    if (addr != 10'((written / 2) % 1024) || bank != written % 2)
      fail($sformatf("soft value %0d written to bank %0d address %0d", written, bank, addr));
    if (data !== expect_soft[written])
      fail($sformatf("soft value %0d is %0d, expected %0d", written, $signed(data), $signed(expect_soft[written])));
    write_time[written] = $realtime;
    written++;
  endtask

  always @(posedge bank0_clock)
    if (bank0_write)
      soft_write(0, bank0_addr, bank0_data);

  always @(posedge bank1_clock)
    if (bank1_write)
      soft_write(1, bank1_addr, bank1_data);

  // Payload bytes
  int received = 0;

  always @(posedge pclk) begin
    if (pl_valid === 1'b1 && pl_ready) begin
      if (received >= length)
        fail($sformatf("byte %0d beyond the packet", received));
      else if (pl_data !== expect_bytes[received])
        fail($sformatf("byte %0d is %02x, expected %02x", received, pl_data, expect_bytes[received]));
      received++;
    end
  end

  // Core edges after start, up to and including finish
  function automatic int core_cycles(input realtime start, input realtime finish);
    int count = 0;
    foreach (core_edge_time[e])
      if (core_edge_time[e] > start && core_edge_time[e] <= finish)
        count++;
    return count;
  endfunction

  initial begin
    logic [31:0] rdata;
    int worst;
    int worst_value;
    int least;
    int cycles;
    int word;
    longint total;

    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("LATENCY FAIL: no +case");
      $finish;
    end
    void'($value$plusargs("bprf=%d", bprf));
    void'($value$plusargs("length=%d", length));
    void'($value$plusargs("payload_delay=%d", payload_delay));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("dfe=%d", dfe));
    void'($value$plusargs("words=%d", word_count));
    void'($value$plusargs("values=%d", value_count));
    void'($value$plusargs("fingers=%d", fingers));
    void'($value$plusargs("delay_max=%d", delay_max));
    $readmemh({case_dir, "/fe.hex"}, words);
    $readmemh({case_dir, "/cir.hex"}, cir);
    $readmemh({case_dir, "/soft.hex"}, expect_soft);
    $readmemh({case_dir, "/last_chip.hex"}, last_chip);
    $readmemh({case_dir, "/bytes.hex"}, expect_bytes);

    // Reset and configuration
    #(1.0);
    rf_rst_n = 1'b0;
    presetn = 1'b0;
    #(200.0);
    rf_rst_n = 1'b1;
    presetn = 1'b1;
    #(500.0);
    reg_write(12'h00C, 32'(length));
    reg_write(12'h010, 32'(payload_delay));
    reg_write(12'h014, 32'(seed));
    reg_write(12'h01C, 32'(dfe));
    reg_write(12'h008, 32'(bprf));
    reg_write(12'h004, 32'd1);
    wait_ready();

    // CIR
    @(posedge clk_hi);
    for (int a = 0; a < 512; a++) begin
      #(1.0);
      cir_valid = 1'b1;
      cir_addr = 9'(a);
      cir_data = cir[a];
      @(posedge clk_hi);
    end
    #(1.0);
    cir_valid = 1'b0;
    repeat (4) @(posedge clk_hi);

    // Packet, one word a clk_hi cycle from the fe_start word on
    for (int w = 0; w < word_count; w++) begin
      #(1.0);
      fe_start = (w == 0);
      fe_data = words[w];
      word_index = w;
      @(posedge clk_hi);
    end
    #(1.0);
    fe_start = 1'b0;
    fe_data = '0;
    word_index = word_count;

    fork
      wait (received == length);
      #(200000.0);
    join_any
    repeat (20) @(posedge pclk);

    // The finger at the largest delay must be in the design's table
    begin
      bit found;
      found = 1'b0;
      for (int f = 0; f < fingers; f++)
        if (finger_delay(f) == delay_max && finger_weighted(f))
          found = 1'b1;
      if (!found)
        fail($sformatf("no weighted finger at delay %0d", delay_max));
    end

    if (written != value_count)
      fail($sformatf("%0d soft values written, expected %0d", written, value_count));
    if (received != length)
      fail($sformatf("%0d bytes received, expected %0d", received, length));

    // Latency of every soft value
    worst = -1;
    worst_value = -1;
    least = 1 << 30;
    total = 0;
    for (int k = 0; k < written; k++) begin
      word = last_chip[k] / 6;
      if (word >= word_count) begin
        fail($sformatf("soft value %0d needs word %0d, beyond the stimulus", k, word));
        break;
      end
      cycles = core_cycles(word_time[word], write_time[k]);
      total += cycles;
      if (cycles > worst) begin
        worst = cycles;
        worst_value = k;
      end
      if (cycles < least)
        least = cycles;
    end
    if (written > 0)
      $display("LATENCY %s max %0d min %0d mean %0.2f core cycles over %0d values (worst: value %0d, chip %0d at %0.3f ns, written at %0.3f ns)",
               bprf ? "bprf" : "hprf", worst, least, real'(total) / written, written, worst_value,
               last_chip[worst_value], word_time[int'(last_chip[worst_value] / 6)], write_time[worst_value]);
    if (errors == 0)
      $display("LATENCY RUN PASS");
    else
      $display("LATENCY RUN FAIL with %0d errors", errors);
    $finish;
  end

endmodule

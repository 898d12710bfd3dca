// rf_rst_n alone falling at swept phases of pclk while the payload stream drains, on the timed pclk side
`timescale 1ps / 1ps

module reset_sweep_tb;

  localparam int PCLK_PERIOD = 26042;
  localparam int PCLK_START = 7000;
  localparam int CORE_PERIOD = 12019;
  localparam int RESET_LENGTH = 100000;
  localparam int DRIVE_DELAY = 2000;
  localparam int CLOCK_TO_Q = 400;
  localparam int LONG_LENGTH = 17;
  localparam int SHORT_LENGTH = 6;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] RATE = 12'h008;
  localparam logic [11:0] ERRORS = 12'h024;
  localparam logic [11:0] PACKETS = 12'h028;

  // The other domains' registers clear this long after the pin falls. They reach the pclk side
  // only through synchronizers that the crossing reset holds clear until after the release, so
  // any time within the reset gives the same outcome.
  localparam int CLEAR_DELAY = 1500;

  logic pclk = 1'b0;
  logic rf_rst_n = 1'b0;
  logic presetn = 1'b0;
  logic pl_ready = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [7:0] pl_data;
  wire pl_valid;
  wire pl_last;

  wire [143:0] fifo_entry;
  wire [4:0] fifo_wr_gray;
  wire [4:0] fifo_rd_gray;
  logic [5:0] event_toggle = '0;
  logic cap_busy = 1'b0;
  logic core_busy = 1'b0;
  logic cfg_valid = 1'b0;
  wire cfg_ack;
  wire cfg_req;
  logic rate_lo_active = 1'b0;
  logic rate_switching = 1'b0;
  logic picker_done = 1'b0;

  stikine_demod dut (
    .pclk          (pclk),
    .clk_scan      (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .rf_rst_n      (rf_rst_n),
    .presetn       (presetn),
    .pl_ready      (pl_ready),
    .pl_data       (pl_data),
    .pl_valid      (pl_valid),
    .pl_last       (pl_last),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .fifo_entry    (fifo_entry),
    .fifo_wr_gray  (fifo_wr_gray),
    .fifo_rd_gray  (fifo_rd_gray),
    .event_toggle  (event_toggle),
    .cap_busy      (cap_busy),
    .core_busy     (core_busy),
    .cfg_valid     (cfg_valid),
    .cfg_ack       (cfg_ack),
    .cfg_req       (cfg_req),
    .rate_lo_active(rate_lo_active),
    .rate_switching(rate_switching),
    .picker_done   (picker_done),
    .peak          (10'd0),
    .span_start    (10'd0)
  );

  // pclk, rising edge n (from 1) at PCLK_START + (n - 1) * PCLK_PERIOD
  int pclk_edges = 0;
  longint pin_edge = 0;

  initial begin
    #PCLK_START;
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2);
      pclk = 1'b0;
      #(PCLK_PERIOD - PCLK_PERIOD / 2);
    end
  end

  always @(posedge pclk) begin
    pclk_edges++;
    pin_edge = $time;
  end

  function automatic longint edge_time(input int edge_index);
    return PCLK_START + longint'(edge_index - 1) * PCLK_PERIOD;
  endfunction

  // The APB master and the stream receiver run on the mean clock arrival at the pclk registers,
  // the reference of the interface budgets
  int lag = 0;
  logic master_clk = 1'b0;
  int master_edges = 0;

  event master_edge;

  // Waiters take master_edge, which follows the count, so that none reads the count of the edge before
  always @(pclk) master_clk <= #(lag) pclk;

  always @(posedge master_clk) begin
    master_edges++;
    ->master_edge;
  end

  task automatic wait_master(input int edge_index);
    while (master_edges < edge_index)
      @(master_edge);
  endtask

  // Register probes from the cut
  int events;
  bit streaming = 1'b0;
  bit measuring = 1'b0;
  bit probing = 1'b0;
  longint arrival_total = 0;
  int arrival_count = 0;

  `define CLOCK_PROBE(clock) \
    always @(posedge clock) if (measuring) begin arrival_total += longint'($time) - pin_edge; arrival_count++; end

  `define DATA_PROBE(index, data, clock) \
    always @(data) if (probing) $fdisplay(events, "%0d d %0d %b", $time, index, data); \
    always @(posedge clock) if (probing) $fdisplay(events, "%0d c %0d", $time, index);

  // the pclk side's copy of the crossing reset, whose fall marks the edge at which that side takes it
  `define CROSSING_PROBE(q) \
    always @(q) if (streaming) $fdisplay(events, "%0d x %b", $time, q);

  `include "probes.svh"

  task automatic mark(input string text);
    $fdisplay(events, "%0d %s", $time, text);
  endtask

  // Core side of the FIFO: entries and the write pointer, one byte per core cycle while there is room
  logic core_clk = 1'b0;
  bit core_reset = 1'b1;
  logic [2:0] core_live = '0;
  logic [8:0] entry_value [16];
  logic [4:0] wr_bin = '0;
  logic [4:0] wr_gray = '0;
  logic [1:0][4:0] rd_gray_sync = '0;
  logic [2:0] ack_delay = '0;
  logic [8:0] byte_queue [$];
  logic [4:0] first_entry = '0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  wire full = wr_gray == {~rd_gray_sync[1][4:3], rd_gray_sync[1][2:0]};

  always @(posedge core_clk) begin
    if (!core_reset) begin
      core_live <= {core_live[1:0], 1'b1};
      rd_gray_sync <= {rd_gray_sync[0], fifo_rd_gray};
      ack_delay <= {ack_delay[1:0], cfg_req};
      if (core_live[2] && byte_queue.size() > 0 && !full) begin
        entry_value[wr_bin[3:0]] <= byte_queue.pop_front();
        wr_bin <= wr_bin + 5'd1;
        wr_gray <= (wr_bin + 5'd1) ^ ((wr_bin + 5'd1) >> 1);
      end
    end
  end

  always @(negedge rf_rst_n) begin
    #CLEAR_DELAY;
    if (streaming)
      mark($sformatf("written %0d", 5'(wr_bin - first_entry)));
    core_reset = 1'b1;
    core_live = '0;
    wr_bin = '0;
    wr_gray = '0;
    rd_gray_sync = '0;
    ack_delay = '0;
    byte_queue.delete();
    event_toggle = '0;
    picker_done = 1'b0;
    rate_lo_active = 1'b0;
    cfg_valid = 1'b0;
  end

  always @(posedge rf_rst_n) core_reset = 1'b0;

  for (genvar index = 0; index < 16; index++) begin : g_entry
    assign #(CLOCK_TO_Q) fifo_entry[9 * index +: 9] = entry_value[index];
  end
  assign #(CLOCK_TO_Q) fifo_wr_gray = wr_gray;
  assign #(CLOCK_TO_Q) cfg_ack = ack_delay[2];

  initial
    for (int index = 0; index < 16; index++)
      entry_value[index] = 9'h0a5 + 9'(index);

  // APB3 master: setup after one master edge, access after the next, done at the first with pready
  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output logic error);
    @(master_edge);
    #DRIVE_DELAY;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(master_edge);
    #DRIVE_DELAY;
    apb_penable = 1'b1;
    do
      @(master_edge);
    while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    error = apb_pslverr;
    #DRIVE_DELAY;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Stream samples at every master edge of a trial

  always @(master_edge)
    if (streaming)
      $fdisplay(events, "%0d s %b %b %h %b", $time, pl_valid, pl_ready, pl_data, pl_last);

  task automatic ready_at(input int edge_index, input logic value);
    wait_master(edge_index);
    #DRIVE_DELAY;
    pl_ready = value;
  endtask

  // One trial: a packet drains from the FIFO, RATE is written in the access phase that ends at
  // edge E plus write_late edges, and rf_rst_n falls at E plus the offset. At E the port takes a
  // byte at every edge (stream), holds one with pl_ready low (held), waits on a FIFO that the
  // packet's first bytes have left at a pointer other than zero (empty), or has taken the whole of
  // a short packet, its last byte too, so that nothing is open or lost (closed).
  logic rate_value = 1'b0;
  bit released;
  int write_late = 0;

  task automatic trial(input int index, input int offset, input string variant);
    logic [31:0] data;
    logic error;
    logic [31:0] errors_before;
    logic [31:0] packets_before;
    logic [31:0] rate_before;
    logic [31:0] errors_after;
    logic [31:0] packets_after;
    logic [31:0] rate_after;
    logic write_error;
    logic [31:0] write_data;
    logic [7:0] value;
    bit short_packet;
    int length;
    int start;
    int reference;
    int release_edge;
    string text;

    // the other domains as they stand after a packet, with every event toggle once
    cfg_valid = 1'b1;
    rate_lo_active = rate_value;
    picker_done = 1'b1;
    event_toggle = '1;
    repeat (6) @(master_edge);
    apb(1'b1, ERRORS, 32'h1f, data, error);
    apb(1'b0, PACKETS, 0, packets_before, error);
    apb(1'b0, ERRORS, 0, errors_before, error);
    apb(1'b0, RATE, 0, rate_before, error);

    // bytes that differ from their neighbours in the FIFO and are never zero
    short_packet = variant inside {"empty", "closed"};
    length = short_packet ? SHORT_LENGTH : LONG_LENGTH;
    first_entry = wr_bin;
    text = $sformatf("packet %0d %0d", length, variant != "empty");
    for (int position = 0; position < length; position++) begin
      value = 8'(1 + (index * 29 + position * 37) % 255);
      byte_queue.push_back({1'(variant != "empty" && position == length - 1), value});
      text = {text, $sformatf(" %h", value)};
    end
    wait_master(master_edges + 1);
    #DRIVE_DELAY;
    start = master_edges;
    reference = start + (short_packet ? 14 : 10);
    mark($sformatf("trial %0d %s %0d %0d", index, variant, offset,
                   edge_time(reference)));
    mark(text);
    streaming = 1'b1;
    pl_ready = 1'b1;
    released = 1'b0;

    fork
      begin
        #(edge_time(reference) + offset - PCLK_PERIOD - longint'($time));
        probing = 1'b1;
        #PCLK_PERIOD;
        rf_rst_n = 1'b0;
        mark("fall");
        #(2 * PCLK_PERIOD);
        probing = 1'b0;
        #(RESET_LENGTH - 2 * PCLK_PERIOD);
        rf_rst_n = 1'b1;
        mark("release");
        released = 1'b1;
      end
    join_none

    // a stall before the reference edge, with bytes in the FIFO, which the held case keeps
    // until after the release
    if (!short_packet)
      ready_at(start + 5, 1'b0);
    if (variant == "stream")
      ready_at(start + 7, 1'b1);
    wait_master(reference - 3 + write_late);
    write_data = {31'd0, ~rate_value};
    apb(1'b1, RATE, write_data, data, write_error);
    mark($sformatf("rate write %0d pslverr %b late %0d", write_data[0], write_error, write_late));

    // a stall once the port may offer its closing byte, then the registers
    wait (released);
    release_edge = master_edges;
    if (variant != "held")
      ready_at(release_edge + 4, 1'b0);
    ready_at(release_edge + 8, 1'b1);
    wait_master(release_edge + 18);
    streaming = 1'b0;
    apb(1'b0, ERRORS, 0, errors_after, error);
    apb(1'b0, PACKETS, 0, packets_after, error);
    apb(1'b0, RATE, 0, rate_after, error);
    mark($sformatf("registers %h %h %h %h %h %h", errors_before, errors_after, packets_before,
                   packets_after, rate_before, rate_after));
    if (rate_after[0] !== 1'bx)
      rate_value = rate_after[0];
    mark("end");
  endtask

  initial begin
    string path;
    string variant;
    int step;
    int first;
    int points;
    if (!$value$plusargs("events=%s", path))
      $fatal(1, "no +events file");
    if (!$value$plusargs("variant=%s", variant) || !(variant inside {"stream", "held", "empty", "closed"}))
      $fatal(1, "+variant must be stream, held, empty or closed");
    void'($value$plusargs("write_late=%d", write_late));
    if (write_late < 0 || write_late > 2)
      $fatal(1, "+write_late must be 0 to 2 edges");
    if (!$value$plusargs("step=%d", step) || step <= 0)
      $fatal(1, "+step in ps must be positive");
    first = 0;
    void'($value$plusargs("first=%d", first));
    points = (PCLK_PERIOD + step - 1) / step - first;
    void'($value$plusargs("points=%d", points));
    events = $fopen(path, "w");
    if (events == 0)
      $fatal(1, "cannot write %s", path);
    mark($sformatf("period %0d step %0d", PCLK_PERIOD, step));

    // both resets, then the mean clock arrival over a few edges
    repeat (6) @(posedge pclk);
    rf_rst_n = 1'b1;
    presetn = 1'b1;
    measuring = 1'b1;
    repeat (4) @(posedge pclk);
    #1;
    measuring = 1'b0;
    if (arrival_count == 0)
      $fatal(1, "no clock arrivals at the probes");
    lag = int'(arrival_total / arrival_count);
    mark($sformatf("lag %0d over %0d arrivals", lag, arrival_count));
    repeat (8) @(posedge pclk);
    begin
      logic [31:0] id;
      logic error;
      apb(1'b0, ID, 0, id, error);
      mark($sformatf("id %h", id));
    end

    for (int index = first; index < first + points; index++)
      trial(index, -PCLK_PERIOD / 2 + index * step, variant);
    mark("done");
    $fclose(events);
    events = 0;
    $display("RESET SWEEP TB DONE %s, %0d points of %0d ps from point %0d", variant, points, step, first);
    $finish;
  end

endmodule

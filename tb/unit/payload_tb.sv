// Unit testbench of stikine_payload
`timescale 1ns/1ps
module payload_tb;

  localparam real APB_HALF = 26.042 / 2.0;
  localparam byte START_MARK = 8'hA5;

  real core_half = 12.019 / 2.0;
  real apb_offset;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rf_rst_n = 1'b1;
  logic presetn = 1'b1;

  // reset tree as the clocks unit builds it: asserted at once, released on each clock
  // start released, so that the first assertion is an edge for every register
  logic [1:0] core_rst_sync = 2'b11;
  logic [1:0] xrst_core_sync = 2'b11;
  logic [1:0] xrst_apb_sync = 2'b11;
  logic [1:0] apb_rst_sync = 2'b11;
  logic       core_rst_n;
  logic       xrst_core_n;
  logic       xrst_apb_n;
  logic       apb_rst_n;

  logic       byte_valid = 1'b0;
  logic [7:0] byte_data = 8'h00;
  logic       byte_last = 1'b0;
  logic       byte_ready;
  logic       abort = 1'b0;
  logic       pl_ready = 1'b0;
  logic [7:0] pl_data;
  logic       pl_valid;
  logic       pl_last;
  logic       ev_reset_close;

  int errors = 0;

  initial begin
    apb_offset = $urandom_range(2600, 0) / 100.0;
    #(apb_offset);
    forever #(APB_HALF) apb_clk = ~apb_clk;
  end

  always #(core_half) core_clk = ~core_clk;

  always_ff @(posedge core_clk or negedge rf_rst_n) begin
    if (!rf_rst_n)
      core_rst_sync <= 2'b00;
    else
      core_rst_sync <= {core_rst_sync[0], 1'b1};
  end

  always_ff @(posedge core_clk or negedge rf_rst_n or negedge presetn) begin
    if (!rf_rst_n || !presetn)
      xrst_core_sync <= 2'b00;
    else
      xrst_core_sync <= {xrst_core_sync[0], 1'b1};
  end

  always_ff @(posedge apb_clk or negedge rf_rst_n or negedge presetn) begin
    if (!rf_rst_n || !presetn)
      xrst_apb_sync <= 2'b00;
    else
      xrst_apb_sync <= {xrst_apb_sync[0], 1'b1};
  end

  always_ff @(posedge apb_clk or negedge presetn) begin
    if (!presetn)
      apb_rst_sync <= 2'b00;
    else
      apb_rst_sync <= {apb_rst_sync[0], 1'b1};
  end

  assign core_rst_n = core_rst_sync[1];
  assign xrst_core_n = xrst_core_sync[1];
  assign xrst_apb_n = xrst_apb_sync[1];
  assign apb_rst_n = apb_rst_sync[1];

  stikine_payload dut (
    .core_clk       (core_clk),
    .xrst_core_n    (xrst_core_n),
    .apb_clk        (apb_clk),
    .xrst_apb_n     (xrst_apb_n),
    .apb_rst_n      (apb_rst_n),
    .byte_valid     (byte_valid),
    .byte_data      (byte_data),
    .byte_last      (byte_last),
    .byte_ready     (byte_ready),
    .abort          (abort),
    .pl_ready       (pl_ready),
    .pl_data        (pl_data),
    .pl_valid       (pl_valid),
    .pl_last        (pl_last),
    .ev_reset_close (ev_reset_close)
  );

  task automatic fail(input string what);
    errors++;
    $display("ERROR %0t: %s", $time, what);
    if (errors > 20)
      $fatal(1, "too many errors");
  endtask

  // decoder model: packets of random bytes, the first one a start mark, aborted at random
  int  produce = 0;
  int  abort_chance = 0;
  int  gap_chance = 30;
  int  max_length = 40;
  int  produced_bytes = 0;
  int  produced_packets = 0;
  bit  active = 0;
  int  index;
  int  length;
  logic [1:0] xrst_seen;
  logic [7:0] next_data;
  bit  start_now = 0;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      byte_valid <= 1'b0;
      abort <= 1'b0;
      active = 0;
      xrst_seen <= 2'b00;
    end else begin
      xrst_seen <= {xrst_seen[0], xrst_core_n};
      abort <= 1'b0;
      if (byte_valid && byte_ready) begin
        byte_valid <= 1'b0;
        produced_bytes++;
        index++;
        if (byte_last)
          active = 0;
      end
      // the sequencer ends the packet when the other domain is reset
      if (active && xrst_seen[1] && !xrst_seen[0]) begin
        abort <= 1'b1;
        active = 0;
        byte_valid <= 1'b0;
      end else if (active && abort_chance > 0 && $urandom_range(999, 0) < abort_chance) begin
        abort <= 1'b1;
        active = 0;
        byte_valid <= 1'b0;
      end else if (!active && produce > 0 && (start_now || $urandom_range(99, 0) < 20)) begin
        active = 1;
        produce--;
        produced_packets++;
        index = 0;
        length = (max_length == 1) ? 1 : $urandom_range(max_length, 1);
      end
      if (active && (!byte_valid || byte_ready) && $urandom_range(99, 0) >= gap_chance) begin
        next_data = 8'($urandom_range(255, 1));
        if (next_data == START_MARK)
          next_data = 8'h5A;
        byte_valid <= 1'b1;
        byte_data <= (index == 0) ? START_MARK : next_data;
        byte_last <= (index == length - 1);
      end
    end
  end

  // write-side reference: bytes in order, and a closing byte after an abort of an open packet
  logic [8:0] expect_write [$];
  logic [8:0] fifo_model [$];
  logic [8:0] port_model [$];
  bit         write_open = 0;
  bit         write_open_after;

  always @(posedge core_clk) begin
    if (xrst_core_n) begin
      write_open_after = write_open;
      if (byte_valid && byte_ready) begin
        expect_write.push_back({byte_last, byte_data});
        write_open_after = !byte_last;
      end
      if (dut.u_fifo.wr_en && dut.u_fifo.wr_ready) begin
        if (expect_write.size() == 0)
          fail($sformatf("unexpected FIFO write %h", dut.u_fifo.wr_data));
        else if (dut.u_fifo.wr_data != expect_write[0])
          fail($sformatf("FIFO write %h, expected %h", dut.u_fifo.wr_data, expect_write[0]));
        if (expect_write.size() > 0)
          void'(expect_write.pop_front());
        fifo_model.push_back(dut.u_fifo.wr_data);
        if (dut.u_fifo.wr_data == 9'h100 && !(byte_valid && byte_ready))
          write_open_after = 0;
      end
      if (abort && write_open_after && !(expect_write.size() > 0 && expect_write[$] == 9'h100)) begin
        expect_write.push_back(9'h100);
      end
      write_open = write_open_after;
    end
  end

  always @(negedge xrst_core_n) begin
    expect_write.delete();
    fifo_model.delete();
    write_open = 0;
  end

  // read side: bytes leave the FIFO in the order they entered
  always @(posedge apb_clk) begin
    if (xrst_apb_n && apb_rst_n && dut.rd_en && dut.rd_valid) begin
      if (fifo_model.size() == 0)
        fail("read from an empty FIFO");
      else if (dut.rd_data != fifo_model[0])
        fail($sformatf("FIFO read %h, expected %h", dut.rd_data, fifo_model[0]));
      if (fifo_model.size() > 0)
        port_model.push_back(fifo_model.pop_front());
    end
  end

  always @(negedge xrst_apb_n) begin
    fifo_model.delete();
  end

  // port: stable until taken, packets opened and closed, closing byte after rf_rst_n alone
  int  consume_mode = 0;
  int  taken_bytes = 0;
  int  taken_packets = 0;
  int  closes_seen = 0;
  int  close_events = 0;
  bit  stream_open = 0;
  bit  held_valid = 0;
  logic [8:0] held_byte;
  bit  close_due = 0;
  bit  rf_reset_pending = 0;
  bit  rf_reset_held = 0;
  bit  late_port = 0;
  bit  apb_reset_seen = 0;

  // coverage of the corner cases
  int close_waits = 0;
  int held_resets = 0;
  int open_resets = 0;

  always @(posedge core_clk) begin
    if (dut.close_pending && !dut.wr_ready)
      close_waits++;
  end

  always @(negedge xrst_apb_n) begin
    #0.01;
    if (apb_rst_n && pl_valid)
      held_resets++;
    if (apb_rst_n && dut.stream_open)
      open_resets++;
  end

  always @(negedge presetn) begin
    #0.01;
    if (pl_valid !== 1'b0)
      fail("pl_valid not low at once on presetn");
    port_model.delete();
    stream_open = 0;
    close_due = 0;
    rf_reset_pending = 0;
    held_valid = 0;
  end

  // rf_rst_n alone, as the pclk side sees it
  // a reset that meets a closing byte still due leaves that expectation as it is
  always @(negedge xrst_apb_n) begin
    if (apb_rst_n && !(rf_reset_pending && !rf_reset_held)) begin
      rf_reset_pending = 1;
      rf_reset_held = pl_valid;
    end
  end

  always @(posedge apb_clk) begin
    logic [8:0] got;
    if (ev_reset_close)
      close_events++;
    if (!apb_rst_n) begin
      if (pl_valid !== 1'b0)
        fail("pl_valid high during apb reset");
      held_valid = 0;
    end else begin
      if (held_valid && (pl_valid !== 1'b1 || {pl_last, pl_data} !== held_byte))
        fail("offered byte changed before it was taken");
      if (pl_valid && !pl_ready) begin
        held_valid = 1;
        held_byte = {pl_last, pl_data};
      end else begin
        held_valid = 0;
      end
      if (pl_valid && pl_ready) begin
        got = {pl_last, pl_data};
        taken_bytes++;
        if (rf_reset_pending && !rf_reset_held && stream_open) begin
          if (got != 9'h100)
            fail($sformatf("byte %h after rf_rst_n, expected the closing byte", got));
          closes_seen++;
          rf_reset_pending = 0;
        end else begin
          // the byte held over the reset goes first
          if (rf_reset_pending && rf_reset_held)
            rf_reset_held = 0;
          else
            rf_reset_pending = 0;
          if (port_model.size() == 0)
            fail($sformatf("byte %h taken that never left the FIFO", got));
          else if (got != port_model[0])
            fail($sformatf("byte %h taken, expected %h", got, port_model[0]));
          if (port_model.size() > 0)
            void'(port_model.pop_front());
        end
        if (!stream_open && got[7:0] != START_MARK)
          fail($sformatf("packet starts with %h, not its first byte", got));
        stream_open = !got[8];
        if (got[8])
          taken_packets++;
      end
      // the close decision waits for the held byte; a stream that is not open needs none
      if (rf_reset_pending && !rf_reset_held && !stream_open && !(pl_valid && pl_ready))
        rf_reset_pending = 0;
    end
  end

  // while the FIFO's pclk side is in reset only the byte held over the reset may be offered
  bit reset_held_ok = 0;
  int offered_in_reset = 0;

  always @(negedge xrst_apb_n) begin
    #0.01;
    reset_held_ok = pl_valid;
  end

  always @(posedge apb_clk) begin
    if (apb_rst_n && !xrst_apb_n && pl_valid) begin
      if (!reset_held_ok) begin
        offered_in_reset++;
        fail($sformatf("byte %h offered while the FIFO side is in reset", {pl_last, pl_data}));
      end
      if (pl_ready)
        reset_held_ok = 0;
    end
  end

  always @(posedge apb_clk) begin
    case (consume_mode)
      0: pl_ready <= 1'b1;
      1: pl_ready <= ($urandom_range(99, 0) < 60);
      2: pl_ready <= ($urandom_range(999, 0) < 8);
      default: pl_ready <= 1'b0;
    endcase
  end

  task automatic apb_cycles(input int n);
    repeat (n) @(posedge apb_clk);
  endtask

  task automatic drain();
    int guard;
    guard = 0;
    produce = 0;
    abort_chance = 0;
    while ((active || port_model.size() > 0 || fifo_model.size() > 0 || pl_valid || expect_write.size() > 0) && guard < 20000) begin
      consume_mode = 1;
      apb_cycles(1);
      guard++;
    end
    apb_cycles(10);
    if (guard >= 20000)
      fail("stream did not drain");
  endtask

  task automatic check_counts(input string what);
    if (close_events != closes_seen)
      fail($sformatf("%s: %0d ev_reset_close pulses, %0d closing bytes after a reset", what, close_events, closes_seen));
    if (stream_open)
      fail($sformatf("%s: stream left open", what));
    $display("%s: produced %0d packets, %0d bytes; port took %0d packets, %0d bytes; %0d reset closes",
             what, produced_packets, produced_bytes, taken_packets, taken_bytes, closes_seen);
  endtask

  // the shortest rf_rst_n (100 ns), at an offset inside the current transfer
  task automatic pulse_rf_reset(input real offset, input real width);
    @(posedge core_clk);
    #(offset);
    rf_rst_n = 1'b0;
    #(width);
    rf_rst_n = 1'b1;
  endtask

  task automatic pulse_presetn(input real offset, input real width);
    @(posedge apb_clk);
    #(offset);
    presetn = 1'b0;
    #(width);
    presetn = 1'b1;
  endtask

  initial begin
    #1;
    rf_rst_n = 1'b0;
    presetn = 1'b0;
    close_events = 0;
    #100;
    rf_rst_n = 1'b1;
    presetn = 1'b1;
    @(posedge xrst_core_n);

    // steady traffic, both rates, with backpressure and long stalls
    for (int rate = 0; rate < 2; rate++) begin
      core_half = rate ? 24.038 / 2.0 : 12.019 / 2.0;
      produce = 60;
      gap_chance = rate ? 10 : 40;
      for (int k = 0; k < 4; k++) begin
        consume_mode = k;
        apb_cycles(k == 3 ? 400 : 1500);
      end
      drain();
      if (produced_bytes != taken_bytes)
        fail($sformatf("lost bytes: %0d produced, %0d taken", produced_bytes, taken_bytes));
      check_counts(rate ? "traffic BPRF" : "traffic HPRF");
    end
    core_half = 12.019 / 2.0;

    // shortest packets back to back
    max_length = 1;
    gap_chance = 0;
    produce = 40;
    consume_mode = 1;
    apb_cycles(300);
    drain();
    if (produced_bytes != taken_bytes)
      fail("lost bytes with one-byte packets");
    check_counts("one-byte packets");
    max_length = 40;

    // aborts, including a full FIFO that delays the closing byte
    abort_chance = 15;
    produce = 80;
    for (int k = 0; k < 6; k++) begin
      consume_mode = k % 3;
      apb_cycles(700);
    end
    drain();
    check_counts("aborts");

    // rf_rst_n alone, at the shortest length, swept over the phase of both clocks
    produce = 1000;
    abort_chance = 3;
    for (int k = 0; k < 40; k++) begin
      consume_mode = (k % 4 == 3) ? 3 : k % 3;
      apb_cycles($urandom_range(120, 20));
      pulse_rf_reset(k * 0.61, 100.0);
      if (consume_mode == 3) begin
        apb_cycles(30);
        consume_mode = 1;
      end
    end
    drain();
    check_counts("rf_rst_n alone");

    // presetn alone, shortest length, swept likewise
    produce = 1000;
    for (int k = 0; k < 30; k++) begin
      consume_mode = k % 3;
      apb_cycles($urandom_range(120, 20));
      pulse_presetn(k * 0.87, 105.0);
    end
    drain();
    check_counts("presetn alone");

    // both together
    produce = 1000;
    for (int k = 0; k < 10; k++) begin
      consume_mode = k % 3;
      apb_cycles($urandom_range(120, 20));
      fork
        pulse_rf_reset(k * 1.3, 100.0);
        pulse_presetn(k * 0.7, 105.0);
      join
    end
    drain();
    check_counts("both resets");

    // a transfer on both sides in the first cycle after the resets end
    produce = 0;
    apb_cycles(20);
    consume_mode = 0;
    gap_chance = 0;
    max_length = 3;
    rf_rst_n = 1'b0;
    presetn = 1'b0;
    #110;
    rf_rst_n = 1'b1;
    presetn = 1'b1;
    produce = 1;
    start_now = 1;
    @(posedge xrst_core_n);
    fork
      begin
        @(posedge core_clk);
        @(posedge core_clk);
        if (!byte_valid)
          fail("model offered no byte after reset");
      end
      begin
        wait (pl_valid);
        if (!apb_rst_n || !xrst_apb_n)
          fail("pl_valid while a side is in reset");
      end
    join
    drain();
    check_counts("first cycle after reset");

    $display("closing byte waited for space %0d cycles; rf_rst_n alone met a held byte %0d times, an open stream %0d times",
             close_waits, held_resets, open_resets);
    if (close_waits == 0 || held_resets == 0 || open_resets == 0)
      fail("a corner case was not reached");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "watchdog");
  end

endmodule

// Unit testbench of stikine_regs
`timescale 1ns/1ps
module regs_tb;
  import stikine_pkg::*;

  localparam real APB_HALF = 26.042 / 2.0;
  localparam real CAP_HALF = 12.019 / 2.0;

  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_RATE = 12'h008;
  localparam logic [11:0] A_LEN = 12'h00C;
  localparam logic [11:0] A_DELAY = 12'h010;
  localparam logic [11:0] A_SEED = 12'h014;
  localparam logic [11:0] A_AGC = 12'h018;
  localparam logic [11:0] A_DFE = 12'h01C;
  localparam logic [11:0] A_STATUS = 12'h020;
  localparam logic [11:0] A_ERRORS = 12'h024;
  localparam logic [11:0] A_PACKETS = 12'h028;
  localparam logic [11:0] A_CIR_PEAK = 12'h02C;

  logic clk = 1'b0;
  logic cap_clk = 1'b0;
  logic rf_rst_n = 1'b1;
  logic presetn = 1'b1;

  logic [1:0] apb_rst_sync = 2'b11;
  logic [1:0] xrst_apb_sync = 2'b11;
  logic [1:0] xrst_cap_sync = 2'b11;
  logic       apb_rst_n;
  logic       xrst_apb_n;
  logic       xrst_cap_n;

  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  cfg_t        cfg_shadow;
  logic        cfg_req;
  logic        cfg_ack = 1'b0;
  logic        cap_busy = 1'b0;
  logic        cfg_valid = 1'b0;
  logic        rate_lo_active;
  logic        rate_switching;
  bit          switching_held = 1'b0;
  logic [9:0]  span_start = '0;
  logic [9:0]  peak = '0;
  logic        picker_done = 1'b0;
  logic        core_busy = 1'b0;
  logic [5:0]  toggles = '0;
  logic        ev_reset_close = 1'b0;

  int errors = 0;

  initial begin
    #(7.3);
    forever #(APB_HALF) clk = ~clk;
  end

  always #(CAP_HALF) cap_clk = ~cap_clk;

  always_ff @(posedge clk or negedge presetn) begin
    if (!presetn)
      apb_rst_sync <= 2'b00;
    else
      apb_rst_sync <= {apb_rst_sync[0], 1'b1};
  end

  always_ff @(posedge clk or negedge rf_rst_n or negedge presetn) begin
    if (!rf_rst_n || !presetn)
      xrst_apb_sync <= 2'b00;
    else
      xrst_apb_sync <= {xrst_apb_sync[0], 1'b1};
  end

  always_ff @(posedge cap_clk or negedge rf_rst_n or negedge presetn) begin
    if (!rf_rst_n || !presetn)
      xrst_cap_sync <= 2'b00;
    else
      xrst_cap_sync <= {xrst_cap_sync[0], 1'b1};
  end

  assign apb_rst_n = apb_rst_sync[1];
  assign xrst_apb_n = xrst_apb_sync[1];
  assign xrst_cap_n = xrst_cap_sync[1];

  stikine_regs dut (
    .clk               (clk),
    .rst_n             (apb_rst_n),
    .xrst_n            (xrst_apb_n),
    .apb_psel          (psel),
    .apb_penable       (penable),
    .apb_pwrite        (pwrite),
    .apb_paddr         (paddr),
    .apb_pwdata        (pwdata),
    .apb_prdata        (prdata),
    .apb_pready        (pready),
    .apb_pslverr       (pslverr),
    .cfg_shadow        (cfg_shadow),
    .cfg_req           (cfg_req),
    .cfg_ack           (cfg_ack),
    .cap_busy          (cap_busy),
    .cfg_valid         (cfg_valid),
    .rate_lo_active    (rate_lo_active),
    .rate_switching    (rate_switching),
    .span_start        (span_start),
    .peak              (peak),
    .picker_done       (picker_done),
    .core_busy         (core_busy),
    .ev_delay_short    (toggles[0]),
    .ev_start_rejected (toggles[1]),
    .ev_reset_abort    (toggles[2]),
    .ev_cir_dropped    (toggles[3]),
    .ev_overflow       (toggles[4]),
    .ev_packet_done    (toggles[5]),
    .ev_reset_close    (ev_reset_close)
  );

  task automatic fail(input string what);
    errors++;
    $display("ERROR %0t: %s", $time, what);
    if (errors > 30)
      $fatal(1, "too many errors");
  endtask

  // capture model: takes the shadow on a new request and answers with cfg_ack
  cfg_t       cap_cfg;
  logic [2:0] req_sync;
  int         transfers = 0;

  always_ff @(posedge cap_clk or negedge xrst_cap_n) begin
    if (!xrst_cap_n) begin
      req_sync <= 3'b000;
      cfg_ack <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      req_sync <= {req_sync[1:0], cfg_req};
      if (req_sync[2] != req_sync[1]) begin
        cap_cfg <= cfg_shadow;
        cfg_valid <= 1'b1;
        cfg_ack <= ~cfg_ack;
        transfers++;
      end
    end
  end

  // Rate register and core clock: the register loads the configured rate while no packet is in
  // progress, and the core clock follows SWITCH_CYCLES later
  localparam int SWITCH_CYCLES = 12;
  logic rate_reg;
  int   switch_count;

  always_ff @(posedge cap_clk or negedge rf_rst_n) begin
    if (!rf_rst_n) begin
      rate_reg <= 1'b0;
      rate_lo_active <= 1'b0;
      switch_count <= 0;
    end else begin
      if (cfg_valid && !cap_busy && !core_busy)
        rate_reg <= cap_cfg.rate_lo;
      if (rate_reg == rate_lo_active) begin
        switch_count <= 0;
      end else if (switch_count == SWITCH_CYCLES) begin
        rate_lo_active <= rate_reg;
        switch_count <= 0;
      end else begin
        switch_count <= switch_count + 1;
      end
    end
  end

  assign rate_switching = (rate_reg != rate_lo_active) || switching_held;

  // the shadow holds while a request is in flight
  cfg_t shadow_sent;
  logic req_last = 1'b0;
  always @(posedge clk) begin
    #0.1;
    if (xrst_apb_n) begin
      if (cfg_req !== req_last)
        shadow_sent = cfg_shadow;
      else if (cfg_req !== dut.cfg_ack_sync && cfg_shadow !== shadow_sent)
        fail("cfg_shadow changed while its request was in flight");
    end
    req_last = cfg_req;
  end

  // pready low while presetn is (apb_rst_n), high otherwise
  always @(posedge clk) begin
    if (pready !== apb_rst_n)
      fail("pready does not follow the APB reset");
  end

  // APB3 master
  logic [31:0] read_data;
  logic        read_error;

  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] data);
    @(posedge clk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = data;
    @(posedge clk);
    #1;
    penable = 1'b1;
    do begin
      @(posedge clk);
      read_data = prdata;
      read_error = pslverr;
    end while (!pready);
    #1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = $urandom;
    pwdata = $urandom;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data, input bit error);
    apb_access(1'b1, addr, data);
    if (read_error !== error)
      fail($sformatf("write %h: pslverr %b, expected %b", addr, read_error, error));
  endtask

  task automatic check_reg(input logic [11:0] addr, input logic [31:0] value, input bit error);
    apb_access(1'b0, addr, 32'd0);
    if (read_error !== error)
      fail($sformatf("read %h: pslverr %b, expected %b", addr, read_error, error));
    else if (!error && read_data !== value)
      fail($sformatf("read %h: %h, expected %h", addr, read_data, value));
  endtask

  // register values the testbench expects
  logic [31:0] model [12];

  task automatic model_reset();
    model[0] = 32'h5354_0100;
    model[1] = 32'h0;
    model[2] = 32'h0;
    model[3] = 32'd16;
    model[4] = 32'd4096;
    model[5] = 32'h0001;
    model[6] = 32'h0000_1880;
    model[7] = 32'h0000_0441;
  endtask

  task automatic check_config_registers();
    for (int k = 0; k < 8; k++)
      check_reg(12'(4 * k), model[k], 1'b0);
  endtask

  task automatic check_config_arrived();
    cfg_t want;
    int   guard;
    want.enable = model[1][0];
    want.rate_lo = model[2][0];
    want.length = model[3][9:0];
    want.delay = model[4][17:0];
    want.seed = model[5][14:0];
    want.agc_init = model[6][7:0];
    want.agc_target = model[6][15:8];
    want.dfe_enable = model[7][0];
    want.dfe_step = model[7][7:4];
    want.soft_shift = model[7][11:8];
    guard = 0;
    while ((cap_cfg !== want || dut.cfg_pending || cfg_req !== dut.cfg_ack_sync) && guard < 100) begin
      @(posedge clk);
      guard++;
    end
    if (cap_cfg !== want)
      fail($sformatf("capture holds %h, registers give %h", cap_cfg, want));
    if (!cfg_valid)
      fail("cfg_valid low after the configuration was sent");
  endtask

  // software waits for STATUS.SWITCHING to fall before it writes RATE
  task automatic wait_rate_settled();
    int guard;
    guard = 0;
    do begin
      apb_access(1'b0, A_STATUS, 32'd0);
      guard++;
    end while ((read_error || read_data[2]) && guard < 40);
    if (read_error || read_data[2])
      fail($sformatf("STATUS still %h, pslverr %b, after %0d reads", read_data, read_error, guard));
  endtask

  task automatic write_config(input int k, input logic [31:0] data);
    logic [31:0] masks [8];
    masks = '{32'h0, 32'h1, 32'h1, 32'h3ff, 32'h3ffff, 32'h7fff, 32'hffff, 32'hff1};
    if (k == 2)
      wait_rate_settled();
    write_reg(12'(4 * k), data, 1'b0);
    model[k] = data & masks[k];
  endtask

  task automatic cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic flip_event(input int e);
    @(posedge cap_clk);
    toggles[e] = ~toggles[e];
  endtask

  task automatic rf_reset(input real offset, input real width);
    @(posedge cap_clk);
    #(offset);
    rf_rst_n = 1'b0;
    cap_busy = 1'b0;
    core_busy = 1'b0;
    toggles = '0;
    #(width);
    rf_rst_n = 1'b1;
  endtask

  task automatic apb_reset(input real offset);
    @(posedge clk);
    #(offset);
    presetn = 1'b0;
    #105;
    presetn = 1'b1;
    model_reset();
  endtask

  initial begin
    #1;
    rf_rst_n = 1'b0;
    presetn = 1'b0;
    #110;
    rf_rst_n = 1'b1;
    presetn = 1'b1;
    model_reset();

    // the configuration goes out after reset without a write
    check_config_registers();
    check_config_arrived();
    check_reg(A_STATUS, 32'h8, 1'b0);
    check_reg(A_ERRORS, 32'h0, 1'b0);
    check_reg(A_PACKETS, 32'h0, 1'b0);
    check_reg(A_CIR_PEAK, 32'h0, 1'b0);

    // every field, then unlisted bits
    for (int k = 1; k < 8; k++)
      write_config(k, 32'hffff_ffff);
    check_config_registers();
    check_config_arrived();
    for (int n = 0; n < 20; n++)
      write_config($urandom_range(7, 1), $urandom);
    check_config_registers();
    check_config_arrived();

    // writes back to back, sent after the transfer in flight
    for (int n = 0; n < 10; n++) begin
      write_config(5, $urandom);
      write_config(3, $urandom);
    end
    check_config_arrived();

    // read-only registers ignore writes
    write_reg(A_ID, 32'h0, 1'b0);
    write_reg(A_STATUS, 32'hffff_ffff, 1'b0);
    write_reg(A_PACKETS, 32'hffff_ffff, 1'b0);
    write_reg(A_CIR_PEAK, 32'hffff_ffff, 1'b0);
    check_reg(A_ID, 32'h5354_0100, 1'b0);
    check_reg(A_PACKETS, 32'h0, 1'b0);
    check_reg(A_CIR_PEAK, 32'h0, 1'b0);

    // addresses outside the map
    for (int n = 0; n < 40; n++) begin
      logic [11:0] addr;
      logic [11:0] fixed [6];
      fixed = '{12'h001, 12'h006, 12'h404, 12'h804, 12'h030, 12'hffc};
      addr = 12'($urandom_range(4095, 48));
      if (n < 6)
        addr = fixed[n];
      write_reg(addr, 32'hffff_ffff, 1'b1);
      check_reg(addr, 32'h0, 1'b1);
    end
    check_config_registers();

    // RATE is refused while busy or switching
    write_config(2, 32'h0);
    wait_rate_settled();
    core_busy = 1'b1;
    cycles(4);
    write_reg(A_RATE, 32'h1, 1'b1);
    check_reg(A_STATUS, 32'h9, 1'b0);
    core_busy = 1'b0;
    cap_busy = 1'b1;
    cycles(4);
    write_reg(A_RATE, 32'h1, 1'b1);
    cap_busy = 1'b0;
    switching_held = 1'b1;
    cycles(4);
    check_reg(A_STATUS, 32'hc, 1'b0);
    write_reg(A_RATE, 32'h1, 1'b1);
    switching_held = 1'b0;
    cycles(4);
    check_reg(A_RATE, 32'h0, 1'b0);
    check_reg(A_STATUS, 32'h8, 1'b0);

    // a RATE write shows as a switch at once, refused again until the core clock follows
    write_config(2, 32'h1);
    check_reg(A_STATUS, 32'hc, 1'b0);
    write_reg(A_RATE, 32'h0, 1'b1);
    wait_rate_settled();
    check_reg(A_STATUS, 32'ha, 1'b0);
    check_config_registers();

    // events, clears, and a clear that meets a new event
    for (int e = 0; e < 5; e++) begin
      int bit_of [5];
      bit_of = '{0, 1, 4, 2, 3};
      flip_event(e);
      cycles(5);
      check_reg(A_ERRORS, 32'(1) << bit_of[e], 1'b0);
      write_reg(A_ERRORS, 32'(1) << bit_of[e], 1'b0);
      check_reg(A_ERRORS, 32'h0, 1'b0);
    end
    flip_event(0);
    flip_event(3);
    cycles(5);
    check_reg(A_ERRORS, 32'h5, 1'b0);
    write_reg(A_ERRORS, 32'h4, 1'b0);
    check_reg(A_ERRORS, 32'h1, 1'b0);
    write_reg(A_ERRORS, 32'h1f, 1'b0);
    fork
      write_reg(A_ERRORS, 32'h8, 1'b0);
      begin
        @(posedge clk);
        @(posedge clk);
        #2;
        force dut.event_seen[4] = 1'b1;
        @(posedge clk);
        #1;
        release dut.event_seen[4];
      end
    join
    check_reg(A_ERRORS, 32'h8, 1'b0);
    write_reg(A_ERRORS, 32'h1f, 1'b0);

    // packets
    for (int n = 0; n < 7; n++) begin
      flip_event(5);
      cycles(4);
    end
    check_reg(A_PACKETS, 32'd7, 1'b0);

    // CIR peak taken when the picker is done
    span_start = 10'd994;
    peak = 10'd1002;
    picker_done = 1'b1;
    cycles(5);
    span_start = 10'd1;
    peak = 10'd2;
    check_reg(A_CIR_PEAK, {6'd0, 10'd994, 6'd0, 10'd1002}, 1'b0);
    check_reg(A_STATUS, 32'h1a, 1'b0);
    picker_done = 1'b0;

    // rf_rst_n alone: registers stay, state of the RF domains refused, configuration sent again
    write_config(1, 32'h1);
    check_config_arrived();
    core_busy = 1'b1;
    cycles(6);
    fork
      rf_reset(3.3, 500.0);
      begin
        cycles(2);
        check_reg(A_STATUS, 32'h0, 1'b1);
        check_reg(A_CIR_PEAK, 32'h0, 1'b1);
        write_reg(A_RATE, 32'h0, 1'b1);
        check_reg(A_RATE, 32'h1, 1'b0);
        check_reg(A_PACKETS, 32'd7, 1'b0);
      end
    join
    check_config_registers();
    check_config_arrived();
    check_reg(A_ERRORS, 32'h10, 1'b0);
    check_reg(A_CIR_PEAK, {6'd0, 10'd994, 6'd0, 10'd1002}, 1'b0);
    write_reg(A_ERRORS, 32'h10, 1'b0);

    // no RESET_ABORT without a packet
    rf_reset(7.1, 100.0);
    check_config_arrived();
    check_reg(A_ERRORS, 32'h0, 1'b0);

    // the closing byte after rf_rst_n sets it too
    @(posedge clk);
    #1;
    ev_reset_close = 1'b1;
    @(posedge clk);
    #1;
    ev_reset_close = 1'b0;
    check_reg(A_ERRORS, 32'h10, 1'b0);
    write_reg(A_ERRORS, 32'h10, 1'b0);

    // rf_rst_n in each cycle of a configuration transfer
    for (int n = 0; n < 24; n++) begin
      fork
        write_config((n % 6 == 1) ? 7 : n % 6 + 1, $urandom);
        begin
          cycles(n / 3);
          rf_reset(n * 1.7, 100.0);
        end
      join
      check_config_arrived();
    end
    check_config_registers();

    // presetn alone, at each phase, with an access in the first cycle after
    for (int n = 0; n < 8; n++) begin
      write_config(4, $urandom);
      core_busy = (n % 2 == 1);
      cycles(5);
      apb_reset(n * 3.1);
      core_busy = 1'b0;
      wait (apb_rst_n);
      #1;
      psel = 1'b1;
      paddr = A_ID;
      pwrite = 1'b0;
      @(posedge clk);
      #1;
      penable = 1'b1;
      @(posedge clk);
      if (prdata !== 32'h5354_0100 || pslverr !== 1'b0 || pready !== 1'b1)
        fail("access in the first cycle after presetn");
      #1;
      psel = 1'b0;
      penable = 1'b0;
      check_config_registers();
      check_config_arrived();
      check_reg(A_PACKETS, 32'd0, 1'b0);
    end

    // an access that waits out presetn
    fork
      apb_access(1'b0, A_DFE, 32'h0);
      begin
        @(posedge clk);
        #2;
        presetn = 1'b0;
        #105;
        presetn = 1'b1;
      end
    join
    if (read_data !== 32'h441 || read_error)
      fail("access across presetn");

    // both resets together
    rf_rst_n = 1'b0;
    presetn = 1'b0;
    #110;
    rf_rst_n = 1'b1;
    presetn = 1'b1;
    model_reset();
    check_config_registers();
    check_config_arrived();

    $display("%0d configuration transfers", transfers);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "watchdog");
  end

endmodule

// APB3 register file. The configuration registers are copied into cfg_shadow and sent to the capture
// domain with a request toggle; we send again after every write and after every reset of the
// crossing, one transfer at a time. Status levels and event toggles arrive through synchronizers
// that are reset with the crossing, while the registers themselves are reset by presetn alone.
module stikine_regs
  import stikine_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        xrst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output cfg_t        cfg_shadow,
  output logic        cfg_req,
  input  logic        cfg_ack,
  input  logic        cap_busy,
  input  logic        cfg_valid,
  input  logic        rate_lo_active,
  input  logic        rate_switching,
  input  logic [9:0]  span_start,
  input  logic [9:0]  peak,
  input  logic        picker_done,
  input  logic        core_busy,
  input  logic        ev_delay_short,
  input  logic        ev_start_rejected,
  input  logic        ev_reset_abort,
  input  logic        ev_cir_dropped,
  input  logic        ev_overflow,
  input  logic        ev_packet_done,
  input  logic        ev_reset_close
);

  localparam logic [3:0] IDX_ID = 4'd0;
  localparam logic [3:0] IDX_CTRL = 4'd1;
  localparam logic [3:0] IDX_RATE = 4'd2;
  localparam logic [3:0] IDX_PAYLOAD_LEN = 4'd3;
  localparam logic [3:0] IDX_PAYLOAD_DELAY = 4'd4;
  localparam logic [3:0] IDX_SCRAMBLE_SEED = 4'd5;
  localparam logic [3:0] IDX_AGC = 4'd6;
  localparam logic [3:0] IDX_DFE = 4'd7;
  localparam logic [3:0] IDX_STATUS = 4'd8;
  localparam logic [3:0] IDX_ERRORS = 4'd9;
  localparam logic [3:0] IDX_PACKETS = 4'd10;
  localparam logic [3:0] IDX_CIR_PEAK = 4'd11;

  localparam logic [31:0] ID_VALUE = 32'h5354_0100;

  // register fields
  logic        ctrl_enable;
  logic        rate_bprf;
  logic [9:0]  payload_len;
  logic [17:0] payload_delay;
  logic [14:0] scramble_seed;
  logic [7:0]  agc_init;
  logic [7:0]  agc_target;
  logic        dfe_enable;
  logic [3:0]  dfe_step;
  logic [3:0]  soft_shift;
  logic [4:0]  errors;
  logic [15:0] packets;
  logic [9:0]  cir_peak;
  logic [9:0]  cir_span;

  // access decode
  logic [3:0]  index;
  logic        mapped;
  logic        access;
  logic        refused;
  logic        write;
  logic        cfg_write;

  // synchronized status
  logic cap_busy_sync;
  logic core_busy_sync;
  logic cfg_valid_sync;
  logic rate_active_sync;
  logic switching_sync;
  logic status_switching;
  logic picker_done_sync;
  logic picker_done_last;
  logic status_busy;
  logic [4:0] status;

  // events
  localparam int EVENTS = 6;
  logic [EVENTS-1:0] toggle_in;
  logic [EVENTS-1:0] toggle_sync;
  logic [EVENTS-1:0] toggle_last;
  logic [EVENTS-1:0] event_seen;
  logic              packet_done;
  logic [4:0]        error_set;

  // reset of the other domain
  logic       xrst_live;
  logic       xrst_live_last;
  logic [2:0] busy_delay;
  logic       busy_copy;
  logic       reset_abort;

  // configuration handshake
  logic cfg_ack_sync;
  logic cfg_pending;
  logic cfg_send;

  // APB3
  assign apb_pready = rst_n;
  assign index = apb_paddr[5:2];
  assign mapped = (apb_paddr[11:6] == 6'd0) & (apb_paddr[1:0] == 2'd0) & (index <= IDX_CIR_PEAK);
  assign access = apb_psel & apb_penable & rst_n;

  always_comb begin
    refused = ~mapped;
    if ((index == IDX_STATUS) | (index == IDX_CIR_PEAK))
      refused = refused | ~xrst_n;
    if (apb_pwrite & (index == IDX_RATE))
      refused = refused | ~xrst_n | status_busy | status_switching;
  end

  assign apb_pslverr = access & refused;
  assign write = access & apb_pwrite & ~refused;
  assign cfg_write = write & (index >= IDX_CTRL) & (index <= IDX_DFE);

  always_comb begin
    case (index)
      IDX_ID: apb_prdata = ID_VALUE;
      IDX_CTRL: apb_prdata = {31'd0, ctrl_enable};
      IDX_RATE: apb_prdata = {31'd0, rate_bprf};
      IDX_PAYLOAD_LEN: apb_prdata = {22'd0, payload_len};
      IDX_PAYLOAD_DELAY: apb_prdata = {14'd0, payload_delay};
      IDX_SCRAMBLE_SEED: apb_prdata = {17'd0, scramble_seed};
      IDX_AGC: apb_prdata = {16'd0, agc_target, agc_init};
      IDX_DFE: apb_prdata = {20'd0, soft_shift, dfe_step, 3'd0, dfe_enable};
      IDX_STATUS: apb_prdata = {27'd0, status};
      IDX_ERRORS: apb_prdata = {27'd0, errors};
      IDX_PACKETS: apb_prdata = {16'd0, packets};
      IDX_CIR_PEAK: apb_prdata = {6'd0, cir_span, 6'd0, cir_peak};
      default: apb_prdata = 32'd0;
    endcase
  end

  // configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      rate_bprf <= 1'b0;
      payload_len <= 10'd16;
      payload_delay <= 18'd4096;
      scramble_seed <= 15'h0001;
      agc_init <= 8'h80;
      agc_target <= 8'h18;
      dfe_enable <= 1'b1;
      dfe_step <= 4'd4;
      soft_shift <= 4'd4;
    end else if (write) begin
      case (index)
        IDX_CTRL: ctrl_enable <= apb_pwdata[0];
        IDX_RATE: rate_bprf <= apb_pwdata[0];
        IDX_PAYLOAD_LEN: payload_len <= apb_pwdata[9:0];
        IDX_PAYLOAD_DELAY: payload_delay <= apb_pwdata[17:0];
        IDX_SCRAMBLE_SEED: scramble_seed <= apb_pwdata[14:0];
        IDX_AGC: begin
          agc_init <= apb_pwdata[7:0];
          agc_target <= apb_pwdata[15:8];
        end
        IDX_DFE: begin
          dfe_enable <= apb_pwdata[0];
          dfe_step <= apb_pwdata[7:4];
          soft_shift <= apb_pwdata[11:8];
        end
        default: begin
        end
      endcase
    end
  end

  // status synchronizers
  stikine_sync_bit #(.STAGES (2)) u_sync_cap_busy (.clk (clk), .rst_n (xrst_n), .d (cap_busy), .q (cap_busy_sync));
  stikine_sync_bit #(.STAGES (2)) u_sync_core_busy (.clk (clk), .rst_n (xrst_n), .d (core_busy), .q (core_busy_sync));
  stikine_sync_bit #(.STAGES (2)) u_sync_cfg_valid (.clk (clk), .rst_n (xrst_n), .d (cfg_valid), .q (cfg_valid_sync));
  stikine_sync_bit #(.STAGES (2)) u_sync_rate_active (.clk (clk), .rst_n (xrst_n), .d (rate_lo_active), .q (rate_active_sync));
  stikine_sync_bit #(.STAGES (2)) u_sync_switching (.clk (clk), .rst_n (xrst_n), .d (rate_switching), .q (switching_sync));
  stikine_sync_bit #(.STAGES (2)) u_sync_picker_done (.clk (clk), .rst_n (xrst_n), .d (picker_done), .q (picker_done_sync));

  assign status_busy = cap_busy_sync | core_busy_sync;
  // A RATE write shows as a switch at once, before its configuration transfer has reached the
  // rate register, so that software polling STATUS never sees an idle gap between the two.
  assign status_switching = switching_sync | (rate_bprf ^ rate_active_sync);

  assign status = {picker_done_sync, cfg_valid_sync, status_switching, rate_active_sync, status_busy};

  // event toggles
  assign toggle_in = {ev_packet_done, ev_overflow, ev_cir_dropped, ev_reset_abort, ev_start_rejected, ev_delay_short};

  for (genvar e = 0; e < EVENTS; e++) begin : g_event
    stikine_sync_bit #(
      .STAGES (2)
    ) u_sync_event (
      .clk   (clk),
      .rst_n (xrst_n),
      .d     (toggle_in[e]),
      .q     (toggle_sync[e])
    );
  end

  always_ff @(posedge clk or negedge xrst_n) begin
    if (!xrst_n) begin
      toggle_last <= '0;
      picker_done_last <= 1'b0;
    end else begin
      toggle_last <= toggle_sync;
      picker_done_last <= picker_done_sync;
    end
  end

  assign event_seen = toggle_sync ^ toggle_last;
  assign packet_done = event_seen[5];

  // A reset of the crossing empties the busy synchronizers at once but reaches xrst_live two or
  // three cycles later, so the copy of BUSY that decides RESET_ABORT is taken three cycles late.
  stikine_sync_bit #(
    .STAGES (2)
  ) u_sync_xrst (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (xrst_n),
    .q     (xrst_live)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xrst_live_last <= 1'b0;
      busy_delay <= 3'b000;
      busy_copy <= 1'b0;
    end else begin
      xrst_live_last <= xrst_live;
      busy_delay <= {busy_delay[1:0], status_busy};
      if (xrst_live)
        busy_copy <= busy_delay[2];
    end
  end

  assign reset_abort = (xrst_live_last & ~xrst_live & busy_copy) | ev_reset_close;

  // ERRORS, set wins over clear
  assign error_set = {event_seen[2] | reset_abort, event_seen[4], event_seen[3], event_seen[1], event_seen[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      errors <= 5'd0;
    end else begin
      if (write & (index == IDX_ERRORS))
        errors <= (errors & ~apb_pwdata[4:0]) | error_set;
      else
        errors <= errors | error_set;
    end
  end

  // packet count and CIR peak
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packets <= 16'd0;
      cir_peak <= 10'd0;
      cir_span <= 10'd0;
    end else begin
      if (packet_done)
        packets <= packets + 16'd1;
      if (picker_done_sync & ~picker_done_last) begin
        cir_peak <= peak;
        cir_span <= span_start;
      end
    end
  end

  // configuration handshake
  stikine_sync_bit #(
    .STAGES (2)
  ) u_sync_cfg_ack (
    .clk   (clk),
    .rst_n (xrst_n),
    .d     (cfg_ack),
    .q     (cfg_ack_sync)
  );

  assign cfg_send = cfg_pending & (cfg_req == cfg_ack_sync);

  // pending starts set, so that the configuration is sent again after every reset
  always_ff @(posedge clk or negedge xrst_n) begin
    if (!xrst_n) begin
      cfg_pending <= 1'b1;
      cfg_req <= 1'b0;
    end else begin
      cfg_pending <= cfg_write | (cfg_pending & ~cfg_send);
      if (cfg_send)
        cfg_req <= ~cfg_req;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_shadow <= '0;
    end else if (cfg_send) begin
      cfg_shadow.enable <= ctrl_enable;
      cfg_shadow.rate_lo <= rate_bprf;
      cfg_shadow.length <= payload_len;
      cfg_shadow.delay <= payload_delay;
      cfg_shadow.seed <= scramble_seed;
      cfg_shadow.agc_init <= agc_init;
      cfg_shadow.agc_target <= agc_target;
      cfg_shadow.dfe_enable <= dfe_enable;
      cfg_shadow.dfe_step <= dfe_step;
      cfg_shadow.soft_shift <= soft_shift;
    end
  end

  // the request toggles once per send and never otherwise, so the capture side loads each configuration once;
  // the sampled xrst_n leaves out the edge that releases the reset, at which the register is still held
  a_cfg_send: assert property (@(posedge clk) disable iff (!xrst_n) xrst_n && cfg_send |=> cfg_req != $past(cfg_req))
    else $error("regs: configuration sent without a request toggle");
  a_cfg_hold: assert property (@(posedge clk) disable iff (!xrst_n) xrst_n && !cfg_send |=> cfg_req == $past(cfg_req))
    else $error("regs: configuration request toggled with nothing to send");

endmodule

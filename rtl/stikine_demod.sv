// stikine_demod: 802.15.4z HPRF/BPRF payload demodulator, one flat level.
module stikine_demod
  import stikine_pkg::*;
#(
  parameter int FINGERS = 6
) (
  input  logic        clk_hi,
  input  logic        clk_lo,
  input  logic        rf_rst_n,
  input  logic [47:0] fe_data,
  input  logic        fe_start,
  output logic [7:0]  fe_gain,
  input  logic        cir_valid,
  input  logic [8:0]  cir_addr,
  input  logic [63:0] cir_data,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        pl_ready,
  output logic [7:0]  pl_data,
  output logic        pl_valid,
  output logic        pl_last,
  input  logic        clk_scan,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // clocks and resets
  logic cap_clk;
  logic core_clk;
  logic apb_clk;
  logic cap_rst_n;
  logic core_rst_n;
  logic apb_rst_n;
  logic xrst_cap_n;
  logic xrst_core_n;
  logic xrst_apb_n;
  logic rate_lo;
  logic rate_lo_active;
  logic rate_switching;

  // configuration and status
  cfg_t cfg_shadow;
  logic cfg_req;
  logic cfg_ack;
  logic cfg_valid;
  cfg_t pkt_cfg;
  logic cap_busy;
  logic core_busy;
  logic core_phase;

  // events
  logic ev_delay_short;
  logic ev_start_rejected;
  logic ev_reset_abort;
  logic ev_cir_dropped;
  logic ev_overflow;
  logic ev_packet_done;
  logic ev_reset_close;

  // picker and CIR store
  logic          picker_start;
  logic          picker_busy;
  logic          picker_done;
  logic          cir_rd_en;
  logic [8:0]    cir_rd_addr;
  logic [63:0]   cir_rd_data;
  finger_t       fingers [FINGERS];
  logic [9:0]    span_start;
  logic [9:0]    peak;

  // chip stream
  logic [95:0] chip_word;
  logic        chip_valid;
  logic        chip_first;

  // pulses
  logic                       mode_lo;
  logic [2:0]                 desc_valid;
  logic [CHIP_INDEX_BITS-1:0] desc_chip [3];
  pulse_tag_t                 desc_tag [3];
  logic [1:0]                 desc_take;
  logic [2:0]                 pulse_valid;
  logic signed [15:0]         pulse_value [3];
  pulse_tag_t                 pulse_tag [3];

  // soft values
  logic                     y_valid;
  logic signed [17:0]       y_value;
  logic                     y_last;
  logic                     soft_valid;
  logic signed [7:0]        soft_value;
  logic                     soft_last;
  logic                     sv_valid;
  logic [7:0]               sv_data;
  logic                     sv_last;
  logic                     sv_ready;
  logic                     overflow;
  logic                     softbuf_idle;
  logic                     abort;

  // decoded bytes
  logic       byte_valid;
  logic [7:0] byte_data;
  logic       byte_last;
  logic       byte_ready;
  logic       decoder_idle;

  stikine_clocks u_clocks (
    .clk_hi         (clk_hi),
    .clk_lo         (clk_lo),
    .clk_scan       (clk_scan),
    .pclk           (pclk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .rf_rst_n       (rf_rst_n),
    .presetn        (presetn),
    .rate_lo        (rate_lo),
    .cap_clk        (cap_clk),
    .core_clk       (core_clk),
    .apb_clk        (apb_clk),
    .cap_rst_n      (cap_rst_n),
    .core_rst_n     (core_rst_n),
    .apb_rst_n      (apb_rst_n),
    .xrst_cap_n     (xrst_cap_n),
    .xrst_core_n    (xrst_core_n),
    .xrst_apb_n     (xrst_apb_n),
    .rate_lo_active (rate_lo_active),
    .rate_switching (rate_switching)
  );

  stikine_capture u_capture (
    .clk               (cap_clk),
    .rst_n             (cap_rst_n),
    .xrst_n            (xrst_cap_n),
    .scan_en           (scan_en),
    .fe_data           (fe_data),
    .fe_start          (fe_start),
    .fe_gain           (fe_gain),
    .cfg_shadow        (cfg_shadow),
    .cfg_req           (cfg_req),
    .cfg_ack           (cfg_ack),
    .rate_lo           (rate_lo),
    .rate_lo_active    (rate_lo_active),
    .rate_switching    (rate_switching),
    .core_phase        (core_phase),
    .core_busy         (core_busy),
    .picker_start      (picker_start),
    .picker_done       (picker_done),
    .span_start        (span_start),
    .chip_word         (chip_word),
    .chip_valid        (chip_valid),
    .chip_first        (chip_first),
    .pkt_cfg           (pkt_cfg),
    .cap_busy          (cap_busy),
    .cfg_valid         (cfg_valid),
    .ev_delay_short    (ev_delay_short),
    .ev_start_rejected (ev_start_rejected),
    .ev_reset_abort    (ev_reset_abort)
  );

  stikine_cir u_cir (
    .clk            (cap_clk),
    .rst_n          (cap_rst_n),
    .xrst_n         (xrst_cap_n),
    .scan_en        (scan_en),
    .cir_valid      (cir_valid),
    .cir_addr       (cir_addr),
    .cir_data       (cir_data),
    .picker_busy    (picker_busy),
    .rd_en          (cir_rd_en),
    .rd_addr        (cir_rd_addr),
    .rd_data        (cir_rd_data),
    .ev_cir_dropped (ev_cir_dropped)
  );

  stikine_picker #(
    .FINGERS (FINGERS)
  ) u_picker (
    .clk        (cap_clk),
    .rst_n      (cap_rst_n),
    .scan_en    (scan_en),
    .start      (picker_start),
    .busy       (picker_busy),
    .done       (picker_done),
    .rd_en      (cir_rd_en),
    .rd_addr    (cir_rd_addr),
    .rd_data    (cir_rd_data),
    .fingers    (fingers),
    .span_start (span_start),
    .peak       (peak)
  );

  stikine_sequencer u_sequencer (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .xrst_n         (xrst_core_n),
    .chip_valid     (chip_valid),
    .chip_first     (chip_first),
    .pkt_cfg        (pkt_cfg),
    .mode_lo        (mode_lo),
    .core_phase     (core_phase),
    .core_busy      (core_busy),
    .desc_valid     (desc_valid),
    .desc_chip      (desc_chip),
    .desc_tag       (desc_tag),
    .desc_take      (desc_take),
    .overflow       (overflow),
    .decoder_idle   (decoder_idle),
    .abort          (abort),
    .ev_overflow    (ev_overflow),
    .ev_packet_done (ev_packet_done)
  );

  stikine_rake #(
    .FINGERS (FINGERS)
  ) u_rake (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .mode_lo     (mode_lo),
    .chip_word   (chip_word),
    .chip_valid  (chip_valid),
    .chip_first  (chip_first),
    .fingers     (fingers),
    .desc_valid  (desc_valid),
    .desc_chip   (desc_chip),
    .desc_tag    (desc_tag),
    .desc_take   (desc_take),
    .pulse_valid (pulse_valid),
    .pulse_value (pulse_value),
    .pulse_tag   (pulse_tag)
  );

  stikine_combiner u_combiner (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .mode_lo     (mode_lo),
    .start       (chip_first),
    .pulse_valid (pulse_valid),
    .pulse_value (pulse_value),
    .pulse_tag   (pulse_tag),
    .y_valid     (y_valid),
    .y_value     (y_value),
    .y_last      (y_last)
  );

  stikine_dfe u_dfe (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .mode_lo    (mode_lo),
    .start      (chip_first),
    .dfe_enable (pkt_cfg.dfe_enable),
    .dfe_step   (pkt_cfg.dfe_step),
    .soft_shift (pkt_cfg.soft_shift),
    .y_valid    (y_valid),
    .y_value    (y_value),
    .y_last     (y_last),
    .soft_valid (soft_valid),
    .soft_value (soft_value),
    .soft_last  (soft_last)
  );

  stikine_softbuf u_softbuf (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .soft_valid (soft_valid),
    .soft_value (soft_value),
    .soft_last  (soft_last),
    .sv_valid   (sv_valid),
    .sv_data    (sv_data),
    .sv_last    (sv_last),
    .sv_ready   (sv_ready),
    .start      (chip_first),
    .abort      (abort),
    .overflow   (overflow),
    .idle       (softbuf_idle)
  );

  stikine_viterbi u_viterbi (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .mode_lo    (mode_lo),
    .length     (pkt_cfg.length),
    .start      (chip_first),
    .abort      (abort),
    .sv_valid   (sv_valid),
    .sv_data    (sv_data),
    .sv_last    (sv_last),
    .sv_ready   (sv_ready),
    .byte_valid (byte_valid),
    .byte_data  (byte_data),
    .byte_last  (byte_last),
    .byte_ready (byte_ready),
    .idle       (decoder_idle)
  );

  stikine_payload u_payload (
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

  stikine_regs u_regs (
    .clk               (apb_clk),
    .rst_n             (apb_rst_n),
    .xrst_n            (xrst_apb_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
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
    .ev_delay_short    (ev_delay_short),
    .ev_start_rejected (ev_start_rejected),
    .ev_reset_abort    (ev_reset_abort),
    .ev_cir_dropped    (ev_cir_dropped),
    .ev_overflow       (ev_overflow),
    .ev_packet_done    (ev_packet_done),
    .ev_reset_close    (ev_reset_close)
  );

  // chains are stitched after placement and reconnect these outputs
  assign scan_out = 8'd0;

endmodule

// Take-of-two proof, first half: the sequencer and the rake that drives its
// desc_take, connected as in stikine_demod (the rake's chip windows and pulse
// units are black boxes; desc_take reads none of their outputs). The checker
// take_rake_check.v proves that the rake takes only presented lanes and that
// in HPRF a take of two lanes happens only when the third lane is empty,
// that is, as the packet's last take.
module take_rake
  import stikine_pkg::*;
#(
  parameter bit CHECK_ENV = 1,
  parameter bit HELPERS = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        xrst_n,
  input  logic        chip_valid,
  input  logic        chip_first,
  input  cfg_t        pkt_cfg,
  input  logic        overflow,
  input  logic        decoder_idle,
  input  logic        scan_en,
  input  logic [95:0] chip_word,
  input  finger_t     fingers [6]
);

  logic                       mode_lo;
  logic                       core_phase;
  logic                       core_busy;
  logic [2:0]                 desc_valid;
  logic [CHIP_INDEX_BITS-1:0] desc_chip [3];
  pulse_tag_t                 desc_tag [3];
  logic                       abort;
  logic                       ev_overflow;
  logic                       ev_packet_done;
  logic [1:0]                 desc_take;
  logic [2:0]                 pulse_valid;
  logic signed [15:0]         pulse_value [3];
  pulse_tag_t                 pulse_tag [3];

  stikine_sequencer u_seq (
    .clk            (clk),
    .rst_n          (rst_n),
    .xrst_n         (xrst_n),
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
    .FINGERS (6)
  ) u_rake (
    .clk         (clk),
    .rst_n       (rst_n),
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

  // assumptions, assertions and the helper invariants over internal state
  take_rake_check u_check (
    .check_env     (CHECK_ENV),
    .helpers       (HELPERS),
    .clk           (clk),
    .rst_n         (rst_n),
    .xrst_n        (xrst_n),
    .chip_valid    (chip_valid),
    .chip_first    (chip_first),
    .core_busy     (core_busy),
    .mode_lo       (mode_lo),
    .desc_valid    (desc_valid),
    .desc_take     (desc_take),
    .lane_last     ({desc_tag[2].packet_last, desc_tag[1].packet_last, desc_tag[0].packet_last}),
    .index0        (u_seq.lane_index[0]),
    .index1        (u_seq.lane_index[1]),
    .index2        (u_seq.lane_index[2]),
    .remaining     (u_seq.remaining),
    .load          (u_seq.load),
    .chip_count    (u_rake.chip_count),
    .first_pending (u_rake.first_pending),
    .armed         (u_rake.armed)
  );

endmodule

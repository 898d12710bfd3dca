// Take-of-two proof, second half: the sequencer against a changed copy of
// itself (module stikine_sequencer_alt, made by run.sh), both fed the same
// inputs and the same desc_take. desc_take is free here, under the two
// properties that the first half (take_rake.sv) proves for the rake that
// drives it: it takes only presented lanes, and in HPRF it takes two lanes
// only when the third lane is empty. The proof is that every output of the
// two sequencers agrees in every cycle. The rake and every other unit see the
// sequencer only through these outputs, so agreement here, cycle by cycle,
// means agreement at the block's ports.
//
// Environment: both resets low in the first cycle and free afterwards;
// every other input (chip_valid, chip_first, pkt_cfg, overflow,
// decoder_idle, xrst_n) free in every cycle.
module seq_take_miter
  import stikine_pkg::*;
#(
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
  input  logic [1:0]  desc_take
);

  logic                       mode_lo_a, mode_lo_b;
  logic                       core_phase_a, core_phase_b;
  logic                       core_busy_a, core_busy_b;
  logic [2:0]                 desc_valid_a, desc_valid_b;
  logic [CHIP_INDEX_BITS-1:0] desc_chip_a [3];
  logic [CHIP_INDEX_BITS-1:0] desc_chip_b [3];
  pulse_tag_t                 desc_tag_a [3];
  pulse_tag_t                 desc_tag_b [3];
  logic                       abort_a, abort_b;
  logic                       ev_overflow_a, ev_overflow_b;
  logic                       ev_packet_done_a, ev_packet_done_b;

  stikine_sequencer u_seq (
    .clk            (clk),
    .rst_n          (rst_n),
    .xrst_n         (xrst_n),
    .chip_valid     (chip_valid),
    .chip_first     (chip_first),
    .pkt_cfg        (pkt_cfg),
    .mode_lo        (mode_lo_a),
    .core_phase     (core_phase_a),
    .core_busy      (core_busy_a),
    .desc_valid     (desc_valid_a),
    .desc_chip      (desc_chip_a),
    .desc_tag       (desc_tag_a),
    .desc_take      (desc_take),
    .overflow       (overflow),
    .decoder_idle   (decoder_idle),
    .abort          (abort_a),
    .ev_overflow    (ev_overflow_a),
    .ev_packet_done (ev_packet_done_a)
  );

  stikine_sequencer_alt u_alt (
    .clk            (clk),
    .rst_n          (rst_n),
    .xrst_n         (xrst_n),
    .chip_valid     (chip_valid),
    .chip_first     (chip_first),
    .pkt_cfg        (pkt_cfg),
    .mode_lo        (mode_lo_b),
    .core_phase     (core_phase_b),
    .core_busy      (core_busy_b),
    .desc_valid     (desc_valid_b),
    .desc_chip      (desc_chip_b),
    .desc_tag       (desc_tag_b),
    .desc_take      (desc_take),
    .overflow       (overflow),
    .decoder_idle   (decoder_idle),
    .abort          (abort_b),
    .ev_overflow    (ev_overflow_b),
    .ev_packet_done (ev_packet_done_b)
  );

  // the two sequencers agree on every output
  logic same;
  always_comb begin
    same = mode_lo_a == mode_lo_b && core_phase_a == core_phase_b && core_busy_a == core_busy_b &&
           desc_valid_a == desc_valid_b && abort_a == abort_b && ev_overflow_a == ev_overflow_b &&
           ev_packet_done_a == ev_packet_done_b;
    for (int j = 0; j < 3; j++)
      same = same && desc_chip_a[j] == desc_chip_b[j] && desc_tag_a[j] == desc_tag_b[j];
  end

  // helper for the induction: all state but the scrambler agrees
  logic state_same;
  always_comb begin
    state_same = u_seq.load == u_alt.load && u_seq.xrst_armed == u_alt.xrst_armed &&
                 u_seq.decoder_seen_busy == u_alt.decoder_seen_busy && u_seq.lane_last == u_alt.lane_last &&
                 u_seq.remaining == u_alt.remaining && u_seq.lane_z == u_alt.lane_z &&
                 u_seq.lane_t == u_alt.lane_t && u_seq.symbol_ahead == u_alt.symbol_ahead &&
                 u_seq.symbol_next == u_alt.symbol_next && u_seq.u_sync_xrst.stage == u_alt.u_sync_xrst.stage;
    for (int j = 0; j < 3; j++)
      state_same = state_same && u_seq.lane_index[j] == u_alt.lane_index[j];
  end

  // assumptions and assertions (plain Verilog, seq_take_check.v)
  seq_take_check u_check (
    .helpers      (HELPERS),
    .clk          (clk),
    .rst_n        (rst_n),
    .xrst_n       (xrst_n),
    .mode_lo      (mode_lo_a),
    .desc_valid   (desc_valid_a),
    .desc_take    (desc_take),
    .same         (same),
    .state_same   (state_same),
    .scrambler_same (u_seq.scrambler == u_alt.scrambler),
    .remaining    (u_seq.remaining),
    .load         (u_seq.load)
  );

endmodule

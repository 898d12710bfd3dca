// Black boxes for the rake's chip windows and pulse units. The take logic
// (desc_take) reads none of their outputs, so in these proofs their outputs
// are left free.
(* blackbox *)
module stikine_chip_window
  import stikine_pkg::*;
(
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      mode_lo,
  input  logic [95:0]               chip_word,
  input  logic                      chip_valid,
  input  logic                      chip_first,
  input  logic                      first_pending,
  output logic [WINDOW_CHIPS*8-1:0] window
);
endmodule

(* blackbox *)
module stikine_pulse_unit
  import stikine_pkg::*;
#(
  parameter int FINGERS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      mode_lo,
  input  logic [WINDOW_CHIPS*8-1:0] window,
  input  finger_t                   fingers [FINGERS],
  input  logic                      take,
  input  logic [6:0]                take_offset,
  input  pulse_tag_t                take_tag,
  output logic                      pulse_valid,
  output logic signed [15:0]        pulse_value,
  output pulse_tag_t                pulse_tag
);
endmodule

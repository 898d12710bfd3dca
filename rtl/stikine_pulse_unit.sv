// One pulse unit: FINGERS fingers read their chips from this unit's window
// copy, and we sum their products in two registered stages, two halves and
// then the total. The tag rides beside the pulse. In BPRF the chip register
// and the total register are bypassed, so the pulse leaves two edges earlier.
module stikine_pulse_unit
  import stikine_pkg::*;
#(
  parameter int FINGERS = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         mode_lo,
  input  logic [WINDOW_CHIPS*8-1:0]    window,
  input  finger_t                      fingers [FINGERS],
  input  logic                         take,
  input  logic [6:0]                   take_offset,
  input  pulse_tag_t                   take_tag,
  output logic                         pulse_valid,
  output logic signed [15:0]           pulse_value,
  output pulse_tag_t                   pulse_tag
);

  localparam int LOWER = (FINGERS + 1) / 2;

  logic                     offset_valid;
  logic [6:0]               offset;
  logic                     pair_valid;
  logic                     chip_valid;
  logic                     product_enable;
  logic                     product_valid;
  logic                     half_valid;
  logic                     total_valid;
  pulse_tag_t               offset_tag;
  pulse_tag_t               pair_tag;
  pulse_tag_t               chip_tag;
  pulse_tag_t               product_tag;
  pulse_tag_t               half_tag;
  pulse_tag_t               total_tag;
  logic [FINGERS-1:0]       pair_clk;
  logic [FINGERS-1:0]       chip_clk;
  logic [FINGERS-1:0]       product_clk;
  logic                     half_clk;
  logic                     total_clk;
  logic signed [9:0]        products [FINGERS];
  logic signed [13:0]       lower_sum;
  logic signed [13:0]       upper_sum;
  logic signed [13:0]       lower_q;
  logic signed [13:0]       upper_q;
  logic signed [15:0]       total_d;
  logic signed [15:0]       total_q;

  // taken pulse and its window offset
  always_ff @(posedge clk) begin
    offset <= take_offset;
  end

  // valid and tag pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_valid <= 1'b0;
      pair_valid <= 1'b0;
      chip_valid <= 1'b0;
      product_valid <= 1'b0;
      half_valid <= 1'b0;
      total_valid <= 1'b0;
      offset_tag <= '0;
      pair_tag <= '0;
      chip_tag <= '0;
      product_tag <= '0;
      half_tag <= '0;
      total_tag <= '0;
    end else begin
      offset_valid <= take;
      pair_valid <= offset_valid;
      chip_valid <= pair_valid;
      product_valid <= product_enable;
      half_valid <= product_valid;
      total_valid <= half_valid;
      offset_tag <= take_tag;
      pair_tag <= offset_tag;
      chip_tag <= pair_tag;
      product_tag <= mode_lo ? pair_tag : chip_tag;
      half_tag <= product_tag;
      total_tag <= half_tag;
    end
  end

  // stage clock gates
  assign product_enable = mode_lo ? pair_valid : chip_valid;

  stikine_clock_gate u_gate_half (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gclk        (half_clk)
  );

  stikine_clock_gate u_gate_total (
    .clk         (clk),
    .enable      (half_valid & ~mode_lo),
    .test_enable (scan_en),
    .gclk        (total_clk)
  );

  // Fingers, each with its own stage gates, so that a gate clocks at most 16 registers and can
  // stand as the last level of the clock tree within the insertion budget
  for (genvar f = 0; f < FINGERS; f++) begin : g_finger
    stikine_clock_gate u_gate_pair (
      .clk         (clk),
      .enable      (offset_valid),
      .test_enable (scan_en),
      .gclk        (pair_clk[f])
    );

    stikine_clock_gate u_gate_chip (
      .clk         (clk),
      .enable      (pair_valid & ~mode_lo),
      .test_enable (scan_en),
      .gclk        (chip_clk[f])
    );

    // BPRF bypasses the chip register, so its gate stays shut and the stage costs no power
    a_chip_shut: assert property (@(posedge chip_clk[f]) disable iff (!rst_n) !mode_lo || scan_en)
      else $error("pulse unit: chip stage of finger %0d clocked in BPRF", f);

    stikine_clock_gate u_gate_product (
      .clk         (clk),
      .enable      (product_enable),
      .test_enable (scan_en),
      .gclk        (product_clk[f])
    );

    stikine_finger u_finger (
      .pair_clk    (pair_clk[f]),
      .chip_clk    (chip_clk[f]),
      .product_clk (product_clk[f]),
      .mode_lo     (mode_lo),
      .window      (window),
      .offset      (offset),
      .finger      (fingers[f]),
      .product     (products[f])
    );
  end

  // first sum stage, two halves
  always_comb begin
    lower_sum = '0;
    upper_sum = '0;
    for (int f = 0; f < FINGERS; f++) begin
      if (f < LOWER)
        lower_sum = lower_sum + 14'(products[f]);
      else
        upper_sum = upper_sum + 14'(products[f]);
    end
  end

  always_ff @(posedge half_clk) begin
    lower_q <= lower_sum;
    upper_q <= upper_sum;
  end

  // second sum stage
  assign total_d = 16'(lower_q) + 16'(upper_q);

  always_ff @(posedge total_clk) begin
    total_q <= total_d;
  end

  // BPRF bypass of the total register, case-analysed on mode_lo
  assign pulse_value = mode_lo ? total_d : total_q;
  assign pulse_valid = mode_lo ? half_valid : total_valid;
  assign pulse_tag = mode_lo ? half_tag : total_tag;

endmodule

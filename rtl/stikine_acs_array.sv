// 64-state add-compare-select array for K=7, reused for K=3 on states 0 to 3.
// Each state adds the branch metrics of its two predecessors and keeps the
// larger sum under the 14-bit modular compare, the x = 0 predecessor winning a
// tie. We form the compare from the metric difference and a registered branch
// difference, so it runs beside the two sums instead of after them.
module stikine_acs_array (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        mode_lo,
  input  logic        init,
  input  logic        step,
  input  logic [39:0] bm_table,
  input  logic [39:0] delta_table,
  output logic [63:0] decisions
);

  localparam logic [13:0] METRIC_START = 14'h3000;

  logic [13:0] metric [64];
  logic [13:0] metric_next [64];
  logic [63:0] pick;
  logic [9:0]  bm [4];
  logic [9:0]  delta [4];
  logic        low_clk;
  logic        high_clk;
  logic        decision_clk;

  // code of state n with x = 0, as {c0, c1}
  function automatic logic [1:0] code_k7(input int n);
    logic [6:0] r;
    r = 7'(n << 1);
    return {^(r & 7'o133), ^(r & 7'o171)};
  endfunction

  function automatic logic [1:0] code_k3(input int n);
    logic [2:0] r;
    r = 3'(n << 1);
    return {^(r & 3'o2), ^(r & 3'o5)};
  endfunction

  for (genvar c = 0; c < 4; c++) begin : g_table
    assign bm[c] = bm_table[10*c +: 10];
    assign delta[c] = delta_table[10*c +: 10];
  end

  for (genvar n = 0; n < 64; n++) begin : g_state
    localparam int PRED_K7 = (n & 31) << 1;
    localparam int PRED_K3 = (n & 1) << 1;
    localparam logic [1:0] CODE_K7 = code_k7(n);
    localparam logic [1:0] CODE_K3 = code_k3(n);

    logic [13:0] pm0;
    logic [13:0] pm1;
    logic [9:0]  bm0;
    logic [9:0]  bm1;
    logic [9:0]  branch_diff;
    logic [13:0] sum0;
    logic [13:0] sum1;
    logic [13:0] diff;

    // predecessors and branches
    if (n == 2 || n == 3) begin : g_shared
      assign pm0 = mode_lo ? metric[PRED_K3] : metric[PRED_K7];
      assign pm1 = mode_lo ? metric[PRED_K3 + 1] : metric[PRED_K7 + 1];
    end else begin : g_plain
      assign pm0 = metric[PRED_K7];
      assign pm1 = metric[PRED_K7 + 1];
    end

    if (n < 4) begin : g_both
      assign bm0 = mode_lo ? bm[CODE_K3] : bm[CODE_K7];
      assign bm1 = mode_lo ? bm[CODE_K3 ^ 2'b01] : bm[CODE_K7 ^ 2'b11];
      assign branch_diff = mode_lo ? delta[CODE_K3] : delta[CODE_K7];
    end else begin : g_k7
      assign bm0 = bm[CODE_K7];
      assign bm1 = bm[CODE_K7 ^ 2'b11];
      assign branch_diff = delta[CODE_K7];
    end

    // add, compare, select
    assign sum0 = pm0 + {{4{bm0[9]}}, bm0};
    assign sum1 = pm1 + {{4{bm1[9]}}, bm1};
    assign diff = pm0 - pm1 + {{3{branch_diff[9]}}, branch_diff, 1'b0};
    assign pick[n] = diff[13];
    assign metric_next[n] = pick[n] ? sum1 : sum0;

    // states 4 to 63 rest in K=3, behind a gate of their own
    logic        state_clk;
    logic [13:0] state_metric;

    assign state_clk = (n < 4) ? low_clk : high_clk;

    always_ff @(posedge state_clk) begin
      if (init)
        state_metric <= (n == 0) ? 14'd0 : METRIC_START;
      else
        state_metric <= metric_next[n];
    end

    assign metric[n] = state_metric;
  end

  // Metric and decision banks load only on a step or an init. States 4 to 63
  // have a gate of their own, which stays shut in K=3.
  stikine_clock_gate u_gate_low (
    .clk         (clk),
    .enable      (init | step),
    .test_enable (scan_en),
    .gclk        (low_clk)
  );

  stikine_clock_gate u_gate_high (
    .clk         (clk),
    .enable      (init | (step & ~mode_lo)),
    .test_enable (scan_en),
    .gclk        (high_clk)
  );

  stikine_clock_gate u_gate_decisions (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gclk        (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    decisions <= pick;
  end

  // K=3 leaves states 4 to 63 unclocked, and only a step loads the decisions
  a_high_shut: assert property (@(posedge high_clk) $isunknown(mode_lo) || !mode_lo || init || scan_en)
    else $error("ACS: states 4 to 63 clocked in K=3");

  a_decision_edge: assert property (@(posedge decision_clk) $isunknown(step) || step || scan_en)
    else $error("ACS: decisions clocked with no step");

endmodule

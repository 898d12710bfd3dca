// Checker of seq_take_miter.sv, read as plain Verilog (the RTL is read
// without its own concurrent assertions).
//
// Assumed (proved by the first half, take_rake_check.v): desc_take takes
// only presented lanes, and in HPRF a take of two lanes leaves no lane.
// Proved: a_same_outputs, with the helper invariants h_* (proved together).
// The scrambler of the two copies may differ only while no pulse remains
// in HPRF, or in the cycle that loads the next packet from its seed.
module seq_take_check (
  input        helpers,
  input        clk,
  input        rst_n,
  input        xrst_n,
  input        mode_lo,
  input [2:0]  desc_valid,
  input [1:0]  desc_take,
  input        same,
  input        state_same,
  input        scrambler_same,
  input [16:0] remaining,
  input        load
);

  reg init = 1'b1;
  always @(posedge clk)
    init <= 1'b0;

  always @* begin
    if (init)
      assume (!rst_n && !xrst_n);
    if (!init && rst_n) begin
      assume ((desc_take != 2'd1 || desc_valid[0]) && (desc_take != 2'd2 || desc_valid[1]) &&
              (desc_take != 2'd3 || desc_valid[2]));
      assume (!(!mode_lo && desc_take == 2'd2 && desc_valid[2]));
    end

    if (!init) begin
      // the design and the changed copy agree on every output
      a_same_outputs: assert (same);
      // helper invariants (off only for trace searches)
      if (helpers) h_state_same: assert (state_same);
      if (helpers) h_scrambler: assert (scrambler_same || (remaining == 17'd0 && (!mode_lo || load)));
    end
  end

endmodule

// Checker of take_rake.sv, read as plain Verilog (the RTL is read without
// its own concurrent assertions).
//
// Environment: both resets low in the first cycle, free afterwards;
// chip_first only with chip_valid; with check_env, no chip_first while the
// core is busy in HPRF (the capture side accepts fe_start only with
// core_busy low and sends one chip_first per accepted start).
//
// Proved: a_take_valid, a_take2_last and a_take2_after, with the helper invariants h_*
// (all proved together; the helpers make the property inductive).
// D is the lead of lane 0 in the rake's 10-bit arrival compare,
// chip_count - 2 * lane_index[0]; in HPRF it is 12, 18, 24 or 30 while
// pulses remain, so lanes arrive three at a time (while the rake still
// waits for its restart on the second word, the count is 12 and lane 0 is
// pulse 0).
module take_rake_check (
  input        check_env,
  input        helpers,
  input        clk,
  input        rst_n,
  input        xrst_n,
  input        chip_valid,
  input        chip_first,
  input        core_busy,
  input        mode_lo,
  input [2:0]  desc_valid,
  input [1:0]  desc_take,
  input [2:0]  lane_last,
  input [16:0] index0,
  input [16:0] index1,
  input [16:0] index2,
  input [16:0] remaining,
  input        load,
  input [19:0] chip_count,
  input        first_pending,
  input        armed
);

  reg init = 1'b1;
  always @(posedge clk)
    init <= 1'b0;

  reg prev_live = 1'b0;
  reg prev_take2 = 1'b0;
  always @(posedge clk) begin
    prev_live <= rst_n;
    prev_take2 <= rst_n && !mode_lo && desc_take == 2'd2;
  end

  wire [9:0] lead0 = chip_count[9:0] - {index0[8:0], 1'b0};
  wire       lead_ok = lead0 == 10'd12 || lead0 == 10'd18 || lead0 == 10'd24 || lead0 == 10'd30;

  always @* begin
    if (init)
      assume (!rst_n && !xrst_n);
    assume (!chip_first || chip_valid);
    if (check_env)
      assume (!(chip_first && core_busy && !mode_lo));

    if (!init && rst_n) begin
      // the rake takes only presented lanes
      a_take_valid: assert ((desc_take != 2'd1 || desc_valid[0]) && (desc_take != 2'd2 || desc_valid[1]) &&
                            (desc_take != 2'd3 || desc_valid[2]));
      // in HPRF a take of two lanes leaves no lane: it is the packet's last take
      a_take2_last: assert (!(!mode_lo && desc_take == 2'd2 && desc_valid[2]));
      a_take2_after: assert (!(prev_live && prev_take2) || desc_valid == 3'b000);

      // helper invariants (off only for trace searches)
      // reachability (task cover): the HPRF takes of two and of three happen
      c_take2: cover (!mode_lo && desc_take == 2'd2);
      c_take3: cover (!mode_lo && desc_take == 2'd3);

      if (helpers) h_lanes: assert (remaining == 17'd0 || (index1 == index0 + 17'd1 && index2 == index0 + 17'd2));
      if (helpers) h_valid: assert (desc_valid == {remaining > 17'd2, remaining > 17'd1, remaining > 17'd0});
      if (helpers) h_last: assert (lane_last == {remaining == 17'd3, remaining == 17'd2, remaining == 17'd1});
      if (helpers) h_idle: assert (core_busy || remaining == 17'd0);
      if (helpers) h_load: assert (!load || (core_busy && remaining == 17'd0 && chip_count == 20'd12 && first_pending && armed));
      if (helpers) h_lead: assert (mode_lo || remaining == 17'd0 || load ||
                      (armed && lead_ok && (!first_pending || (chip_count == 20'd12 && index0 == 17'd0))));
    end
  end

endmodule

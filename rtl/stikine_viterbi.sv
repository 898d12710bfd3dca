// Viterbi decoder of the payload: K=7 in HPRF, K=3 in BPRF on the same array.
// Two soft values make one trellis step. The ACS array registers its metrics
// every step and its decisions go to the survivor bank of the step the cycle
// after. Traceback reads take the survivor ports whenever the ACS is not
// writing the same bank, and the ACS waits before it would overwrite a step
// that is not yet traced.
module stikine_viterbi (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       mode_lo,
  input  logic [9:0] length,
  input  logic       start,
  input  logic       abort,
  input  logic       sv_valid,
  input  logic [7:0] sv_data,
  input  logic       sv_last,
  output logic       sv_ready,
  output logic       byte_valid,
  output logic [7:0] byte_data,
  output logic       byte_last,
  input  logic       byte_ready,
  output logic       idle
);

  logic        clear;
  logic        active;
  logic [9:0]  length_q;
  logic [12:0] step_last;

  logic        have_first;
  logic [7:0]  first_value;
  logic [12:0] taken;
  logic        taken_all;
  logic        accept;
  logic        step_in;

  logic signed [7:0] s0;
  logic signed [7:0] s1;
  logic signed [9:0] bm_sum;
  logic signed [9:0] bm_diff;
  logic signed [9:0] wide_s1;
  logic        bm_valid;
  logic [39:0] bm_table;
  logic [39:0] delta_table;

  logic [12:0] acs_step;
  logic        acs_fire;
  logic [63:0] decisions;
  logic        dec_valid;
  logic [12:0] written;
  logic        wr_bank;

  logic        rd_req;
  logic [12:0] rd_step;
  logic        rd_grant;
  logic        rd_fire;
  logic [31:0] rdata_a0;
  logic [31:0] rdata_a1;
  logic [31:0] rdata_b0;
  logic [31:0] rdata_b1;
  logic        cs_a;
  logic        we_a;
  logic [7:0]  addr_a;
  logic        cs_b;
  logic        we_b;
  logic [7:0]  addr_b;

  logic        bit_valid;
  logic        bit_value;
  logic        block_done;
  logic [5:0]  block_bytes;
  logic        block_last;
  logic [5:0]  blocks_traced;
  logic        reorder_empty;
  logic        reorder_valid;
  logic        packet_done;

  assign clear = start || abort;

  // packet state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      length_q <= '0;
    end else if (start) begin
      active <= 1'b1;
      length_q <= length;
    end else if (abort || packet_done) begin
      active <= 1'b0;
    end
  end

  // the tail is six steps for K=7 and two for K=3
  assign step_last = mode_lo ? {length_q, 3'b001} : {length_q, 3'b101};
  assign idle = !active;

  // value intake
  assign sv_ready = active && (have_first ? !bm_valid : !taken_all);
  assign accept = sv_valid && sv_ready;
  assign step_in = accept && have_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_first <= 1'b0;
      taken <= '0;
      taken_all <= 1'b0;
    end else if (clear) begin
      have_first <= 1'b0;
      taken <= '0;
      taken_all <= 1'b0;
    end else if (accept) begin
      have_first <= !have_first;
      if (have_first) begin
        taken <= taken + 13'd1;
        taken_all <= (taken == step_last);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && !have_first)
      first_value <= sv_data;
  end

  // branch metrics, indexed by the code bits {c0, c1}
  assign s0 = first_value;
  assign s1 = sv_data;
  assign bm_sum = 10'(s0) + 10'(s1);
  assign bm_diff = 10'(s0) - 10'(s1);
  assign wide_s1 = 10'(s1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bm_valid <= 1'b0;
    else if (clear)
      bm_valid <= 1'b0;
    else if (step_in)
      bm_valid <= 1'b1;
    else if (acs_fire)
      bm_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (step_in) begin
      bm_table <= {-bm_sum, -bm_diff, bm_diff, bm_sum};
      // half the branch difference: K=7 flips both code bits between x = 0 and 1, K=3 only c1
      if (mode_lo)
        delta_table <= {-wide_s1, wide_s1, -wide_s1, wide_s1};
      else
        delta_table <= {-bm_sum, -bm_diff, bm_diff, bm_sum};
    end
  end

  // add-compare-select, held back at a bank whose old steps are not yet traced
  assign acs_fire = bm_valid && ({1'b0, acs_step[12:8]} <= blocks_traced + 6'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      acs_step <= '0;
    else if (clear)
      acs_step <= '0;
    else if (acs_fire)
      acs_step <= acs_step + 13'd1;
  end

  stikine_acs_array u_acs (
    .clk         (clk),
    .scan_en     (scan_en),
    .mode_lo     (mode_lo),
    .init        (start),
    .step        (acs_fire),
    .bm_table    (bm_table),
    .delta_table (delta_table),
    .decisions   (decisions)
  );

  // survivor write, one step the cycle after its ACS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      written <= '0;
    end else if (clear) begin
      dec_valid <= 1'b0;
      written <= '0;
    end else begin
      dec_valid <= acs_fire;
      if (dec_valid)
        written <= written + 13'd1;
    end
  end

  assign wr_bank = written[8];

  // survivor ports, writes first
  assign rd_grant = !(dec_valid && (wr_bank == rd_step[8]));
  assign rd_fire = rd_req && rd_grant;

  assign we_a = dec_valid && !wr_bank;
  assign cs_a = we_a || (rd_fire && !rd_step[8]);
  assign addr_a = we_a ? written[7:0] : rd_step[7:0];
  assign we_b = dec_valid && wr_bank;
  assign cs_b = we_b || (rd_fire && rd_step[8]);
  assign addr_b = we_b ? written[7:0] : rd_step[7:0];

  stikine_mem_surv u_surv_a0 (
    .clk   (clk),
    .scan_en (scan_en),
    .cs    (cs_a),
    .we    (we_a),
    .addr  (addr_a),
    .wdata (decisions[31:0]),
    .rdata (rdata_a0)
  );

  stikine_mem_surv u_surv_a1 (
    .clk   (clk),
    .scan_en (scan_en),
    .cs    (cs_a),
    .we    (we_a),
    .addr  (addr_a),
    .wdata (decisions[63:32]),
    .rdata (rdata_a1)
  );

  stikine_mem_surv u_surv_b0 (
    .clk   (clk),
    .scan_en (scan_en),
    .cs    (cs_b),
    .we    (we_b),
    .addr  (addr_b),
    .wdata (decisions[31:0]),
    .rdata (rdata_b0)
  );

  stikine_mem_surv u_surv_b1 (
    .clk   (clk),
    .scan_en (scan_en),
    .cs    (cs_b),
    .we    (we_b),
    .addr  (addr_b),
    .wdata (decisions[63:32]),
    .rdata (rdata_b1)
  );

  stikine_traceback u_traceback (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .mode_lo       (mode_lo),
    .active        (active),
    .length        (length_q),
    .written       (written),
    .reorder_empty (reorder_empty),
    .rd_req        (rd_req),
    .rd_step       (rd_step),
    .rd_grant      (rd_grant),
    .rdata_a       ({rdata_a1, rdata_a0}),
    .rdata_b       ({rdata_b1, rdata_b0}),
    .bit_valid     (bit_valid),
    .bit_value     (bit_value),
    .block_done    (block_done),
    .block_bytes   (block_bytes),
    .block_last    (block_last),
    .blocks_traced (blocks_traced)
  );

  stikine_reorder u_reorder (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .bit_valid   (bit_valid),
    .bit_value   (bit_value),
    .block_done  (block_done),
    .block_bytes (block_bytes),
    .block_last  (block_last),
    .empty       (reorder_empty),
    .byte_valid  (reorder_valid),
    .byte_data   (byte_data),
    .byte_last   (byte_last),
    .byte_ready  (byte_ready),
    .packet_done (packet_done)
  );

  // no byte leaves in the cycle of an abort
  assign byte_valid = reorder_valid && !abort;

  // a survivor write never lands on a step that is still to be traced
  a_no_overwrite: assert property (@(posedge clk) disable iff (!rst_n)
    dec_valid |-> ({1'b0, written[12:8]} <= blocks_traced + 6'd1));

  // a packet starts only with the trellis idle, so the metric restart never meets a step
  a_start_alone: assert property (@(posedge clk) disable iff (!rst_n) start |-> !bm_valid && !acs_fire)
    else $error("viterbi: packet start with a trellis step pending");

  // the stream marks the packet's last value
  a_last_value: assert property (@(posedge clk) disable iff (!rst_n)
    accept |-> (sv_last == (have_first && (taken == step_last))));

endmodule

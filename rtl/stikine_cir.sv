// CIR port registers and the CIR store, even taps in u_mem0 and odd taps in u_mem1
module stikine_cir (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        xrst_n,
  input  logic        scan_en,
  input  logic        cir_valid,
  input  logic [8:0]  cir_addr,
  input  logic [63:0] cir_data,
  input  logic        picker_busy,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [63:0] rd_data,
  output logic        ev_cir_dropped
);

  // port registers
  logic        valid_q;
  logic [8:0]  addr_q;
  logic [63:0] data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid_q <= 1'b0;
    else
      valid_q <= cir_valid;
  end

  always_ff @(posedge clk) begin
    addr_q <= cir_addr;
    data_q <= cir_data;
  end

  // the picker owns the macros while it runs
  logic       write;
  logic       drop;
  logic       select;
  logic [8:0] addr;

  assign write = valid_q & ~picker_busy;
  assign drop = valid_q & picker_busy;
  assign select = write | rd_en;
  assign addr = picker_busy ? rd_addr : addr_q;

  stikine_mem_cir u_mem0 (
    .clk   (clk),
    .scan_en (scan_en),
    .cs    (select),
    .we    (write),
    .addr  (addr),
    .wdata (data_q[31:0]),
    .rdata (rd_data[31:0])
  );

  stikine_mem_cir u_mem1 (
    .clk   (clk),
    .scan_en (scan_en),
    .cs    (select),
    .we    (write),
    .addr  (addr),
    .wdata (data_q[63:32]),
    .rdata (rd_data[63:32])
  );

  // dropped-write toggle to pclk
  always_ff @(posedge clk or negedge xrst_n) begin
    if (!xrst_n)
      ev_cir_dropped <= 1'b0;
    else if (drop)
      ev_cir_dropped <= ~ev_cir_dropped;
  end

  read_while_busy: assert property (@(posedge clk) disable iff (!rst_n) rd_en |-> picker_busy);

endmodule

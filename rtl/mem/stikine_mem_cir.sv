module stikine_mem_cir (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        cs,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] dout;
  logic        read_q;
  logic        sram_clk;
  logic        read_clk;

  // The macro's clock pin draws the same energy on every edge, selected or not,
  // so it gets an edge only on an access
  stikine_clock_gate u_sram_gate (
    .clk         (clk),
    .enable      (cs),
    .test_enable (scan_en),
    .gclk        (sram_clk)
  );

  // port 1 is never used
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (sram_clk),
    .csb0   (~cs),
    .web0   (~we),
    .wmask0 (4'b1111),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (dout),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  // read data leaves the macro after the falling edge, so take it at the next rising edge
  always_ff @(posedge clk) begin
    read_q <= cs & ~we;
  end

  stikine_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= dout;
  end

  // The gates pass an edge only on an access, and on the cycle after a read
  a_sram_edge: assert property (@(posedge sram_clk) $isunknown(cs) || cs || scan_en)
    else $error("memory: macro clocked with nothing selected");

  a_read_edge: assert property (@(posedge read_clk) $isunknown(read_q) || read_q || scan_en)
    else $error("memory: read data register clocked with no read");

endmodule

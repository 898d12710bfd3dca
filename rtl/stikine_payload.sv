// Decoded bytes cross from core_clk to pclk through a Gray-pointer FIFO and leave on the pl_* stream
// from one output register. Every packet that the stream opens is closed: on abort the write side
// adds a closing byte, and when rf_rst_n alone empties the FIFO the output stage first lets the held
// byte go, then sends its own closing byte once the pclk end of the FIFO has left reset. The output
// stage loads nothing from the FIFO until that end has left reset and the closing byte, if any, has
// been taken.
module stikine_payload (
  input  logic       core_clk,
  input  logic       xrst_core_n,
  input  logic       apb_clk,
  input  logic       xrst_apb_n,
  input  logic       apb_rst_n,
  input  logic       byte_valid,
  input  logic [7:0] byte_data,
  input  logic       byte_last,
  output logic       byte_ready,
  input  logic       abort,
  input  logic       pl_ready,
  output logic [7:0] pl_data,
  output logic       pl_valid,
  output logic       pl_last,
  output logic       ev_reset_close
);

  logic       wr_en;
  logic [8:0] wr_data;
  logic       wr_ready;
  logic       byte_write;
  logic       close_write;
  logic       wr_open;
  logic       wr_open_after;
  logic       close_pending;

  logic       rd_en;
  logic [8:0] rd_data;
  logic       rd_valid;
  logic       fifo_live;
  logic       hold;
  logic       taken;
  logic       open_after;
  logic       load_close;
  logic       stream_open;

  stikine_payload_fifo u_fifo (
    .wr_clk   (core_clk),
    .wr_rst_n (xrst_core_n),
    .wr_en    (wr_en),
    .wr_data  (wr_data),
    .wr_ready (wr_ready),
    .rd_clk   (apb_clk),
    .rd_rst_n (xrst_apb_n),
    .rd_en    (rd_en),
    .rd_data  (rd_data),
    .rd_valid (rd_valid)
  );

  // write side
  assign byte_ready = wr_ready & ~close_pending;
  assign byte_write = byte_valid & byte_ready;
  assign close_write = close_pending & wr_ready;
  assign wr_en = byte_write | close_write;
  assign wr_data = close_write ? 9'h100 : {byte_last, byte_data};
  assign wr_open_after = byte_write ? ~byte_last : wr_open;

  always_ff @(posedge core_clk or negedge xrst_core_n) begin
    if (!xrst_core_n) begin
      wr_open <= 1'b0;
      close_pending <= 1'b0;
    end else if (close_write) begin
      wr_open <= 1'b0;
      close_pending <= 1'b0;
    end else begin
      wr_open <= wr_open_after;
      if (abort & wr_open_after)
        close_pending <= 1'b1;
    end
  end

  // output stage
  stikine_sync_bit #(
    .STAGES (2)
  ) u_sync_xrst (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (xrst_apb_n),
    .q     (fifo_live)
  );

  assign taken = pl_valid & pl_ready;
  assign open_after = taken ? ~pl_last : stream_open;
  assign load_close = hold & fifo_live & open_after & (~pl_valid | taken);
  assign rd_en = ~hold & (~pl_valid | taken);

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      pl_valid <= 1'b0;
      pl_data <= 8'h00;
      pl_last <= 1'b0;
      stream_open <= 1'b0;
      hold <= 1'b1;
      ev_reset_close <= 1'b0;
    end else begin
      ev_reset_close <= load_close;
      stream_open <= open_after;
      if (load_close) begin
        pl_valid <= 1'b1;
        pl_data <= 8'h00;
        pl_last <= 1'b1;
      end else if (rd_en & rd_valid) begin
        pl_valid <= 1'b1;
        pl_data <= rd_data[7:0];
        pl_last <= rd_data[8];
      end else if (taken) begin
        pl_valid <= 1'b0;
      end
      if (!fifo_live)
        hold <= 1'b1;
      else if (hold & ~pl_valid)
        hold <= 1'b0;
    end
  end

endmodule

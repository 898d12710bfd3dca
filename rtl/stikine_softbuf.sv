// Ping-pong buffer of soft values between the equalizer and the decoder.
// Values fill one bank in order, and the bank closes when it is full or at the
// packet's last value. The decoder reads closed banks in order through a small
// output queue that keeps enough reads in flight for one value a cycle, and a
// bank is released after its last read.
module stikine_softbuf (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       soft_valid,
  input  logic [7:0] soft_value,
  input  logic       soft_last,
  output logic       sv_valid,
  output logic [7:0] sv_data,
  output logic       sv_last,
  input  logic       sv_ready,
  input  logic       start,
  input  logic       abort,
  output logic       overflow,
  output logic       idle
);

  logic       fill_bank;
  logic [9:0] fill_addr;
  logic [1:0] closed;
  logic [9:0] end_addr [2];
  logic [1:0] end_last;
  logic       dropping;
  logic       flushing;

  logic       read_bank;
  logic [9:0] read_addr;
  logic [1:0] pipe_valid;
  logic [1:0] pipe_bank;
  logic [1:0] pipe_last;

  logic [7:0] queue_data [4];
  logic [3:0] queue_last;
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  logic [2:0] in_flight;

  logic       write;
  logic       write_end;
  logic       full_hit;
  logic       read;
  logic       read_end;
  logic       pop;
  logic [7:0] rdata [2];
  logic [1:0] cs;
  logic [1:0] we;
  logic [9:0] addr [2];

  // write side
  assign write = soft_valid && !abort && !dropping && !flushing && !closed[fill_bank];
  assign full_hit = soft_valid && !abort && !dropping && !flushing && closed[fill_bank];
  assign write_end = soft_last || (fill_addr == 10'd1023);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_bank <= 1'b0;
      fill_addr <= '0;
      dropping <= 1'b0;
      overflow <= 1'b0;
    end else if (abort) begin
      fill_bank <= 1'b0;
      fill_addr <= '0;
      dropping <= 1'b0;
      overflow <= 1'b0;
    end else begin
      overflow <= full_hit;
      if (full_hit)
        dropping <= 1'b1;
      if (write) begin
        if (write_end) begin
          fill_bank <= !fill_bank;
          fill_addr <= '0;
        end else begin
          fill_addr <= fill_addr + 10'd1;
        end
      end
    end
  end

  // Values of an aborted packet that are still in the rake and equalizer arrive after the abort,
  // so we drop everything from the abort to the next packet's start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      flushing <= 1'b0;
    else if (abort)
      flushing <= 1'b1;
    else if (start)
      flushing <= 1'b0;
  end

  // bank state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed <= '0;
      end_last <= '0;
      end_addr[0] <= '0;
      end_addr[1] <= '0;
    end else if (abort) begin
      closed <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (write && write_end && (fill_bank == 1'(b))) begin
          closed[b] <= 1'b1;
          end_addr[b] <= fill_addr;
          end_last[b] <= soft_last;
        end else if (read && read_end && (read_bank == 1'(b))) begin
          closed[b] <= 1'b0;
        end
      end
    end
  end

  // read side, up to four values queued or in flight
  assign in_flight = {2'd0, pipe_valid[0]} + {2'd0, pipe_valid[1]};
  assign read = closed[read_bank] && !abort && ((queue_count + in_flight) < 3'd4);
  assign read_end = (read_addr == end_addr[read_bank]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank <= 1'b0;
      read_addr <= '0;
      pipe_valid <= '0;
      pipe_bank <= '0;
      pipe_last <= '0;
    end else if (abort) begin
      read_bank <= 1'b0;
      read_addr <= '0;
      pipe_valid <= '0;
      pipe_bank <= '0;
      pipe_last <= '0;
    end else begin
      pipe_valid <= {pipe_valid[0], read};
      pipe_bank <= {pipe_bank[0], read_bank};
      pipe_last <= {pipe_last[0], read_end && end_last[read_bank]};
      if (read) begin
        if (read_end) begin
          read_bank <= !read_bank;
          read_addr <= '0;
        end else begin
          read_addr <= read_addr + 10'd1;
        end
      end
    end
  end

  // bank ports
  for (genvar b = 0; b < 2; b++) begin : g_port
    assign we[b] = write && (fill_bank == 1'(b));
    assign cs[b] = we[b] || (read && (read_bank == 1'(b)));
    assign addr[b] = we[b] ? fill_addr : read_addr;
  end

  stikine_mem_soft u_bank0 (
    .clk   (clk),
    .scan_en (scan_en),
    .cs    (cs[0]),
    .we    (we[0]),
    .addr  (addr[0]),
    .wdata (soft_value),
    .rdata (rdata[0])
  );

  stikine_mem_soft u_bank1 (
    .clk   (clk),
    .scan_en (scan_en),
    .cs    (cs[1]),
    .we    (we[1]),
    .addr  (addr[1]),
    .wdata (soft_value),
    .rdata (rdata[1])
  );

  // output queue
  assign pop = sv_valid && sv_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      queue_last <= '0;
    end else if (abort) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (pipe_valid[1]) begin
        queue_last[queue_tail] <= pipe_last[1];
        queue_tail <= queue_tail + 2'd1;
      end
      if (pop)
        queue_head <= queue_head + 2'd1;
      if (pipe_valid[1] && !pop)
        queue_count <= queue_count + 3'd1;
      else if (pop && !pipe_valid[1])
        queue_count <= queue_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_valid[1])
      queue_data[queue_tail] <= rdata[pipe_bank[1]];
  end

  assign sv_valid = (queue_count != 3'd0);
  assign sv_data = queue_data[queue_head];
  assign sv_last = queue_last[queue_head];

  assign idle = (closed == 2'b00) && (fill_addr == 10'd0) && !dropping
             && (queue_count == 3'd0) && (pipe_valid == 2'b00);

  // the read queue never overruns
  a_queue_room: assert property (@(posedge clk) disable iff (!rst_n)
    pipe_valid[1] |-> (queue_count < 3'd4) || pop);

endmodule

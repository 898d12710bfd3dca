diff --git a/rtl/cells/sync_bit.sv b/rtl/cells/sync_bit.sv
index 20c9311..bed019e 100644
--- a/rtl/cells/sync_bit.sv
+++ b/rtl/cells/sync_bit.sv
@@ -21,3 +21,30 @@ module stikine_sync_bit #(
     assign q = stage[STAGES-1];
 
 endmodule
+
+// Bit synchronizer with a synchronous clear beside its asynchronous reset
+module stikine_sync_bit_clear #(
+    parameter int STAGES = 3
+) (
+    input  logic clk,
+    input  logic rst_n,
+    input  logic clear,
+    input  logic d,
+    output logic q
+);
+
+    logic [STAGES-1:0] stage;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            stage <= '0;
+        end else if (clear) begin
+            stage <= '0;
+        end else begin
+            stage <= {stage[STAGES-2:0], d};
+        end
+    end
+
+    assign q = stage[STAGES-1];
+
+endmodule
diff --git a/rtl/stikine_capture.sv b/rtl/stikine_capture.sv
index 7ba979d..233a4b7 100644
--- a/rtl/stikine_capture.sv
+++ b/rtl/stikine_capture.sv
@@ -331,6 +331,22 @@ module stikine_capture
       reject_hold_q <= 3'd7;
   end
 
+  // A start may be judged short two cycles after the one before, so DELAY_SHORT is held in the
+  // same way as the refusals
+  logic       short_now;
+  logic [2:0] short_hold_q;
+
+  assign short_now = check & ~pass & ~abort_now;
+
+  always_ff @(posedge clk or negedge xrst_n) begin
+    if (!xrst_n)
+      short_hold_q <= '0;
+    else if (short_hold_q != 3'd0)
+      short_hold_q <= short_hold_q - 3'd1;
+    else if (short_now)
+      short_hold_q <= 3'd7;
+  end
+
   // event toggles to pclk
   always_ff @(posedge clk or negedge xrst_n) begin
     if (!xrst_n) begin
@@ -338,7 +354,7 @@ module stikine_capture
       ev_start_rejected <= 1'b0;
       ev_reset_abort    <= 1'b0;
     end else begin
-      if (check && !pass && !abort_now)
+      if (short_now && short_hold_q == 3'd0)
         ev_delay_short <= ~ev_delay_short;
       if (reject && reject_hold_q == 3'd0)
         ev_start_rejected <= ~ev_start_rejected;
@@ -376,6 +392,11 @@ module stikine_capture
   start_in_idle: assert property (@(posedge clk) disable iff (!rst_n) accept |-> state_q == IDLE);
   align_before_first: assert property (@(posedge clk) disable iff (!rst_n) first |-> align_known_q);
   first_in_word: assert property (@(posedge clk) disable iff (!rst_n) first |-> align_left_q < 19'd6);
+  // a toggle flips only with its hold run out, and the flip starts a hold of seven more cycles
+  short_toggle_held: assert property (@(posedge clk) disable iff (!xrst_n)
+    $changed(ev_delay_short) |-> $past(short_hold_q) == 3'd0 && short_hold_q == 3'd7);
+  reject_toggle_held: assert property (@(posedge clk) disable iff (!xrst_n)
+    $changed(ev_start_rejected) |-> $past(reject_hold_q) == 3'd0 && reject_hold_q == 3'd7);
   check_at_delay: assert property (@(posedge clk) disable iff (!rst_n) check |-> delay_left_q < 19'sd6);
 
 endmodule
diff --git a/rtl/stikine_cir.sv b/rtl/stikine_cir.sv
index 8551f25..470c573 100644
--- a/rtl/stikine_cir.sv
+++ b/rtl/stikine_cir.sv
@@ -62,14 +62,26 @@ module stikine_cir (
     .rdata (rd_data[63:32])
   );
 
-  // dropped-write toggle to pclk
+  // Dropped-write toggle to pclk. Drops may come in every cycle, and two flips within a pclk
+  // cycle would cancel, so drops within eight cycles of a flip join that flip (ERRORS keeps one flag).
+  logic [2:0] drop_hold_q;
+
   always_ff @(posedge clk or negedge xrst_n) begin
-    if (!xrst_n)
+    if (!xrst_n) begin
       ev_cir_dropped <= 1'b0;
-    else if (drop)
+      drop_hold_q <= '0;
+    end else if (drop_hold_q != 3'd0) begin
+      drop_hold_q <= drop_hold_q - 3'd1;
+    end else if (drop) begin
       ev_cir_dropped <= ~ev_cir_dropped;
+      drop_hold_q <= 3'd7;
+    end
   end
 
   read_while_busy: assert property (@(posedge clk) disable iff (!rst_n) rd_en |-> picker_busy);
+  // the toggle flips only with its hold run out, and the flip starts a hold of seven more cycles
+  drop_toggle_held: assert property (@(posedge clk) disable iff (!xrst_n)
+    $changed(ev_cir_dropped) |-> $past(drop_hold_q) == 3'd0 && drop_hold_q == 3'd7);
+  drop_reported: assert property (@(posedge clk) disable iff (!xrst_n) drop && drop_hold_q == 3'd0 |=> $changed(ev_cir_dropped));
 
 endmodule
diff --git a/rtl/stikine_clocks.sv b/rtl/stikine_clocks.sv
index 35f48b7..07c8116 100644
--- a/rtl/stikine_clocks.sv
+++ b/rtl/stikine_clocks.sv
@@ -91,12 +91,9 @@ module stikine_clocks (
         .rst_n_out(xrst_core_n)
     );
 
-    stikine_reset_sync u_sync_xreset_apb (
-        .clk      (apb_clk),
-        .rst_n_in (either_rst_n),
-        .test_mode(test_mode),
-        .rst_n_out(xrst_apb_n)
-    );
+    // The pclk side takes the crossing reset through a data synchronizer of its own (u_regs), so
+    // that no pclk register is cleared by it asynchronously
+    assign xrst_apb_n = either_rst_n;
 
     // Rate mux
     // No test bypass here, because the scan mux leaves the rate mux out in test mode
diff --git a/rtl/stikine_demod.sv b/rtl/stikine_demod.sv
index 1022245..5594868 100644
--- a/rtl/stikine_demod.sv
+++ b/rtl/stikine_demod.sv
@@ -44,6 +44,8 @@ module stikine_demod
   logic xrst_cap_n;
   logic xrst_core_n;
   logic xrst_apb_n;
+  logic xrst_core_live;
+  logic xrst_apb_live;
   logic rate_lo;
   logic rate_lo_active;
   logic rate_switching;
@@ -219,7 +221,8 @@ module stikine_demod
     .decoder_idle   (decoder_idle),
     .abort          (abort),
     .ev_overflow    (ev_overflow),
-    .ev_packet_done (ev_packet_done)
+    .ev_packet_done (ev_packet_done),
+    .xrst_live      (xrst_core_live)
   );
 
   stikine_rake #(
@@ -309,10 +312,11 @@ module stikine_demod
 
   stikine_payload u_payload (
     .core_clk       (core_clk),
-    .xrst_core_n    (xrst_core_n),
+    .core_rst_n     (core_rst_n),
+    .core_live      (xrst_core_live),
     .apb_clk        (apb_clk),
-    .xrst_apb_n     (xrst_apb_n),
     .apb_rst_n      (apb_rst_n),
+    .fifo_live      (xrst_apb_live),
     .byte_valid     (byte_valid),
     .byte_data      (byte_data),
     .byte_last      (byte_last),
@@ -330,6 +334,7 @@ module stikine_demod
     .clk               (apb_clk),
     .rst_n             (apb_rst_n),
     .xrst_n            (xrst_apb_n),
+    .xrst_live         (xrst_apb_live),
     .apb_psel          (apb_psel),
     .apb_penable       (apb_penable),
     .apb_pwrite        (apb_pwrite),
diff --git a/rtl/stikine_payload.sv b/rtl/stikine_payload.sv
index 7d682bb..11f3570 100644
--- a/rtl/stikine_payload.sv
+++ b/rtl/stikine_payload.sv
@@ -6,13 +6,16 @@
 // been taken. DRAINING tells software that the stream still holds bytes of a packet: a byte offered on the
 // port, a packet open on the stream (its last byte or closing byte not yet taken), or a byte in the FIFO that
 // the pclk end sees. It reads from the output stage's registers and the FIFO's read-side pointers alone, so
-// that it could be added to the released layout in metal.
+// that it could be added to the released layout in metal. Each end of the FIFO is reset by its own
+// domain's reset and cleared in step with its clock while that domain's copy of the crossing reset
+// (core_live, fifo_live) shows it, and the output stage loads nothing from the FIFO in that time.
 module stikine_payload (
   input  logic       core_clk,
-  input  logic       xrst_core_n,
+  input  logic       core_rst_n,
+  input  logic       core_live,
   input  logic       apb_clk,
-  input  logic       xrst_apb_n,
   input  logic       apb_rst_n,
+  input  logic       fifo_live,
   input  logic       byte_valid,
   input  logic [7:0] byte_data,
   input  logic       byte_last,
@@ -38,7 +41,9 @@ module stikine_payload (
   logic       rd_en;
   logic [8:0] rd_data;
   logic       rd_valid;
-  logic       fifo_live;
+  logic       rd_left;
+  logic       fifo_kept;
+  logic       close_sent;
   logic       hold;
   logic       taken;
   logic       open_after;
@@ -47,15 +52,18 @@ module stikine_payload (
 
   stikine_payload_fifo u_fifo (
     .wr_clk   (core_clk),
-    .wr_rst_n (xrst_core_n),
+    .wr_rst_n (core_rst_n),
+    .wr_clear (~core_live),
     .wr_en    (wr_en),
     .wr_data  (wr_data),
     .wr_ready (wr_ready),
     .rd_clk   (apb_clk),
-    .rd_rst_n (xrst_apb_n),
+    .rd_rst_n (apb_rst_n),
+    .rd_clear (~fifo_live),
     .rd_en    (rd_en),
     .rd_data  (rd_data),
-    .rd_valid (rd_valid)
+    .rd_valid (rd_valid),
+    .rd_left  (rd_left)
   );
 
   // write side
@@ -66,11 +74,11 @@ module stikine_payload (
   assign wr_data = close_write ? 9'h100 : {byte_last, byte_data};
   assign wr_open_after = byte_write ? ~byte_last : wr_open;
 
-  always_ff @(posedge core_clk or negedge xrst_core_n) begin
-    if (!xrst_core_n) begin
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
       wr_open <= 1'b0;
       close_pending <= 1'b0;
-    end else if (close_write) begin
+    end else if (!core_live | close_write) begin
       wr_open <= 1'b0;
       close_pending <= 1'b0;
     end else begin
@@ -81,19 +89,10 @@ module stikine_payload (
   end
 
   // output stage
-  stikine_sync_bit #(
-    .STAGES (2)
-  ) u_sync_xrst (
-    .clk   (apb_clk),
-    .rst_n (apb_rst_n),
-    .d     (xrst_apb_n),
-    .q     (fifo_live)
-  );
-
   assign taken = pl_valid & pl_ready;
   assign open_after = taken ? ~pl_last : stream_open;
   assign load_close = hold & fifo_live & open_after & (~pl_valid | taken);
-  assign rd_en = ~hold & (~pl_valid | taken);
+  assign rd_en = ~hold & fifo_live & (~pl_valid | taken);
   assign draining = pl_valid | stream_open | rd_valid;
 
   always_ff @(posedge apb_clk or negedge apb_rst_n) begin
@@ -103,9 +102,9 @@ module stikine_payload (
       pl_last <= 1'b0;
       stream_open <= 1'b0;
       hold <= 1'b1;
-      ev_reset_close <= 1'b0;
+      close_sent <= 1'b0;
     end else begin
-      ev_reset_close <= load_close;
+      close_sent <= load_close;
       stream_open <= open_after;
       if (load_close) begin
         pl_valid <= 1'b1;
@@ -125,4 +124,20 @@ module stikine_payload (
     end
   end
 
+  // RESET_ABORT from the stream: a closing byte sent after rf_rst_n, or bytes that the pclk end
+  // held when the crossing reset cleared it. fifo_kept is taken before the clear, while the
+  // pointers are still whole.
+  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
+    if (!apb_rst_n)
+      fifo_kept <= 1'b0;
+    else
+      fifo_kept <= rd_left;
+  end
+
+  assign ev_reset_close = close_sent | (~fifo_live & fifo_kept);
+
+  // the output stage takes nothing from the FIFO while its pclk end is cleared
+  a_load_live: assert property (@(posedge apb_clk) disable iff (!apb_rst_n) rd_en && rd_valid |-> fifo_live)
+    else $error("payload: byte loaded while the FIFO's pclk end is cleared");
+
 endmodule
diff --git a/rtl/stikine_payload_fifo.sv b/rtl/stikine_payload_fifo.sv
index d0a9fc8..cd712ad 100644
--- a/rtl/stikine_payload_fifo.sv
+++ b/rtl/stikine_payload_fifo.sv
@@ -1,15 +1,21 @@
 // Sixteen-entry asynchronous FIFO of payload bytes with Gray pointers, from core_clk to apb_clk.
+// Each side is reset asynchronously by its own domain's reset and cleared synchronously while
+// wr_clear or rd_clear is high, so that a reset of the other domain only reaches it in step with
+// its own clock. While a side is cleared it neither takes nor offers a byte.
 module stikine_payload_fifo (
   input  logic       wr_clk,
   input  logic       wr_rst_n,
+  input  logic       wr_clear,
   input  logic       wr_en,
   input  logic [8:0] wr_data,
   output logic       wr_ready,
   input  logic       rd_clk,
   input  logic       rd_rst_n,
+  input  logic       rd_clear,
   input  logic       rd_en,
   output logic [8:0] rd_data,
-  output logic       rd_valid
+  output logic       rd_valid,
+  output logic       rd_left
 );
 
   logic [8:0] entry [16];
@@ -24,25 +30,29 @@ module stikine_payload_fifo (
   logic [4:0] rd_bin;
   logic [4:0] rd_gray;
   logic [4:0] rd_bin_next;
+  logic [4:0] rd_gray_next;
   logic [4:0] wr_gray_sync;
 
   // write side
   assign wr_bin_next = wr_bin + 5'd1;
   assign full = wr_gray == {~rd_gray_sync[4:3], rd_gray_sync[2:0]};
-  assign wr_ready = wr_live & ~full;
+  assign wr_ready = wr_live & ~wr_clear & ~full;
 
   // no byte is taken in the first cycle after reset, while the pointers settle
   always_ff @(posedge wr_clk or negedge wr_rst_n) begin
     if (!wr_rst_n)
       wr_live <= 1'b0;
     else
-      wr_live <= 1'b1;
+      wr_live <= ~wr_clear;
   end
 
   always_ff @(posedge wr_clk or negedge wr_rst_n) begin
     if (!wr_rst_n) begin
       wr_bin <= 5'd0;
       wr_gray <= 5'd0;
+    end else if (wr_clear) begin
+      wr_bin <= 5'd0;
+      wr_gray <= 5'd0;
     end else if (wr_en & wr_ready) begin
       wr_bin <= wr_bin_next;
       wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
@@ -54,12 +64,15 @@ module stikine_payload_fifo (
       entry[wr_bin[3:0]] <= wr_data;
   end
 
+  // Three stages against the two of the clear's own synchronizer, so that an asynchronous reset
+  // of the read side shows here no earlier than wr_clear
   for (genvar b = 0; b < 5; b++) begin : g_sync_rd
-    stikine_sync_bit #(
-      .STAGES (2)
+    stikine_sync_bit_clear #(
+      .STAGES (3)
     ) u_sync_rd_gray (
       .clk   (wr_clk),
       .rst_n (wr_rst_n),
+      .clear (wr_clear),
       .d     (rd_gray[b]),
       .q     (rd_gray_sync[b])
     );
@@ -67,28 +80,43 @@ module stikine_payload_fifo (
 
   // read side
   assign rd_bin_next = rd_bin + 5'd1;
-  assign rd_valid = rd_gray != wr_gray_sync;
+  assign rd_gray_next = rd_bin_next ^ (rd_bin_next >> 1);
+  assign rd_valid = ~rd_clear & (rd_gray != wr_gray_sync);
   assign rd_data = entry[rd_bin[3:0]];
 
+  // a byte stays in the FIFO after this edge
+  assign rd_left = rd_valid & (~rd_en | (rd_gray_next != wr_gray_sync));
+
   always_ff @(posedge rd_clk or negedge rd_rst_n) begin
     if (!rd_rst_n) begin
       rd_bin <= 5'd0;
       rd_gray <= 5'd0;
+    end else if (rd_clear) begin
+      rd_bin <= 5'd0;
+      rd_gray <= 5'd0;
     end else if (rd_en & rd_valid) begin
       rd_bin <= rd_bin_next;
-      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
+      rd_gray <= rd_gray_next;
     end
   end
 
+  // three stages, as on the write side
   for (genvar b = 0; b < 5; b++) begin : g_sync_wr
-    stikine_sync_bit #(
-      .STAGES (2)
+    stikine_sync_bit_clear #(
+      .STAGES (3)
     ) u_sync_wr_gray (
       .clk   (rd_clk),
       .rst_n (rd_rst_n),
+      .clear (rd_clear),
       .d     (wr_gray[b]),
       .q     (wr_gray_sync[b])
     );
   end
 
+  // neither side moves while it is cleared
+  a_wr_cleared: assert property (@(posedge wr_clk) disable iff (!wr_rst_n) wr_clear |=> wr_bin == 5'd0 && !wr_live)
+    else $error("payload fifo: write side not cleared");
+  a_rd_cleared: assert property (@(posedge rd_clk) disable iff (!rd_rst_n) rd_clear |=> rd_bin == 5'd0 && !rd_valid)
+    else $error("payload fifo: read side not cleared");
+
 endmodule
diff --git a/rtl/stikine_picker.sv b/rtl/stikine_picker.sv
index 3fa9654..bd775f2 100644
--- a/rtl/stikine_picker.sv
+++ b/rtl/stikine_picker.sv
@@ -110,7 +110,6 @@ module stikine_picker
       setup_q       <= 1'b0;
       peak_read_q   <= 1'b0;
       span_issued_q <= '0;
-      span_start    <= '0;
     end else if (start) begin
       phase_q       <= SCAN;
       busy          <= 1'b1;
@@ -134,7 +133,6 @@ module stikine_picker
         SETUP: begin
           // read the peak tap back for the weight shift, then the span
           if (setup_q) begin
-            span_start  <= span_next;
             rd_en       <= 1'b1;
             rd_addr     <= peak[9:1];
             peak_read_q <= 1'b1;
@@ -166,6 +164,13 @@ module stikine_picker
     end
   end
 
+  // The pclk side loads the peak and span into CIR_PEAK once it sees done, and a reset cannot stop
+  // that load, so rf_rst_n does not clear them. They hold from the picker's end until the next start.
+  always_ff @(posedge clk) begin
+    if (!start && phase_q == SETUP && setup_q)
+      span_start <= span_next;
+  end
+
   // read tags, aligned with the wrapper's read data
   logic       tag1_valid_q;
   logic       tag1_span_q;
@@ -316,18 +321,25 @@ module stikine_picker
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       best_mag_q <= '0;
-      peak       <= '0;
     end else if (start) begin
       best_mag_q <= '0;
-      peak       <= '0;
     end else if (b_scan_q) begin
-      if (even_wins && even_beats) begin
+      if (even_wins && even_beats)
         best_mag_q <= b_mag_a_q;
-        peak       <= {b_addr_q, 1'b0};
-      end else if (!even_wins && odd_beats) begin
+      else if (!even_wins && odd_beats)
         best_mag_q <= b_mag_b_q;
-        peak       <= {b_addr_q, 1'b1};
-      end
+    end
+  end
+
+  // no reset, as for span_start
+  always_ff @(posedge clk) begin
+    if (start)
+      peak <= '0;
+    else if (b_scan_q) begin
+      if (even_wins && even_beats)
+        peak <= {b_addr_q, 1'b0};
+      else if (!even_wins && odd_beats)
+        peak <= {b_addr_q, 1'b1};
     end
   end
 
diff --git a/rtl/stikine_regs.sv b/rtl/stikine_regs.sv
index 7d488de..c645048 100644
--- a/rtl/stikine_regs.sv
+++ b/rtl/stikine_regs.sv
@@ -1,13 +1,16 @@
 // APB3 register file. The configuration registers are copied into cfg_shadow and sent to the capture
 // domain with a request toggle; we send again after every write and after every reset of the
-// crossing, one transfer at a time. Status levels and event toggles arrive through synchronizers
-// that are reset with the crossing, while the registers themselves are reset by presetn alone.
+// crossing, one transfer at a time. Status levels and event toggles arrive through three-stage
+// synchronizers. Every register here is reset asynchronously by presetn alone, and the crossing
+// reset reaches this side only through xrst_live, its two-stage copy on pclk: the event and
+// handshake registers are cleared in step with it, and nothing that it masks is used meanwhile.
 module stikine_regs
   import stikine_pkg::*;
 (
   input  logic        clk,
   input  logic        rst_n,
   input  logic        xrst_n,
+  output logic        xrst_live,
   input  logic        apb_psel,
   input  logic        apb_penable,
   input  logic        apb_pwrite,
@@ -50,8 +53,8 @@ module stikine_regs
   localparam logic [3:0] IDX_PACKETS = 4'd10;
   localparam logic [3:0] IDX_CIR_PEAK = 4'd11;
 
-  // The low byte counts metal revisions of the 1.1 base layers: 0x01 is the first, which adds STATUS.DRAINING.
-  localparam logic [31:0] ID_VALUE = 32'h5354_0103;
+  // Release 2.0: register map version 2 on new base layers, no metal revision yet
+  localparam logic [31:0] ID_VALUE = 32'h5354_0200;
 
   // register fields
   logic        ctrl_enable;
@@ -86,8 +89,12 @@ module stikine_regs
   logic status_switching;
   logic picker_done_sync;
   logic picker_done_last;
+  logic picker_done_rise;
   logic status_busy;
   logic [5:0] status;
+  logic [3:0] ready_delay;
+  logic status_ready;
+  logic status_open;
 
   // events
   localparam int EVENTS = 6;
@@ -99,9 +106,9 @@ module stikine_regs
   logic [4:0]        error_set;
 
   // reset of the other domain
-  logic       xrst_live;
+  logic       xrst_clear;
   logic       xrst_live_last;
-  logic [2:0] busy_delay;
+  logic [1:0] busy_delay;
   logic       busy_copy;
   logic       reset_abort;
 
@@ -116,12 +123,15 @@ module stikine_regs
   assign mapped = (apb_paddr[11:6] == 6'd0) & (apb_paddr[1:0] == 2'd0) & (index <= IDX_CIR_PEAK);
   assign access = apb_psel & apb_penable & rst_n;
 
+  // STATUS, CIR_PEAK and a RATE write wait for the synchronized state, from registers only
+  assign status_open = xrst_live & status_ready;
+
   always_comb begin
     refused = ~mapped;
     if ((index == IDX_STATUS) | (index == IDX_CIR_PEAK))
-      refused = refused | ~xrst_n;
+      refused = refused | ~status_open;
     if (apb_pwrite & (index == IDX_RATE))
-      refused = refused | ~xrst_n | status_busy | status_switching;
+      refused = refused | ~status_open | status_busy | status_switching;
   end
 
   assign apb_pslverr = access & refused;
@@ -181,13 +191,39 @@ module stikine_regs
     end
   end
 
-  // status synchronizers
-  stikine_sync_bit #(.STAGES (2)) u_sync_cap_busy (.clk (clk), .rst_n (xrst_n), .d (cap_busy), .q (cap_busy_sync));
-  stikine_sync_bit #(.STAGES (2)) u_sync_core_busy (.clk (clk), .rst_n (xrst_n), .d (core_busy), .q (core_busy_sync));
-  stikine_sync_bit #(.STAGES (2)) u_sync_cfg_valid (.clk (clk), .rst_n (xrst_n), .d (cfg_valid), .q (cfg_valid_sync));
-  stikine_sync_bit #(.STAGES (2)) u_sync_rate_active (.clk (clk), .rst_n (xrst_n), .d (rate_lo_active), .q (rate_active_sync));
-  stikine_sync_bit #(.STAGES (2)) u_sync_switching (.clk (clk), .rst_n (xrst_n), .d (rate_switching), .q (switching_sync));
-  stikine_sync_bit #(.STAGES (2)) u_sync_picker_done (.clk (clk), .rst_n (xrst_n), .d (picker_done), .q (picker_done_sync));
+  // Copy of the crossing reset on pclk. It falls no later than any change that the reset's
+  // asynchronous clear makes at the RF side reaches the outputs of the three-stage synchronizers
+  // below, so everything that they feed is masked or cleared by xrst_live in time.
+  stikine_sync_bit #(
+    .STAGES (2)
+  ) u_sync_xrst (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .d     (xrst_n),
+    .q     (xrst_live)
+  );
+
+  assign xrst_clear = ~xrst_live;
+
+  // Status synchronizers. They are not cleared with the crossing, since a level only moves to its
+  // reset value and back, so after rf_rst_n alone they show the capture domain's state at once.
+  stikine_sync_bit #(.STAGES (3)) u_sync_cap_busy (.clk (clk), .rst_n (rst_n), .d (cap_busy), .q (cap_busy_sync));
+  stikine_sync_bit #(.STAGES (3)) u_sync_core_busy (.clk (clk), .rst_n (rst_n), .d (core_busy), .q (core_busy_sync));
+  stikine_sync_bit #(.STAGES (3)) u_sync_cfg_valid (.clk (clk), .rst_n (rst_n), .d (cfg_valid), .q (cfg_valid_sync));
+  stikine_sync_bit #(.STAGES (3)) u_sync_rate_active (.clk (clk), .rst_n (rst_n), .d (rate_lo_active), .q (rate_active_sync));
+  stikine_sync_bit #(.STAGES (3)) u_sync_switching (.clk (clk), .rst_n (rst_n), .d (rate_switching), .q (switching_sync));
+  stikine_sync_bit #(.STAGES (3)) u_sync_picker_done (.clk (clk), .rst_n (rst_n), .d (picker_done), .q (picker_done_sync));
+
+  // After presetn the synchronizers hold the capture domain's state from the third edge, and
+  // CIR_PEAK has been loaded by the fourth
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      ready_delay <= '0;
+    else
+      ready_delay <= {ready_delay[2:0], 1'b1};
+  end
+
+  assign status_ready = ready_delay[3];
 
   assign status_busy = cap_busy_sync | core_busy_sync;
   // A RATE write shows as a switch at once, before its configuration transfer has reached the
@@ -200,51 +236,54 @@ module stikine_regs
   // event toggles
   assign toggle_in = {ev_packet_done, ev_overflow, ev_cir_dropped, ev_reset_abort, ev_start_rejected, ev_delay_short};
 
+  // Event toggles restart from zero on both sides after every reset of the crossing, so the
+  // synchronizers and toggle_last are held clear while xrst_live is low and no event is taken then
   for (genvar e = 0; e < EVENTS; e++) begin : g_event
-    stikine_sync_bit #(
-      .STAGES (2)
+    stikine_sync_bit_clear #(
+      .STAGES (3)
     ) u_sync_event (
       .clk   (clk),
-      .rst_n (xrst_n),
+      .rst_n (rst_n),
+      .clear (xrst_clear),
       .d     (toggle_in[e]),
       .q     (toggle_sync[e])
     );
   end
 
-  always_ff @(posedge clk or negedge xrst_n) begin
-    if (!xrst_n) begin
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
       toggle_last <= '0;
-      picker_done_last <= 1'b0;
-    end else begin
+    else if (xrst_clear)
+      toggle_last <= '0;
+    else
       toggle_last <= toggle_sync;
-      picker_done_last <= picker_done_sync;
-    end
   end
 
-  assign event_seen = toggle_sync ^ toggle_last;
+  assign event_seen = (toggle_sync ^ toggle_last) & {EVENTS{xrst_live}};
   assign packet_done = event_seen[5];
 
-  // A reset of the crossing empties the busy synchronizers at once but reaches xrst_live two or
-  // three cycles later, so the copy of BUSY that decides RESET_ABORT is taken three cycles late.
-  stikine_sync_bit #(
-    .STAGES (2)
-  ) u_sync_xrst (
-    .clk   (clk),
-    .rst_n (rst_n),
-    .d     (xrst_n),
-    .q     (xrst_live)
-  );
+  // PICKER_DONE rising loads CIR_PEAK; an edge seen while xrst_live is low waits for its rise
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      picker_done_last <= 1'b0;
+    else if (xrst_live)
+      picker_done_last <= picker_done_sync;
+  end
+
+  assign picker_done_rise = picker_done_sync & ~picker_done_last & xrst_live;
 
+  // The copy of BUSY that decides RESET_ABORT is taken two cycles late, which keeps the windows
+  // around a packet's start and end as they were with two-stage synchronizers and three cycles.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       xrst_live_last <= 1'b0;
-      busy_delay <= 3'b000;
+      busy_delay <= 2'b00;
       busy_copy <= 1'b0;
     end else begin
       xrst_live_last <= xrst_live;
-      busy_delay <= {busy_delay[1:0], status_busy};
+      busy_delay <= {busy_delay[0], status_busy};
       if (xrst_live)
-        busy_copy <= busy_delay[2];
+        busy_copy <= busy_delay[1];
     end
   end
 
@@ -273,7 +312,7 @@ module stikine_regs
     end else begin
       if (packet_done)
         packets <= packets + 16'd1;
-      if (picker_done_sync & ~picker_done_last) begin
+      if (picker_done_rise) begin
         cir_peak <= peak;
         cir_span <= span_start;
       end
@@ -281,20 +320,24 @@ module stikine_regs
   end
 
   // configuration handshake
-  stikine_sync_bit #(
-    .STAGES (2)
+  stikine_sync_bit_clear #(
+    .STAGES (3)
   ) u_sync_cfg_ack (
     .clk   (clk),
-    .rst_n (xrst_n),
+    .rst_n (rst_n),
+    .clear (xrst_clear),
     .d     (cfg_ack),
     .q     (cfg_ack_sync)
   );
 
-  assign cfg_send = cfg_pending & (cfg_req == cfg_ack_sync);
+  assign cfg_send = cfg_pending & (cfg_req == cfg_ack_sync) & xrst_live;
 
   // pending starts set, so that the configuration is sent again after every reset
-  always_ff @(posedge clk or negedge xrst_n) begin
-    if (!xrst_n) begin
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      cfg_pending <= 1'b1;
+      cfg_req <= 1'b0;
+    end else if (xrst_clear) begin
       cfg_pending <= 1'b1;
       cfg_req <= 1'b0;
     end else begin
@@ -322,10 +365,26 @@ module stikine_regs
   end
 
   // the request toggles once per send and never otherwise, so the capture side loads each configuration once;
-  // the sampled xrst_n leaves out the edge that releases the reset, at which the register is still held
-  a_cfg_send: assert property (@(posedge clk) disable iff (!xrst_n) xrst_n && cfg_send |=> cfg_req != $past(cfg_req))
+  // while xrst_live is low the request is held clear instead
+  a_cfg_send: assert property (@(posedge clk) disable iff (!rst_n) cfg_send |=> cfg_req != $past(cfg_req))
     else $error("regs: configuration sent without a request toggle");
-  a_cfg_hold: assert property (@(posedge clk) disable iff (!xrst_n) xrst_n && !cfg_send |=> cfg_req == $past(cfg_req))
+  a_cfg_hold: assert property (@(posedge clk) disable iff (!rst_n) xrst_live && !cfg_send |=> cfg_req == $past(cfg_req))
     else $error("regs: configuration request toggled with nothing to send");
+  a_cfg_cleared: assert property (@(posedge clk) disable iff (!rst_n) !xrst_live |=> !cfg_req && cfg_pending)
+    else $error("regs: configuration handshake not cleared with the crossing");
+
+  // events and CIR_PEAK wait for the crossing, and the event registers restart together
+  a_event_masked: assert property (@(posedge clk) disable iff (!rst_n) !xrst_live |-> event_seen == '0 && !picker_done_rise)
+    else $error("regs: event taken while the crossing is in reset");
+  a_event_cleared: assert property (@(posedge clk) disable iff (!rst_n) !xrst_live |=> toggle_last == '0)
+    else $error("regs: event registers not cleared with the crossing");
+
+  // PSLVERR and the RATE write enable agree, and STATUS waits for the synchronized state
+  a_rate_refused: assert property (@(posedge clk) disable iff (!rst_n)
+    access && apb_pwrite && index == IDX_RATE && mapped |-> apb_pslverr == !write)
+    else $error("regs: RATE write taken with PSLVERR or refused without it");
+  a_status_open: assert property (@(posedge clk) disable iff (!rst_n)
+    access && (index == IDX_STATUS || index == IDX_CIR_PEAK) && !apb_pslverr |-> xrst_live && ready_delay == 4'hf)
+    else $error("regs: STATUS or CIR_PEAK read before the synchronized state");
 
 endmodule
diff --git a/rtl/stikine_sequencer.sv b/rtl/stikine_sequencer.sv
index f126c59..2f4c3de 100644
--- a/rtl/stikine_sequencer.sv
+++ b/rtl/stikine_sequencer.sv
@@ -23,7 +23,8 @@ module stikine_sequencer
   input  logic                       decoder_idle,
   output logic                       abort,
   output logic                       ev_overflow,
-  output logic                       ev_packet_done
+  output logic                       ev_packet_done,
+  output logic                       xrst_live
 );
 
   localparam int INDEX_BITS = 17;
@@ -48,7 +49,6 @@ module stikine_sequencer
 
   logic start;
   logic load;
-  logic xrst_live;
   logic xrst_armed;
   logic packet_end;
   logic stop;
@@ -85,7 +85,7 @@ module stikine_sequencer
 
   assign start = chip_first & chip_valid & ~core_busy;
 
-  // reset of the other domain
+  // reset of the other domain, also the clear of the payload FIFO's write side
   stikine_sync_bit #(
     .STAGES (2)
   ) u_sync_xrst (
diff --git a/rtl/stikine_softbuf.sv b/rtl/stikine_softbuf.sv
index 62a989f..20fc7cc 100644
--- a/rtl/stikine_softbuf.sv
+++ b/rtl/stikine_softbuf.sv
@@ -1,8 +1,10 @@
-// Ping-pong buffer of soft values between the equalizer and the decoder.
-// Values fill one bank in order, and the bank closes when it is full or at the
-// packet's last value. The decoder reads closed banks in order through a small
-// output queue that keeps enough reads in flight for one value a cycle, and a
-// bank is released after its last read.
+// Ring of 2,048 soft values between the equalizer and the decoder, interleaved across two
+// single-port macros so that value p sits in macro p[0] at address p[10:1]. Reads go first,
+// and a value waits in a write queue of four registers while its macro is being read, or is
+// written ahead of the read once the queue is full. The decoder reads a value from the cycle
+// after it reached its macro, through an output queue that keeps one value a cycle flowing,
+// and a value that arrives with the ring full is the overflow, after which values are dropped
+// until the abort.
 module stikine_softbuf (
   input  logic       clk,
   input  logic       rst_n,
@@ -20,20 +22,36 @@ module stikine_softbuf (
   output logic       idle
 );
 
-  logic       fill_bank;
-  logic [9:0] fill_addr;
-  logic [1:0] closed;
-  logic [9:0] end_addr [2];
-  logic [1:0] end_last;
-  logic       dropping;
-  logic       flushing;
+  localparam int PENDING_DEPTH = 4;
+
+  logic [11:0] fill_ptr;
+  logic [11:0] store_ptr;
+  logic [11:0] read_ptr;
+  logic [11:0] taken_ptr;
+  logic [11:0] held;
+  logic [11:0] stored;
+  logic        full;
+  logic        empty;
+  logic        dropping;
+  logic        flushing;
+  logic        last_written;
+  logic [10:0] last_addr;
 
-  logic       read_bank;
-  logic [9:0] read_addr;
   logic [1:0] pipe_valid;
   logic [1:0] pipe_bank;
   logic [1:0] pipe_last;
 
+  logic [7:0] pending_data [PENDING_DEPTH];
+  logic [1:0] pending_head;
+  logic [1:0] pending_tail;
+  logic [2:0] pending_count;
+  logic       pending_full;
+  logic       store;
+  logic       store_direct;
+  logic [7:0] store_data;
+  logic       store_bank;
+  logic       read_bank;
+
   logic [7:0] queue_data [4];
   logic [3:0] queue_last;
   logic [1:0] queue_head;
@@ -42,44 +60,44 @@ module stikine_softbuf (
   logic [2:0] in_flight;
 
   logic       write;
-  logic       write_end;
   logic       full_hit;
   logic       read;
-  logic       read_end;
+  logic       read_last;
   logic       pop;
   logic [7:0] rdata [2];
-  logic [1:0] cs;
-  logic [1:0] we;
-  logic [9:0] addr [2];
+  logic [1:0] bank_write;
+  logic [1:0] bank_read;
+  logic [1:0] bank_cs;
+  logic [9:0] bank_addr [2];
+
+  // Bit 11 of a pointer counts laps, so equal low bits mean the same place on the same lap and a
+  // whole ring apart otherwise. A slot stays taken from the value's arrival until it leaves the
+  // output queue, so that the write queue, the macros, the reads in flight and the output queue
+  // together hold at most 2,048 values.
+  assign held = fill_ptr - read_ptr;
+  assign stored = store_ptr - read_ptr;
+  assign empty = (store_ptr == read_ptr);
+  assign full = (fill_ptr == {~taken_ptr[11], taken_ptr[10:0]});
 
   // write side
-  assign write = soft_valid && !abort && !dropping && !flushing && !closed[fill_bank];
-  assign full_hit = soft_valid && !abort && !dropping && !flushing && closed[fill_bank];
-  assign write_end = soft_last || (fill_addr == 10'd1023);
+  assign write = soft_valid && !abort && !dropping && !flushing && !full;
+  assign full_hit = soft_valid && !abort && !dropping && !flushing && full;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      fill_bank <= 1'b0;
-      fill_addr <= '0;
+      fill_ptr <= '0;
       dropping <= 1'b0;
       overflow <= 1'b0;
     end else if (abort) begin
-      fill_bank <= 1'b0;
-      fill_addr <= '0;
+      fill_ptr <= '0;
       dropping <= 1'b0;
       overflow <= 1'b0;
     end else begin
       overflow <= full_hit;
       if (full_hit)
         dropping <= 1'b1;
-      if (write) begin
-        if (write_end) begin
-          fill_bank <= !fill_bank;
-          fill_addr <= '0;
-        end else begin
-          fill_addr <= fill_addr + 10'd1;
-        end
-      end
+      if (write)
+        fill_ptr <= fill_ptr + 12'd1;
     end
   end
 
@@ -94,86 +112,124 @@ module stikine_softbuf (
       flushing <= 1'b0;
   end
 
-  // bank state
+  // Only one packet's values are ever in the ring, because a packet starts after the decoder took
+  // the last value of the one before, so one address marks the last value.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      closed <= '0;
-      end_last <= '0;
-      end_addr[0] <= '0;
-      end_addr[1] <= '0;
+      last_written <= 1'b0;
+      last_addr <= '0;
     end else if (abort) begin
-      closed <= '0;
+      last_written <= 1'b0;
+    end else if (write && soft_last) begin
+      last_written <= 1'b1;
+      last_addr <= fill_ptr[10:0];
+    end else if (read && read_last) begin
+      last_written <= 1'b0;
+    end
+  end
+
+  // A value goes straight to its macro when the queue is empty and the macro is free, and waits
+  // in the queue otherwise. With the queue full its head is written ahead of the read, so that
+  // the value arriving in the same cycle always finds room.
+  assign pending_full = (pending_count == 3'(PENDING_DEPTH));
+  assign store_direct = (pending_count == 3'd0);
+  assign store_data = store_direct ? soft_value : pending_data[pending_head];
+  assign store_bank = store_ptr[0];
+  assign store = !abort && (write || !store_direct)
+              && (pending_full || !read || (read_bank != store_bank));
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      store_ptr <= '0;
+      pending_head <= '0;
+      pending_tail <= '0;
+      pending_count <= '0;
+    end else if (abort) begin
+      store_ptr <= '0;
+      pending_head <= '0;
+      pending_tail <= '0;
+      pending_count <= '0;
     end else begin
-      for (int b = 0; b < 2; b++) begin
-        if (write && write_end && (fill_bank == 1'(b))) begin
-          closed[b] <= 1'b1;
-          end_addr[b] <= fill_addr;
-          end_last[b] <= soft_last;
-        end else if (read && read_end && (read_bank == 1'(b))) begin
-          closed[b] <= 1'b0;
-        end
-      end
+      if (store)
+        store_ptr <= store_ptr + 12'd1;
+      if (store && !store_direct)
+        pending_head <= pending_head + 2'd1;
+      if (write && !(store && store_direct))
+        pending_tail <= pending_tail + 2'd1;
+      if (write && !store)
+        pending_count <= pending_count + 3'd1;
+      else if (store && !write)
+        pending_count <= pending_count - 3'd1;
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (write && !(store && store_direct))
+      pending_data[pending_tail] <= soft_value;
+  end
+
   // read side, up to four values queued or in flight
   assign in_flight = {2'd0, pipe_valid[0]} + {2'd0, pipe_valid[1]};
-  assign read = closed[read_bank] && !abort && ((queue_count + in_flight) < 3'd4);
-  assign read_end = (read_addr == end_addr[read_bank]);
+  assign read_bank = read_ptr[0];
+  assign read = !empty && !abort && ((queue_count + in_flight) < 3'd4)
+             && !(pending_full && (read_bank == store_bank));
+  assign read_last = last_written && (read_ptr[10:0] == last_addr);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      read_bank <= 1'b0;
-      read_addr <= '0;
+      read_ptr <= '0;
       pipe_valid <= '0;
       pipe_bank <= '0;
       pipe_last <= '0;
     end else if (abort) begin
-      read_bank <= 1'b0;
-      read_addr <= '0;
+      read_ptr <= '0;
       pipe_valid <= '0;
       pipe_bank <= '0;
       pipe_last <= '0;
     end else begin
       pipe_valid <= {pipe_valid[0], read};
       pipe_bank <= {pipe_bank[0], read_bank};
-      pipe_last <= {pipe_last[0], read_end && end_last[read_bank]};
-      if (read) begin
-        if (read_end) begin
-          read_bank <= !read_bank;
-          read_addr <= '0;
-        end else begin
-          read_addr <= read_addr + 10'd1;
-        end
-      end
+      pipe_last <= {pipe_last[0], read_last};
+      if (read)
+        read_ptr <= read_ptr + 12'd1;
     end
   end
 
-  // bank ports
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      taken_ptr <= '0;
+    else if (abort)
+      taken_ptr <= '0;
+    else if (pop)
+      taken_ptr <= taken_ptr + 12'd1;
+  end
+
+  // macro ports, bit 0 picks the macro
   for (genvar b = 0; b < 2; b++) begin : g_port
-    assign we[b] = write && (fill_bank == 1'(b));
-    assign cs[b] = we[b] || (read && (read_bank == 1'(b)));
-    assign addr[b] = we[b] ? fill_addr : read_addr;
+    assign bank_write[b] = store && (store_bank == 1'(b));
+    assign bank_read[b] = read && (read_bank == 1'(b));
+    assign bank_cs[b] = bank_write[b] || bank_read[b];
+    assign bank_addr[b] = bank_write[b] ? store_ptr[10:1] : read_ptr[10:1];
   end
 
   stikine_mem_soft u_bank0 (
-    .clk   (clk),
+    .clk     (clk),
     .scan_en (scan_en),
-    .cs    (cs[0]),
-    .we    (we[0]),
-    .addr  (addr[0]),
-    .wdata (soft_value),
-    .rdata (rdata[0])
+    .cs      (bank_cs[0]),
+    .we      (bank_write[0]),
+    .addr    (bank_addr[0]),
+    .wdata   (store_data),
+    .rdata   (rdata[0])
   );
 
   stikine_mem_soft u_bank1 (
-    .clk   (clk),
+    .clk     (clk),
     .scan_en (scan_en),
-    .cs    (cs[1]),
-    .we    (we[1]),
-    .addr  (addr[1]),
-    .wdata (soft_value),
-    .rdata (rdata[1])
+    .cs      (bank_cs[1]),
+    .we      (bank_write[1]),
+    .addr    (bank_addr[1]),
+    .wdata   (store_data),
+    .rdata   (rdata[1])
   );
 
   // output queue
@@ -212,11 +268,45 @@ module stikine_softbuf (
   assign sv_data = queue_data[queue_head];
   assign sv_last = queue_last[queue_head];
 
-  assign idle = (closed == 2'b00) && (fill_addr == 10'd0) && !dropping
-             && (queue_count == 3'd0) && (pipe_valid == 2'b00);
+  assign idle = (fill_ptr == read_ptr) && !dropping && (queue_count == 3'd0) && (pipe_valid == 2'b00);
 
   // the read queue never overruns
   a_queue_room: assert property (@(posedge clk) disable iff (!rst_n)
     pipe_valid[1] |-> (queue_count < 3'd4) || pop);
 
+  // A read takes a value that reached its macro in an earlier cycle and was not read since, and a
+  // write never lands on an unread one
+  a_read_written: assert property (@(posedge clk) disable iff (!rst_n)
+    read |-> (stored != 12'd0) && (stored <= held) && (held <= 12'd2048))
+    else $error("softbuf: read of a value not yet in its macro at %0d", read_ptr[10:0]);
+
+  a_write_free: assert property (@(posedge clk) disable iff (!rst_n)
+    write |-> (12'(fill_ptr - taken_ptr) < 12'd2048) && (held < 12'd2048))
+    else $error("softbuf: write over an unread value at %0d", fill_ptr[10:0]);
+
+  // the last value is read before the next packet's last value arrives
+  a_one_last: assert property (@(posedge clk) disable iff (!rst_n)
+    (write && soft_last) |-> !last_written)
+    else $error("softbuf: packet end written with an earlier one unread");
+
+  // the write queue never overruns, and the values in it are exactly those not yet stored
+  a_pending_room: assert property (@(posedge clk) disable iff (!rst_n)
+    (pending_count <= 3'(PENDING_DEPTH)) && (!(write && pending_full) || store))
+    else $error("softbuf: write queue overrun");
+
+  a_pending_count: assert property (@(posedge clk) disable iff (!rst_n)
+    12'(fill_ptr - store_ptr) == 12'(pending_count))
+    else $error("softbuf: write queue holds %0d values, %0d not yet stored", pending_count,
+                12'(fill_ptr - store_ptr));
+
+  // A queued value has a stored one ahead of it, so the decoder never waits for the write queue
+  a_pending_behind: assert property (@(posedge clk) disable iff (!rst_n)
+    (pending_count != 3'd0) |-> (stored != 12'd0))
+    else $error("softbuf: every stored value read with %0d still queued", pending_count);
+
+  // each macro takes one access a cycle
+  a_one_access: assert property (@(posedge clk) disable iff (!rst_n)
+    !(bank_read[0] && bank_write[0]) && !(bank_read[1] && bank_write[1]))
+    else $error("softbuf: read and write of one macro in the same cycle");
+
 endmodule

diff --git a/rtl/stikine_regs.sv b/rtl/stikine_regs.sv
index c645048..f0c8d21 100644
--- a/rtl/stikine_regs.sv
+++ b/rtl/stikine_regs.sv
@@ -54,7 +54,7 @@ module stikine_regs
   localparam logic [3:0] IDX_CIR_PEAK = 4'd11;
 
   // Release 2.0: register map version 2 on new base layers, no metal revision yet
-  localparam logic [31:0] ID_VALUE = 32'h5354_0200;
+  localparam logic [31:0] ID_VALUE = 32'h5354_0300;
 
   // register fields
   logic        ctrl_enable;
diff --git a/rtl/stikine_reorder.sv b/rtl/stikine_reorder.sv
index 73d3ac4..188193b 100644
--- a/rtl/stikine_reorder.sv
+++ b/rtl/stikine_reorder.sv
@@ -1,6 +1,9 @@
-// Reorder buffer for one traceback block. Bits arrive newest first and shift
-// in at bit 0, so the oldest bit of the block ends at bit 0. Bytes then leave
-// from the bottom, oldest first, with a shift of eight per byte taken.
+// Reorder buffer of two traceback blocks. The traceback fills one bank while
+// bytes of the block before it leave from the other, so that the next block
+// can be traced while the consumer still holds bytes back. In a bank, bits
+// arrive newest first and shift in at bit 0, so the oldest bit of the block
+// ends at bit 0. Bytes then leave from the bottom, oldest first, with a shift
+// of eight per byte taken. Blocks leave in the order they were traced.
 module stikine_reorder (
   input  logic       clk,
   input  logic       rst_n,
@@ -10,7 +13,7 @@ module stikine_reorder (
   input  logic       block_done,
   input  logic [5:0] block_bytes,
   input  logic       block_last,
-  output logic       empty,
+  output logic       free,
   output logic       byte_valid,
   output logic [7:0] byte_data,
   output logic       byte_last,
@@ -18,47 +21,101 @@ module stikine_reorder (
   output logic       packet_done
 );
 
-  logic [255:0] bits;
-  logic         full;
-  logic [5:0]   bytes_left;
-  logic         last_block;
+  logic [255:0] bits0;
+  logic [255:0] bits1;
+  logic [1:0]   full;
+  logic [5:0]   bytes_left0;
+  logic [5:0]   bytes_left1;
+  logic [1:0]   last_block;
+  logic         wr_bank;
+  logic         rd_bank;
+  logic [5:0]   rd_left;
   logic         byte_taken;
+  logic         rd_final;
 
-  assign byte_taken = full && byte_ready;
+  assign byte_valid = full[rd_bank];
+  assign byte_taken = byte_valid && byte_ready;
+  assign rd_left = rd_bank ? bytes_left1 : bytes_left0;
+  assign rd_final = (rd_left == 6'd1);
 
-  // bit store
+  // bit stores: the traceback writes bank wr_bank, bytes leave from rd_bank
   always_ff @(posedge clk) begin
-    if (bit_valid)
-      bits <= {bits[254:0], bit_value};
-    else if (byte_taken)
-      bits <= {8'd0, bits[255:8]};
+    if (bit_valid && !wr_bank)
+      bits0 <= {bits0[254:0], bit_value};
+    else if (byte_taken && !rd_bank)
+      bits0 <= {8'd0, bits0[255:8]};
   end
 
-  // byte count
+  always_ff @(posedge clk) begin
+    if (bit_valid && wr_bank)
+      bits1 <= {bits1[254:0], bit_value};
+    else if (byte_taken && rd_bank)
+      bits1 <= {8'd0, bits1[255:8]};
+  end
+
+  // bank being filled
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      wr_bank <= 1'b0;
+    else if (clear)
+      wr_bank <= 1'b0;
+    else if (block_done)
+      wr_bank <= !wr_bank;
+  end
+
+  // bank being emptied
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      rd_bank <= 1'b0;
+    else if (clear)
+      rd_bank <= 1'b0;
+    else if (byte_taken && rd_final)
+      rd_bank <= !rd_bank;
+  end
+
+  // byte counts of each bank
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      full <= 1'b0;
-      bytes_left <= '0;
-      last_block <= 1'b0;
+      full <= '0;
+      bytes_left0 <= '0;
+      bytes_left1 <= '0;
+      last_block <= '0;
     end else if (clear) begin
-      full <= 1'b0;
-      bytes_left <= '0;
-      last_block <= 1'b0;
-    end else if (block_done) begin
-      full <= 1'b1;
-      bytes_left <= block_bytes;
-      last_block <= block_last;
-    end else if (byte_taken) begin
-      bytes_left <= bytes_left - 6'd1;
-      if (bytes_left == 6'd1)
-        full <= 1'b0;
+      full <= '0;
+      bytes_left0 <= '0;
+      bytes_left1 <= '0;
+      last_block <= '0;
+    end else begin
+      if (block_done && !wr_bank) begin
+        full[0] <= 1'b1;
+        bytes_left0 <= block_bytes;
+        last_block[0] <= block_last;
+      end else if (byte_taken && !rd_bank) begin
+        bytes_left0 <= bytes_left0 - 6'd1;
+        if (rd_final)
+          full[0] <= 1'b0;
+      end
+      if (block_done && wr_bank) begin
+        full[1] <= 1'b1;
+        bytes_left1 <= block_bytes;
+        last_block[1] <= block_last;
+      end else if (byte_taken && rd_bank) begin
+        bytes_left1 <= bytes_left1 - 6'd1;
+        if (rd_final)
+          full[1] <= 1'b0;
+      end
     end
   end
 
-  assign empty = !full;
-  assign byte_valid = full;
-  assign byte_data = bits[7:0];
-  assign byte_last = last_block && (bytes_left == 6'd1);
+  assign free = !full[wr_bank];
+  assign byte_data = rd_bank ? bits1[7:0] : bits0[7:0];
+  assign byte_last = last_block[rd_bank] && rd_final;
   assign packet_done = byte_taken && byte_last;
 
+  // the traceback fills only a free bank, and bytes leave only from a full one
+  a_fill_free: assert property (@(posedge clk) disable iff (!rst_n) bit_valid |-> !full[wr_bank])
+    else $error("reorder: bits written into a bank that still holds a block");
+  a_order: assert property (@(posedge clk) disable iff (!rst_n) full[!rd_bank] |-> full[rd_bank])
+    else $error("reorder: a later block is held while the earlier bank is empty");
+
 endmodule
diff --git a/rtl/stikine_traceback.sv b/rtl/stikine_traceback.sv
index 190e685..9d890ae 100644
--- a/rtl/stikine_traceback.sv
+++ b/rtl/stikine_traceback.sv
@@ -11,7 +11,7 @@ module stikine_traceback (
   input  logic        active,
   input  logic [9:0]  length,
   input  logic [12:0] written,
-  input  logic        reorder_empty,
+  input  logic        reorder_free,
   output logic        rd_req,
   output logic [12:0] rd_step,
   input  logic        rd_grant,
@@ -62,7 +62,7 @@ module stikine_traceback (
   assign block_end = {1'b0, block_base} + 14'd256;
   assign bytes_left = length - {block[4:0], 5'd0};
 
-  assign launch = active && !reading && !returning && reorder_empty
+  assign launch = active && !reading && !returning && reorder_free
                && (block <= {1'b0, last_block}) && ({1'b0, written} > start_step);
 
   // read issue
diff --git a/rtl/stikine_viterbi.sv b/rtl/stikine_viterbi.sv
index 2fd9bb2..ec438fe 100644
--- a/rtl/stikine_viterbi.sv
+++ b/rtl/stikine_viterbi.sv
@@ -72,7 +72,7 @@ module stikine_viterbi (
   logic [5:0]  block_bytes;
   logic        block_last;
   logic [5:0]  blocks_traced;
-  logic        reorder_empty;
+  logic        reorder_free;
   logic        reorder_valid;
   logic        packet_done;
 
@@ -251,7 +251,7 @@ module stikine_viterbi (
     .active        (active),
     .length        (length_q),
     .written       (written),
-    .reorder_empty (reorder_empty),
+    .reorder_free (reorder_free),
     .rd_req        (rd_req),
     .rd_step       (rd_step),
     .rd_grant      (rd_grant),
@@ -274,7 +274,7 @@ module stikine_viterbi (
     .block_done  (block_done),
     .block_bytes (block_bytes),
     .block_last  (block_last),
-    .empty       (reorder_empty),
+    .free        (reorder_free),
     .byte_valid  (reorder_valid),
     .byte_data   (byte_data),
     .byte_last   (byte_last),

--- a/rtl/stikine_regs.sv
+++ b/rtl/stikine_regs.sv
@@ -51,7 +51,7 @@
   localparam logic [3:0] IDX_CIR_PEAK = 4'd11;
 
   // The low byte counts metal revisions of the 1.1 base layers: 0x01 is the first, which adds STATUS.DRAINING.
-  localparam logic [31:0] ID_VALUE = 32'h5354_0102;
+  localparam logic [31:0] ID_VALUE = 32'h5354_0103;
 
   // register fields
   logic        ctrl_enable;

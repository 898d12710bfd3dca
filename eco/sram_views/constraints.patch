--- a/constraints/memories.tcl
+++ b/constraints/memories.tcl
@@ -1,9 +1,21 @@
 # SRAM macros
 
-# Their Liberty is a typical view only, so they take twice the derate of the cells
-set sram_cells [get_lib_cells {*/sky130_sram_*}]
-set_timing_derate -early 0.90 -cell_delay $sram_cells
-set_timing_derate -late 1.10 -cell_delay $sram_cells
+# The SRAMs are timed with views of their own at ss and ff, derived from the
+# kit's corner data for a sibling macro of the same compiler (late factor
+# 2.14, early 0.67), so they take the cells' 5% derates like any cell. A
+# typical view read at another corner would time them too fast, so the
+# session stops on one.
+set cell_corner ""
+foreach library [get_libs sky130_fd_sc_hd__*] {
+    regexp {^sky130_fd_sc_hd__(.*)$} [get_name $library] -> cell_corner
+}
+set sram_corner [expr {$cell_corner eq "tt_025C_1v80" ? "TT_1p8V_25C" : $cell_corner}]
+foreach sram_cell [get_lib_cells */sky130_sram_*] {
+    set sram_library [get_name [get_property $sram_cell library]]
+    if {$cell_corner eq "" || ![string match *_${sram_corner}_lib $sram_library]} {
+        error "memories: SRAM view $sram_library read with the cells at '$cell_corner'"
+    }
+}
 
 # Slew limit for the whole design, the cells' own 1.5 ns at ss. The SRAMs' address and mask pins
 # carry a 0.04 ns limit that no driver meets from outside the keep-out at ss, so sign-off holds

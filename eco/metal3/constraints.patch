--- a/constraints/memories.tcl
+++ b/constraints/memories.tcl
@@ -1,9 +1,33 @@
 # SRAM macros
 
-# Their Liberty is a typical view only, so they take twice the derate of the cells
-set sram_cells [get_lib_cells {*/sky130_sram_*}]
-set_timing_derate -early 0.90 -cell_delay $sram_cells
-set_timing_derate -late 1.10 -cell_delay $sram_cells
+# The SRAMs are timed with views of their own at every corner: delays
+# scaled from the kit's typical view by factors that the standard cells and
+# a sibling macro of the same compiler give (late 2.48, early 0.41), and
+# the hold time of a transistor-level characterization. They take the
+# cells' 5% derates like any cell. The kit's typical view, or one of
+# another corner, would time them wrongly, so a session with one cell
+# corner stops on one. Sessions with both corners loaded (the clock
+# reports) are not checked.
+set cell_corners {}
+foreach library [get_libs -quiet sky130_fd_sc_hd__*] {
+    if {[regexp {^sky130_fd_sc_hd__(.*)$} [get_name $library] -> corner]} {
+        lappend cell_corners $corner
+    }
+}
+set sram_cells [get_lib_cells -quiet */sky130_sram_*]
+if {[llength $sram_cells] == 0 || [llength $cell_corners] == 0} {
+    error "memories: no SRAM view or no standard-cell library loaded"
+}
+if {[llength $cell_corners] == 1} {
+    foreach sram_cell $sram_cells {
+        set sram_library [get_name [get_property $sram_cell library]]
+        if {![string match *_${cell_corners}_lib $sram_library]} {
+            error "memories: SRAM view $sram_library read with the cells at '$cell_corners'"
+        }
+    }
+} else {
+    puts "memories: [llength $cell_corners] cell corners loaded, SRAM views not checked"
+}
 
 # Slew limit for the whole design, the cells' own 1.5 ns at ss. The SRAMs' address and mask pins
 # carry a 0.04 ns limit that no driver meets from outside the keep-out at ss, so sign-off holds

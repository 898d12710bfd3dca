# Layout hooks, sourced by flow/timing.tcl after the platform's wire values

# Wire estimates follow the kit's maximum extraction rules, at both corners.
set_extraction_rules_file $estimate_rc_rules

# scan_en and test_mode stay under case analysis in the functional modes, and
# repair leaves such nets unbuffered unless told to take them.
lappend repair_design_options -case_ports

# The builder's own skew target for the trees it makes (the APB tree)
if {[info exists apb_tree_skew]} {
    set cts_tool_options [list -max_skew $apb_tree_skew]
}

# Run-time copies of the SRAM views: tclsh flow/macro_views.tcl OUTDIR MASTER...
lassign $argv out_dir
set masters [lrange $argv 1 end]
set kit $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
file mkdir $out_dir

proc rewrite {from to body} {
    set in [open $from]
    set text [read $in]
    close $in
    set out [open $to w]
    puts -nonewline $out [apply [list text $body] $text]
    close $out
}

foreach master $masters {
    # The typical view limits address and mask pins to 0.04 ns, which no cell
    # meets outside the keep-out. Repair holds them to the view's default for
    # its other inputs instead.
    rewrite $kit/lib/${master}_TT_1p8V_25C.lib $out_dir/$master.lib {
        regsub -all -line {^(\s*max_transition\s*:\s*)0\.04(\s*;)} $text {\10.5\2}
    }

    # The LEF has no antenna values, so repair would never see these gates.
    rewrite $kit/lef/$master.lef $out_dir/$master.lef {
        regsub -all -line {^(\s*)DIRECTION INPUT ;$} $text "&\n\\1ANTENNAGATEAREA 0.06 ;"
    }
}

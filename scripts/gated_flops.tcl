# Share of the registers that a clock gate clocks, on a database (DB=...)
read_db $::env(DB)

set gated 0
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set clock [$inst findITerm CLK]
    if {![$master isSequential] || $clock eq "NULL" || [$inst findITerm GCLK] ne "NULL"} {
        continue
    }
    set net [$clock getNet]
    if {$net eq "NULL" || [string match spare_* [$inst getName]]} {
        continue
    }
    incr total
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "GCLK"} {
            incr gated
        }
    }
}
if {$total == 0} {
    error "gated_flops: no registers in $::env(DB)"
}
puts [format "gated_flops: %d of %d registers behind a clock gate (%.1f%%)" $gated $total [expr {100.0 * $gated / $total}]]

# SRAM views of one corner (a corner name, or slow, typical or fast): the
# view derived for that corner where the macro folder holds derived views,
# else its typical copy
proc read_macro_libs {corner} {
    global macro_masters
    set corner [string map {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95} $corner]
    foreach master $macro_masters {
        set view $::env(MACRO_DIR)/${master}_$corner.lib
        if {![file exists $view]} {
            set derived [glob -nocomplain $::env(MACRO_DIR)/${master}_*.lib]
            if {[llength $derived] && $corner ne "tt_025C_1v80"} {
                error "macro_libs: no view of $master at $corner beside [llength $derived] derived ones"
            }
            set view $::env(MACRO_DIR)/$master.lib
        }
        read_liberty $view
    }
}

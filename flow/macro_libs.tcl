# SRAM views of one corner (a corner name, or slow, typical or fast): a view
# derived for that corner where the macro folder holds one, else its typical copy
proc read_macro_libs {corner} {
    global macro_masters
    set corner [string map {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95} $corner]
    foreach master $macro_masters {
        set view $::env(MACRO_DIR)/${master}_$corner.lib
        if {![file exists $view]} {
            set view $::env(MACRO_DIR)/$master.lib
        }
        read_liberty $view
    }
}

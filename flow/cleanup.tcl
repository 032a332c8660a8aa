# UNLOADED CELLS
# Repair can leave a buffer or inverter that drives nothing, and moving the
# bank gates to the tree's root leaves their tree leaves so. Each is removed
# with its output net, over again until none is left. The nets that fed the
# removed cells are returned, so that a routed stage can reroute them.
proc remove_unloaded_cells {} {
    set block [ord::get_db_block]
    set fed [dict create]
    set removed 0
    while {1} {
        set found {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || ![regexp {^(BUF|INV|HB)} [$master getName]]} continue
            set loaded 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                if {[llength [$net getBTerms]]} { set loaded 1; break }
                foreach other [$net getITerms] {
                    if {$other ne $iterm && [$other isInputSignal]} { set loaded 1; break }
                }
            }
            if {!$loaded} { lappend found $inst }
        }
        if {![llength $found]} break
        set outputs {}
        foreach inst $found {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                if {[$iterm isOutputSignal]} {
                    lappend outputs $net
                } else {
                    dict set fed [$net getName] 1
                }
            }
            odb::dbInst_destroy $inst
            incr removed
        }
        foreach net $outputs {
            dict unset fed [$net getName]
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
        }
    }
    puts "removed $removed unloaded buffers and inverters"
    return [dict keys $fed]
}

# Slack by corner where both are loaded, then cell counts and areas
proc write_report {file} {
    set report [open $file w]
    if {[llength [sta::scenes]] > 1} {
        foreach scene [lmap scene [sta::scenes] { $scene name }] {
            puts $report [format "worst_slack_ps %s %.1f" $scene [sta::worst_slack -max -scene $scene]]
            puts $report [format "worst_hold_slack_ps %s %.1f" $scene [sta::worst_slack -min -scene $scene]]
        }
    }
    puts $report [format "worst_slack_ps %.1f" [sta::worst_slack -max]]
    puts $report [format "total_negative_slack_ps %.1f" [sta::total_negative_slack -max]]
    puts $report [format "worst_hold_slack_ps %.1f" [sta::worst_slack -min]]
    set cells 0
    set slvt 0
    set cell_area 0.0
    set macro_area 0.0
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
    set core [[ord::get_db_block] getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    puts $report "cells $cells"
    puts $report "slvt_cells $slvt"
    puts $report [format "slvt_share %.3f" [expr {double($slvt) / $cells}]]
    puts $report [format "cell_area_um2 %.1f" $cell_area]
    puts $report [format "macro_area_um2 %.1f" $macro_area]
    puts $report [format "core_area_um2 %.1f" $core_area]
    puts $report [format "utilization %.3f" [expr {$cell_area / ($core_area - $macro_area)}]]
    close $report
    if {double($slvt) / $cells > $::slvt_share} { error "SLVT share [expr {double($slvt) / $cells}] is over $::slvt_share" }
}

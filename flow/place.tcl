source flow/config.tcl
source flow/checks.tcl
set out_dir $::env(LAYOUT_DIR)
source flow/libraries.tcl
read_db $out_dir/global_place.odb
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $thin_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
require_supplies
require_legal_macros
require_constrained

# REPORTS
estimate_parasitics -placement
set report [open $out_dir/place_report.txt w]
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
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
    if {[string match TAPCELL* [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $report [format "worst_slack_ps %.1f" $wns]
puts $report [format "total_negative_slack_ps %.1f" $tns]
puts $report [format "worst_hold_slack_ps %.1f" $hold]
puts $report "cells $cells"
puts $report "slvt_cells $slvt"
puts $report [format "slvt_share %.3f" [expr {double($slvt) / $cells}]]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_area_um2 %.1f" $core_area]
puts $report [format "utilization %.3f" [expr {$cell_area / ($core_area - $macro_area)}]]
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out_dir/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/place_electrical.rpt
if {double($slvt) / $cells > $slvt_share} { puts "SLVT share [expr {double($slvt) / $cells}] is over $slvt_share" }

write_db $out_dir/place.odb
write_def $out_dir/place.def
write_verilog $out_dir/place.v

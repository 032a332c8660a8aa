source flow/config.tcl
source flow/checks.tcl
set out_dir $::env(LAYOUT_DIR)
source flow/corners.tcl
read_db $out_dir/$::env(ROUTED).odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# FILL
# Every gap in the rows gets a filler, so that the wells run through.
filler_placement $filler_cells
global_connect
check_placement -verbose
require_supplies
require_legal_macros

# The database and the DEF are written before extraction.
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v

# REPORTS
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
source flow/report.tcl
write_report $out_dir/final_report.txt
foreach scene {slow fast} {
    report_checks -scene $scene -path_delay max -group_path_count 5 -format full_clock_expanded > $out_dir/final_setup_$scene.rpt
    report_checks -scene $scene -path_delay min -group_path_count 5 -format full_clock_expanded > $out_dir/final_hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/final_electrical.rpt

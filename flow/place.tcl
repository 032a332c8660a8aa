source flow/config.tcl
source flow/checks.tcl
source flow/cleanup.tcl
set out_dir $::env(LAYOUT_DIR)
source flow/libraries.tcl
read_db $out_dir/global_place.odb
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $barred_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
remove_unloaded_cells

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
source flow/report.tcl
write_report $out_dir/place_report.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out_dir/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/place_electrical.rpt

write_db $out_dir/place.odb
write_def $out_dir/place.def
write_verilog $out_dir/place.v

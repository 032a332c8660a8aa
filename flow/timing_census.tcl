# Failing setup paths of one stage's database at SS, for the timing census.
# DB names the database; CLOCKED=1 times it behind the clock tree with
# propagated clocks. Every failing endpoint's worst path goes to REPORT in the
# timer's full format with fanout, and the endpoint count to REPORT.count.
source flow/config.tcl
source flow/libraries.tcl
source flow/checks.tcl
read_db $::env(DB)
if {$::env(CLOCKED)} { set ::clock_tree_built 1 }
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
if {$::env(CLOCKED)} { set_propagated_clock [all_clocks] }
estimate_parasitics -placement
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
set count [open $::env(REPORT).count w]
puts $count "failing_endpoints [llength $ends]"
puts $count [format "worst_slack_ps %.1f" [sta::worst_slack -max]]
puts $count [format "total_negative_slack_ps %.1f" [sta::total_negative_slack -max]]
close $count
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 \
    -fields {fanout input_pin} -digits 1 -format full > $::env(REPORT)

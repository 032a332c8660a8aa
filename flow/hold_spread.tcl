# Hold slack at FF of every endpoint under 30 ps, as the route-stage ECO sees
# it: the final database on the flow's own extraction, both modes. Written to
# REPORT as mode, endpoint pin and slack in ps, for the comparison with the
# sign-off's slacks that sets the ECO's hold margin.
source flow/config.tcl
source flow/checks.tcl
set out_dir $::env(LAYOUT_DIR)
source flow/corners.tcl
read_db $out_dir/final.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
set_mode func
read_constraints $::env(SDC)
set_mode shift
foreach corner {slow fast} { define_scene shift_$corner -mode shift -liberty $corner_libraries($corner) }
read_sdc -mode shift $::env(SDC_SHIFT)
set_mode func
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing

set table [open $::env(REPORT) w]
puts $table "mode\tendpoint\tslack_ps"
set count 0
foreach {mode scene} {func fast shift shift_fast} {
    foreach end [find_timing_paths -path_delay min -scene $scene -group_path_count 1000000 \
                     -endpoint_path_count 1 -slack_max 30] {
        puts $table [format "%s\t%s\t%.3f" $mode [get_full_name [get_property $end endpoint]] [get_property $end slack]]
        incr count
    }
}
close $table
if {$count == 0} { error "no hold endpoint under 30 ps" }
puts "hold spread: $count endpoints under 30 ps"

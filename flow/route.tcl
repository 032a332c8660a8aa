source flow/config.tcl
source flow/checks.tcl
source flow/cleanup.tcl
set out_dir $::env(LAYOUT_DIR)
source flow/corners.tcl
read_db $out_dir/cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $barred_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjustments { set_global_routing_layer_adjustment $layer $share }

# Overflow left by the global router over the allowance stops the flow before
# detailed routing. The total is the last column of the router's own table.
proc require_overflow_within {log limit} {
    if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s*\d+ /\s*(\d+)\s*$} $log -> overflow]} {
        error "no congestion table in the global router's output"
    }
    puts "global route overflow $overflow, allowed $limit"
    if {$overflow > $limit} { error "global routing left $overflow tracks of overflow" }
    return $overflow
}

# GLOBAL ROUTE
utl::teeStringBegin
global_route -congestion_iterations $congestion_iterations -congestion_report_file $out_dir/congestion.rpt -allow_congestion -verbose
set first_overflow [require_overflow_within [utl::teeStringEnd] $overflow_allowance]

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design
repair_timing -setup -repair_tns 100
# Hold is repaired here only where it misses: a margin just under zero stops
# the repair from padding ends that meet hold, which the route-stage ECO
# then times on extracted wires with its measured margin. With the clock tree
# stage's 2 ps this step had added 2,303 cells and left the least slack at
# 7.8 ps (run 28).
set route_hold_margin -0.5
repair_timing -hold -hold_margin $route_hold_margin
remove_unloaded_cells
detailed_placement
check_placement -verbose
utl::teeStringBegin
global_route -congestion_iterations $congestion_iterations -allow_congestion -verbose
set overflow [require_overflow_within [utl::teeStringEnd] $overflow_allowance]
estimate_parasitics -global_routing
source flow/report.tcl
write_report $out_dir/global_route_report.txt
set report [open $out_dir/global_route_report.txt a]
puts $report "overflow_first $first_overflow"
puts $report "overflow $overflow"
close $report
write_db $out_dir/global_route.odb

# DETAILED ROUTE
# The kit has no antenna rules, so the check below only confirms that.
detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
    -droute_time_limit [expr {$detail_route_minutes * 60}]
set antennas [check_antennas]
if {$antennas} { error "$antennas antenna violations" }
global_connect
require_supplies

write_db $out_dir/route.odb
write_def $out_dir/route.def

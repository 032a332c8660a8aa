source flow/config.tcl
source flow/checks.tcl
source flow/cleanup.tcl
set out_dir $::env(LAYOUT_DIR)
source flow/corners.tcl
read_db $out_dir/route.odb
source $platform_dir/setRC.tcl
set_dont_use $barred_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjustments { set_global_routing_layer_adjustment $layer $share }
set block [ord::get_db_block]

# MODES
# Both modes are timed in one session, each at both corners, so that hold
# repair also covers the scan shift paths that the functional mode leaves out.
set ::clock_tree_built 1
set_mode func
read_constraints $::env(SDC)
set_mode shift
foreach corner {slow fast} { define_scene shift_$corner -mode shift -liberty $corner_libraries($corner) }
read_sdc -mode shift $::env(SDC_SHIFT)
set_mode func
set_propagated_clock [all_clocks]

# EXTRACTED TIMING
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
source flow/report.tcl
write_report $out_dir/eco_before.txt

# PORT BUFFERS
# A port whose buffer went in repair gets a new one.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set name [$bterm getName]
    if {$name in {clk pclk}} continue
    set cells [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
    if {[llength $cells] == 1 && [string match BUF* [lindex $cells 0]]} continue
    if {[llength $cells] == 0} continue
    set safe [regsub -all {\W} $name _]
    if {[$bterm getIoType] eq "INPUT"} {
        set buffer [insert_buffer -net [get_nets -of_objects [get_ports $name]] -buffer_cell BUFx4_ASAP7_75t_L \
            -buffer_name ${safe}_port -net_name ${safe}_buffered]
    } else {
        set buffer [insert_buffer -load_pins [get_ports $name] -buffer_cell BUFx4_ASAP7_75t_L \
            -buffer_name ${safe}_port -net_name ${safe}_buffered]
    }
    set_dont_touch $buffer
    puts "ECO: buffer for port $name"
}

# REPAIR
# Cells that stay are locked, so that only new and resized cells move.
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]] }
set kept {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin
set unloaded_fed [remove_unloaded_cells]
detailed_placement
foreach inst $kept { if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED } }

# REROUTE
# Every net on a new, resized or moved cell loses its wires, and the router
# takes it anew.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
foreach name $unloaded_fed {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set touched $name $net }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO: [dict size $touched] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $out_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
    -droute_time_limit [expr {$detail_route_minutes * 60}]
global_connect
require_supplies

write_db $out_dir/eco.odb
write_def $out_dir/eco.def

# REPORTS
extract_parasitics -for_timing
write_report $out_dir/eco_after.txt

source flow/config.tcl
source flow/checks.tcl
source flow/cleanup.tcl
set out_dir $::env(ECO_LAYOUT_DIR)
source flow/corners.tcl
read_db $::env(START_DIR)/final.odb
source $platform_dir/setRC.tcl
set_dont_use $barred_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjustments { set_global_routing_layer_adjustment $layer $share }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# START
# Every 1.0 cell is kept where it is, and none is resized.
set kept {}
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} { lappend kept $inst }
}
# Macros and taps are fixed already; the placed cells are locked around each
# legalization below.
set kept_names [dict create]
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    dict set kept_names [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# EDITS
proc eco_net {name} {
    if {[odb::dbNet_create [ord::get_db_block] $name] eq "NULL"} { error "net $name exists" }
}
proc eco_cell {name master} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "no cell $master" }
    if {[odb::dbInst_create [ord::get_db_block] $cell $name] eq "NULL"} { error "instance $name exists" }
}
# A port buffer keeps its dont_touch mark, which is lifted only for its edit.
proc eco_connect {inst pin net} {
    set block [ord::get_db_block]
    set cell [$block findInst $inst]
    set iterm [$cell findITerm $pin]
    set target [$block findNet $net]
    if {$iterm eq "NULL" || $target eq "NULL"} { error "cannot connect $inst/$pin to $net" }
    set held [$cell isDoNotTouch]
    $cell setDoNotTouch 0
    $iterm connect $target
    $cell setDoNotTouch $held
}
proc eco_disconnect {inst pin} {
    set cell [[ord::get_db_block] findInst $inst]
    set held [$cell isDoNotTouch]
    $cell setDoNotTouch 0
    [$cell findITerm $pin] disconnect
    $cell setDoNotTouch $held
}
source $out_dir/edits.tcl
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $kept_names [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
        lappend added $inst
    }
}
puts "ECO: [llength $added] cells added"

# PLACEMENT
# A new cell starts at the mean of the cells it shares nets with, in the
# order of the edits, so that a chain of new cells follows its fan-in.
proc mean_location {inst placed} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || ![dict exists $placed [$peer getName]]} continue
            set location [$peer getLocation]
            incr x [lindex $location 0]
            incr y [lindex $location 1]
            incr count
        }
    }
    if {!$count} { return {} }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}
set placed $kept_names
foreach pass {1 2} {
    foreach inst $added {
        set location [mean_location $inst $placed]
        if {$location eq {}} continue
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
}
foreach inst $added {
    if {[$inst getPlacementStatus] ne "PLACED"} { error "no place found for [$inst getName]" }
}

# Fill within a few microns of each new cell makes room for it.
set window [expr {int(3 * $dbu)}]
set near [dict create]
foreach inst $added {
    lassign [$inst getLocation] x y
    dict set near [expr {$x / $window}],[expr {$y / $window}] 1
}
set freed 0
foreach filler [$block getInsts] {
    if {![string match FILLER* [[$filler getMaster] getName]]} continue
    lassign [$filler getLocation] x y
    set column [expr {$x / $window}]
    set row [expr {$y / $window}]
    foreach {dx dy} {-1 -1 -1 0 -1 1 0 -1 0 0 0 1 1 -1 1 0 1 1} {
        if {[dict exists $near [expr {$column + $dx}],[expr {$row + $dy}]]} {
            odb::dbInst_destroy $filler
            incr freed
            break
        }
    }
}
puts "ECO: $freed fill cells taken out beside the new cells"
foreach inst $kept { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $kept { $inst setPlacementStatus PLACED }
global_connect

# Each net on a new cell loses its wires, and so does each net that lost a
# pin to one. The router takes them anew.
proc touched_nets {kept_names} {
    set touched [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $kept_names [$inst getName]] || [string match FILLER* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set touched [$net getName] $net
        }
    }
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    return $touched
}
set touched [touched_nets $kept_names]

# MODES
# Both modes are timed in one session, each at both corners, so that hold
# repair covers the lengthened scan chains too.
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
source flow/report.tcl
write_report $out_dir/edit_before.txt

# REPAIR
# Only the new cells, their nets and what repair adds may change: every 1.0
# cell and every net that the edits left alone is marked dont_touch, so the
# resizer works on the new paths alone. The edited nets have no wires yet,
# so repair works on placement estimates, which give them their length.
global_route -start_incremental
estimate_parasitics -placement
set marked_cells [lmap inst $kept { expr {[$inst isDoNotTouch] ? $inst : [continue]} }]
set marked_nets [lmap net [$block getNets] { expr {[$net isDoNotTouch] ? $net : [continue]} }]
set frozen_nets [lmap net [$block getNets] {
    expr {[dict exists $touched [$net getName]] || [$net isSpecial] ? [continue] : $net}
}]
foreach inst $kept { $inst setDoNotTouch 1; $inst setPlacementStatus LOCKED }
foreach net $frozen_nets { $net setDoNotTouch 1 }
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
foreach inst $kept { $inst setDoNotTouch 0; $inst setPlacementStatus PLACED }
foreach net $frozen_nets { $net setDoNotTouch 0 }
foreach inst $marked_cells { $inst setDoNotTouch 1 }
foreach net $marked_nets { $net setDoNotTouch 1 }
foreach inst $kept {
    set name [$inst getName]
    if {[$block findInst $name] eq "NULL"} { error "1.0 cell $name was removed" }
    if {[list [$inst getLocation] [[$inst getMaster] getName]] ne [dict get $kept_names $name]} {
        error "1.0 cell $name was moved or resized"
    }
}

# REROUTED NETS
# The nets of the repair's buffers join those of the edits.
set touched [touched_nets $kept_names]
set report [open $out_dir/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $report "$name [[$block findNet $name] getSigType]"
}
close $report
puts "ECO: [dict size $touched] nets lose their wires"
extract_parasitics -for_timing
write_report $out_dir/edit_after.txt
write_db $out_dir/edit.odb
write_def $out_dir/edit.def

# HELD CLOCK NETS
# The router moves the wires of neighbours and clock trunks that it is given.
# In this session, which is discarded, every clock net that the edits did not
# touch becomes a special net whose shapes are fixed, so the router routes
# around them. Only the other nets' wiring is taken back into edit.def.
set held 0
set held_list [open $out_dir/held_nets.txt w]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { error "block via on clock net [$net getName]" }
            set box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    puts $held_list [$net getName]
    incr held
}
close $held_list
puts "ECO: $held clock nets held"

global_route -end_incremental
detailed_route -output_drc $out_dir/edit_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
    -droute_time_limit [expr {$detail_route_minutes * 60}]
write_def $out_dir/held_route.def

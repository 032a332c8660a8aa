source flow/config.tcl
source flow/checks.tcl
set out_dir $::env(LAYOUT_DIR)
set base_def $::env(BASE_DEF)

# DESIGN
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeram7_64x256.lef
read_lef $lef_dir/fakeram7_64x28.lef
source flow/libraries.tcl
read_verilog $::env(NETLIST)
link_design keflavik_txd
read_constraints $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREAS
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "Standard cells %.1f um2, macros %.1f um2 (%d)" $cell_area $macro_area [llength $macros]]

# BASE FLOORPLAN
# The base revision's die, macros and pins come from its floorplan DEF. The
# narrow revision keeps every macro's row, order and orientation and every pin
# box, and changes only what the narrower die forces.
set def_file [open $base_def]
set def_units 0
set section ""
set pin_text ""
while {[gets $def_file line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
    regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> base_x0 base_y0 base_x1 base_y1
    if {[regexp {^(COMPONENTS|PINS) } $line -> section]} continue
    if {[string match "END *" $line]} { set section "" }
    if {$section eq "PINS"} { append pin_text " " $line }
    if {$section eq "COMPONENTS" && [regexp \
        {^\s*-\s+(\S+)\s+(fakeram\S+)\s+\+\s+(?:FIXED|FIRM|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} \
        $line -> name master x y orient]} {
        set base_macro($name) [list $master [expr {double($x) / $def_units}] [expr {double($y) / $def_units}] $orient]
    }
}
close $def_file
if {$def_units == 0 || ![info exists base_x1]} { error "$base_def has no units or die area" }
if {$base_x0 != 0 || $base_y0 != 0} { error "base die does not start at the origin" }
foreach record [split $pin_text ";"] {
    if {[regexp {^\s*-\s+(\S+)} $record -> name]} { set base_record($name) $record }
}
proc base_box {name} {
    global base_record def_units
    if {![info exists base_record($name)]} { error "port $name has no pin in the base floorplan" }
    set record $base_record($name)
    set coordinate {\( (-?\d+) (-?\d+) \)}
    if {![regexp "\\+ LAYER (\\S+) $coordinate $coordinate" $record -> layer x0 y0 x1 y1]} {
        error "base pin $name has no shape"
    }
    if {![regexp "\\+ (?:FIXED|PLACED) $coordinate (\\S+)" $record -> x y orient]} {
        error "base pin $name is not placed"
    }
    if {$orient ne "N"} { error "base pin $name is turned $orient" }
    list $layer [expr {double($x + $x0) / $def_units}] [expr {double($y + $y0) / $def_units}] \
        [expr {double($x + $x1) / $def_units}] [expr {double($y + $y1) / $def_units}]
}
set base_die_x1 [expr {double($base_x1) / $def_units}]
set die_y1 [expr {double($base_y1) / $def_units}]

# OUTLINE
# The die loses the strip east of the narrow share of the base width, rounded
# down to whole sites. Height, rows and margins are the base revision's.
set row_height 0.27
set site_width 0.054
set core_height [expr {$die_y1 - 2 * $core_margin}]
set rows [expr {int(round($core_height / $row_height))}]
if {abs($rows * $row_height - $core_height) > 1e-6} { error "base core height $core_height um is not whole rows" }
set sites [expr {int(floor(($narrow_share * $base_die_x1 - 2 * $core_margin) / $site_width + 1e-9))}]
set core_width [expr {$sites * $site_width}]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_margin}]
initialize_floorplan -site $site -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "Die %.3f x %.3f um (base %.3f wide), core %.3f x %.3f um, %d rows" \
    $die_x1 $die_y1 $base_die_x1 $core_width $core_height $rows]
puts [format "Utilization %.1f%% of the core less macros" \
    [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}]]

# MACRO ROWS
# The four facing pairs of each row close up across the core, with the base
# revision's least gap between neighbouring pairs, so the pin channels take
# the rest of the width that the narrower core leaves them.
set data_master [[ord::get_db] findMaster fakeram7_64x256]
set macro_width [expr {double([$data_master getWidth]) / $dbu}]
set channel_width [expr {floor((($core_width - 3 * $pair_gap) / 4 - 2 * $macro_width) * 1000) / 1000}]
set pair_width [expr {2 * $macro_width + $channel_width}]
set gap [expr {($core_width - 4 * $pair_width) / 3}]
puts [format "Pin channels %.3f um, pairs %.3f um apart" $channel_width $gap]
if {$channel_width < $narrow_channel_width} {
    error [format "pin channels of %.3f um are under %.1f um, so the base die is too narrow" \
        $channel_width $narrow_channel_width]
}
set orientation {N R0 FN MY S R180 FS MX}
set tags {}
foreach inst $macros {
    set name [$inst getName]
    if {![info exists base_macro($name)]} { error "macro $name is not in the base floorplan" }
    lassign $base_macro($name) master x y orient
    if {$master ne [[$inst getMaster] getName]} { error "macro $name is $master in the base floorplan" }
    if {![dict exists $orientation $orient]} { error "base macro $name is turned $orient" }
    if {$master eq "fakeram7_64x256"} {
        lappend row($y) [list $x $name]
    } else {
        lappend tags $name
    }
}
if {[array size row] != 2} { error "base data macros stand in [array size row] rows, not 2" }
foreach y [array names row] {
    set order [lsort -real -index 0 $row($y)]
    if {[llength $order] != 8} { error "base row at y $y holds [llength $order] data macros, not 8" }
    set index 0
    foreach entry $order {
        set name [lindex $entry 1]
        set pair [expr {$index / 2}]
        set x [expr {$pair == 3 ? $core_x1 - $pair_width : round(($core_x0 + $pair * ($pair_width + $gap)) * 1000) / 1000.0}]
        if {$index % 2} { set x [expr {$x + $macro_width + $channel_width}] }
        place_macro -macro_name $name -location [list $x $y] \
            -orientation [dict get $orientation [lindex $base_macro($name) 3]] -exact
        set moved_by($name) [expr {$x - [lindex $base_macro($name) 1]}]
        incr index
    }
}

# TAG MACROS
# A tag macro keeps its height and its offset from the nearest data macro in
# its column, which moves with its channel.
foreach name $tags {
    lassign $base_macro($name) master x y orient
    set column ""
    set nearest Inf
    foreach data [array names moved_by] {
        lassign $base_macro($data) - data_x data_y
        if {$x >= $data_x && $x < $data_x + $macro_width && abs($y - $data_y) < $nearest} {
            set column $data
            set nearest [expr {abs($y - $data_y)}]
        }
    }
    if {$column eq ""} { error "tag macro $name stands beside no data macro" }
    place_macro -macro_name $name -location [list [expr {$x + $moved_by($column)}] $y] \
        -orientation [dict get $orientation $orient] -exact
}
foreach inst $macros { $inst setPlacementStatus FIRM }
require_legal_macros

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# PINS
# Every pin takes its base box, but the APB pins, which keep their heights and
# order and move onto the new east edge.
set moved 0
set kept 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set base_pin($name) [base_box $name]
    lassign $base_pin($name) layer x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set y [expr {($y0 + $y1) / 2}]
    if {[string match apb_* $name]} {
        if {abs($x1 - $base_die_x1) > 1e-6} { error "base pin $name is not on the east edge" }
        place_pin -pin_name $name -layer $layer -location [list $die_x1 $y] -pin_size [list $width $height] \
            -force_to_die_boundary
        incr moved
    } else {
        place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2}] $y] \
            -pin_size [list $width $height]
        incr kept
    }
}

# PIN CHECK
# Each pin is read back from the database against its base box, the die and,
# on the north and south edges, the western share of the narrow edge.
set die_box [$block getDieArea]
set edge_limit [expr {$narrow_share * $die_x1}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set box [$bterm getBBox]
    if {[$box xMin] < [$die_box xMin] || [$box yMin] < [$die_box yMin]
        || [$box xMax] > [$die_box xMax] || [$box yMax] > [$die_box yMax]} {
        error "pin $name lies outside the die"
    }
    set middle [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    if {([$box yMin] == [$die_box yMin] || [$box yMax] == [$die_box yMax]) && $middle > $edge_limit} {
        error [format "pin %s at x %.3f um is past %.3f um, the western share of the edge" $name $middle $edge_limit]
    }
    lassign $base_pin($name) layer x0 y0 x1 y1
    set shift 0.0
    if {[string match apb_* $name]} { set shift [expr {$die_x1 - $base_die_x1}] }
    set wanted [list [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1]
    foreach now [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] was $wanted {
        if {abs(double($now) / $dbu - $was) > 0.0005} { error "pin $name left its base place" }
    }
}
puts [format "Pins: %d in their base places, %d APB pins moved %.3f um west onto the east edge" \
    $kept $moved [expr {$base_die_x1 - $die_x1}]]

# SAVE
write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def

source flow/config.tcl
source flow/checks.tcl
set out_dir $::env(LAYOUT_DIR)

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

# MACROS BY BANK
# Each macro is found by its bank and role, u_bankB.u_ROLE.u_macro.
set data_master [[ord::get_db] findMaster fakeram7_64x256]
set tag_master [[ord::get_db] findMaster fakeram7_64x28]
set macro_width [expr {double([$data_master getWidth]) / $dbu}]
set macro_height [expr {double([$data_master getHeight]) / $dbu}]
set tag_height [expr {double([$tag_master getHeight]) / $dbu}]
foreach inst $macros {
    set name [$inst getName]
    if {![regexp {u_bank([0-3])\W+u_(ep0|ep1|wt0|wt1|tag)\W} $name -> bank role]} {
        error "macro $name belongs to no bank"
    }
    if {[info exists bank_macro($bank,$role)]} { error "two macros for bank $bank $role" }
    set bank_macro($bank,$role) $inst
}
if {[array size bank_macro] != 20} { error "expected 20 bank macros, found [array size bank_macro]" }

# OUTLINE
# Rows are counted so that both macro rows put their M4 pins on the 48 nm
# tracks: the core starts 1.08 um above the die and holds 8k+4 rows.
set row_height 0.27
set site_width 0.054
set pair_width [expr {2 * $macro_width + $channel_width}]
# The outline is the one released with 1.0, which the parent's floorplan
# holds. The utilization that it gives is printed below and checked against
# its aim outside the flow.
set rows $core_rows
set sites $core_sites
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set min_width [expr {4 * $pair_width + 3 * $pair_gap}]
if {$core_width < $min_width} { error "core width $core_width um is under the macro rows' $min_width um" }
if {$rows % 8 != 4} { error "$rows rows put the macro pins off the M4 tracks" }
if {$rows * $row_height < 2 * $macro_height + $min_band} { error "$rows rows leave too low a band" }
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]
set band_y0 [expr {$core_y0 + $macro_height}]
set band_y1 [expr {$core_y1 - $macro_height}]
initialize_floorplan -site $site -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um, %d rows, band %.2f um" \
    $die_x1 $die_y1 $core_width $core_height $rows [expr {$band_y1 - $band_y0}]]
puts [format "Utilization %.1f%% of the core less macros" \
    [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}]]

# MACRO ROWS
# Four facing pairs a row, flush with the core's west and east edges, each
# pair around a pin channel. North macros are R0 (pins west) and MY (pins east)
# with the read pins at their lower end; south ones MX and R180 read at their
# upper end. Banks 0 and 1 face each other in the north row and banks 2 and 3
# in the south, and each column holds one macro role of all four banks, so a
# lane's four-way bank select and a fill's write data stay inside one column
# instead of running the length of the band.
proc on_grid {value pitch {offset 0.0}} {
    expr {round(($value - $offset) / $pitch) * $pitch + $offset}
}
set gap [expr {($core_width - 4 * $pair_width) / 3.0}]
set north_y [expr {$core_y1 - $macro_height}]
set south_y $core_y0
set pairs {
    north {{0 ep0 1 ep0} {0 ep1 1 ep1} {0 wt1 1 wt1} {0 wt0 1 wt0}}
    south {{2 ep0 3 ep0} {2 ep1 3 ep1} {2 wt1 3 wt1} {2 wt0 3 wt0}}
}
set orient(north) {MY R0}
set orient(south) {R180 MX}
foreach side {north south} {
    set index 0
    foreach pair [dict get $pairs $side] {
        lassign $pair west_bank west_role east_bank east_role
        set west_x [on_grid [expr {$core_x0 + $index * ($pair_width + $gap)}] $site_width]
        if {$index == 3} { set west_x [expr {$core_x1 - $pair_width}] }
        set east_x [expr {$west_x + $macro_width + $channel_width}]
        set y [set ${side}_y]
        lassign $orient($side) west_orient east_orient
        place_macro -macro_name [$bank_macro($west_bank,$west_role) getName] -location [list $west_x $y] \
            -orientation $west_orient -exact
        place_macro -macro_name [$bank_macro($east_bank,$east_role) getName] -location [list $east_x $y] \
            -orientation $east_orient -exact
        set channel($side,$west_role) [list [expr {$west_x + $macro_width}] $east_x]
        incr index
    }
}

# TAG MACROS
# The tag macros sit at the mouths of the two middle channels, next to the
# lookup logic, beside each channel so that it stays open, with their pins
# facing the channel's axis. Their rows are aligned like the data macros'.
foreach {bank side role} {0 north ep1 1 north wt1 2 south ep1 3 south wt1} {
    lassign $channel($side,$role) channel_x0 channel_x1
    if {$side eq "north"} {
        set y [expr {floor(($north_y - $tag_gap - $tag_height) / 0.048) * 0.048}]
        set tag_orient R0
    } else {
        set y [expr {ceil(($band_y0 + $tag_gap - 0.024) / 0.048) * 0.048 + 0.024}]
        set tag_orient MX
    }
    place_macro -macro_name [$bank_macro($bank,tag) getName] -location [list $channel_x1 $y] \
        -orientation $tag_orient -exact
}
foreach inst $macros { $inst setPlacementStatus FIRM }
require_legal_macros

# ROWS AND TAPS
# Row pieces under 14 um (pin channels, gaps beside macros) get no tap, so they go.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# PINS
# North and south pins are spread in port order over the western share of the
# edge on M5, side pins over the central band on M4, each on its layer's tracks.
proc spread_pins {names edge layer from to} {
    global die_x1 die_y1
    set count [llength $names]
    if {$count == 0} { error "no pins for the $edge edge" }
    set step [expr {($to - $from) / $count}]
    set place [expr {$from + $step / 2}]
    foreach name $names {
        set along [expr {round(($place - 0.012) / 0.048) * 0.048 + 0.012}]
        switch $edge {
            north { set location [list $along $die_y1]; set size {0.024 0.192} }
            south { set location [list $along 0]; set size {0.024 0.192} }
            west { set location [list 0 $along]; set size {0.192 0.024} }
            east { set location [list $die_x1 $along]; set size {0.192 0.024} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set place [expr {$place + $step}]
    }
}
proc ports {args} {
    set names {}
    foreach pattern $args {
        foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    }
    lsort -dictionary -unique $names
}
set edge_limit [expr {$pin_share * $die_x1}]
spread_pins [concat [ports req_*] [ports blk_*]] north $edge_pin_layer 2.0 [expr {$edge_limit - 2.0}]
spread_pins [ports tex_*] south $edge_pin_layer 2.0 [expr {$edge_limit - 2.0}]
spread_pins [ports apb_*] east $side_pin_layer [expr {$band_y0 + 2.0}] [expr {$band_y1 - 2.0}]
spread_pins [concat [ports clk pclk rst_n presetn test_mode scan_en] [ports scan_in*] [ports scan_out*]] \
    west $side_pin_layer [expr {$band_y0 + 2.0}] [expr {$band_y1 - 2.0}]

# SAVE
write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def

source flow/config.tcl
set layout_dir $::env(LAYOUT_DIR)
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeram7_64x256.lef
read_lef $lef_dir/fakeram7_64x28.lef

set failures 0
proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}
proc pass {text} { puts "ok   $text" }
proc um {value} { expr {double($value) / 1000.0} }

# BASE REFERENCE
# Given the base revision's floorplan DEF, the layout is judged as the narrow
# revision: its die, pins and macro order against the base ones.
set narrow [expr {[info exists ::env(BASE_DEF)] && $::env(BASE_DEF) ne ""}]
if {$narrow} {
    set def_file [open $::env(BASE_DEF)]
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
            {^\s*-\s+(\S+)\s+fakeram\S+\s+\+\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} \
            $line -> name x y orient]} {
            set base_macro($name) [list $x $y $orient]
        }
    }
    close $def_file
    if {$def_units != 1000 || ![info exists base_x1] || $base_x0 != 0 || $base_y0 != 0} {
        error "$::env(BASE_DEF) has no die at the origin in nanometres"
    }
    set point {\( (-?\d+) (-?\d+) \)}
    foreach record [split $pin_text ";"] {
        if {![regexp {^\s*-\s+(\S+)} $record -> name]} continue
        if {![regexp "\\+ LAYER (\\S+) $point $point" $record -> layer x0 y0 x1 y1]
            || ![regexp "\\+ (?:FIXED|PLACED) $point N" $record -> x y]} {
            error "base pin $name has no shape or is not placed upright"
        }
        set base_pin($name) [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
    if {[array size base_pin] == 0 || [array size base_macro] != 20} { error "$::env(BASE_DEF) lacks pins or macros" }
    puts [format "Judged as the narrow revision of a base die %.3f x %.3f um" [um $base_x1] [um $base_y1]]
}

# PLACED DESIGN
read_def $::env(DEF)
set block [ord::get_db_block]
proc area_of {master} { expr {[um [$master getWidth]] * [um [$master getHeight]]} }
set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macros [expr {$macros + [area_of $master]}]
    } elseif {![string match TAPCELL* [$master getName]]} {
        set cells [expr {$cells + [area_of $master]}]
    }
}
# Rows under the macros are cut, so the core is the die less its margin.
set die [$block getDieArea]
set margin [expr {int(round($core_margin * 1000))}]
set core_box [odb::new_Rect [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] \
    [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]]
set width [um [$core_box dx]]
set height [um [$core_box dy]]
set core [expr {$width * $height}]
set placed [expr {$cells / ($core - $macros)}]

# THRESHOLD VOLTAGES
set slvt 0
set all_cells 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name]} continue
    incr all_cells
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}
if {double($slvt) / $all_cells > $slvt_share} {
    fail [format "SLVT cells are %.1f%% of all cells" [expr {100.0 * $slvt / $all_cells}]]
} else {
    pass [format "SLVT cells %.1f%% of all cells" [expr {100.0 * $slvt / $all_cells}]]
}

# STARTING UTILIZATION
# The floorplan's netlist, read from its DEF, against the same core less macros.
set start_cells 0.0
set def_file [open $layout_dir/floorplan.def]
set in_components 0
while {[gets $def_file line] >= 0} {
    if {[string match "COMPONENTS *" $line]} { set in_components 1; continue }
    if {[string match "END COMPONENTS*" $line]} break
    if {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} { fail "floorplan cell master $master_name is unknown"; continue }
        if {![$master isBlock] && ![string match TAPCELL* $master_name]} {
            set start_cells [expr {$start_cells + [area_of $master]}]
        }
    }
}
close $def_file
set start [expr {$start_cells / ($core - $macros)}]
set wanted_start [expr {$narrow ? $narrow_utilization : $utilization}]
if {abs($start - $wanted_start) > 0.01} {
    fail [format "starting utilization %.3f, not %.2f" $start $wanted_start]
} else {
    pass [format "starting utilization %.3f" $start]
}

# OUTLINE
# The narrow die is the base one less the eastern strip, to a whole site.
if {$narrow} {
    set wanted_x1 [expr {$narrow_share * $base_x1}]
    if {[$die xMin] != 0 || [$die yMin] != 0 || [$die yMax] != $base_y1} {
        fail [format "die %.3f x %.3f um does not keep the base height of %.3f um" \
            [um [$die dx]] [um [$die dy]] [um $base_y1]]
    } elseif {[$die xMax] > $wanted_x1 || [$die xMax] <= $wanted_x1 - 54} {
        fail [format "die is %.3f um wide, not %.2f of the base %.3f um" [um [$die xMax]] $narrow_share [um $base_x1]]
    } else {
        pass [format "die %.3f x %.3f um, %.4f of the base width" [um [$die dx]] [um [$die dy]] \
            [expr {double([$die xMax]) / $base_x1}]]
    }
} elseif {$width / $height < 0.9 * $aspect || $width / $height > 1.15 * $aspect} {
    fail [format "core %.1f x %.1f um is not about %.1f times as wide as tall" $width $height $aspect]
} else {
    pass [format "core %.1f x %.1f um" $width $height]
}

# PLACED UTILIZATION
if {$placed > $placed_utilization} {
    fail [format "placed utilization %.3f is over %.2f" $placed $placed_utilization]
} else {
    pass [format "placed utilization %.3f" $placed]
}
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

# MACROS
# Data macros are flush with the core's north or south edge with their read
# pins toward the band, and each facing pair has its pins toward its channel.
set before_macros $failures
set north_data {}
set south_data {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set name [$inst getName]
    if {[$master getName] eq "fakeram7_64x256"} {
        if {[$box yMax] == [$core_box yMax]} {
            if {$orient ni {R0 MY}} { fail "north macro $name is $orient" }
            lappend north_data [list [$box xMin] $orient $name $box]
        } elseif {[$box yMin] == [$core_box yMin]} {
            if {$orient ni {MX R180}} { fail "south macro $name is $orient" }
            lappend south_data [list [$box xMin] $orient $name $box]
        } else {
            fail "macro $name is flush with neither the north nor the south core edge"
        }
    } elseif {[$master getName] eq "fakeram7_64x28"} {
        set middle [expr {([$box yMin] + [$box yMax]) / 2}]
        set core_middle [expr {([$core_box yMin] + [$core_box yMax]) / 2}]
        set wanted [expr {$middle > $core_middle ? "R0" : "MX"}]
        if {$orient ne $wanted} { fail "tag macro $name is $orient, not $wanted" }
    }
    if {[$box xMin] < [$core_box xMin] || [$box xMax] > [$core_box xMax]
        || [$box yMin] < [$core_box yMin] || [$box yMax] > [$core_box yMax]} {
        fail "macro $name leaves the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is not fixed" }
    lappend keepouts [list [expr {[$box xMin] - 1000 * $macro_halo + 1}] [expr {[$box yMin] - 1000 * $macro_halo + 1}] \
        [expr {[$box xMax] + 1000 * $macro_halo - 1}] [expr {[$box yMax] + 1000 * $macro_halo - 1}] $name]
}
foreach {row west_orient east_orient} [list north_data MY R0 south_data R180 MX] {
    set sorted [lsort -integer -index 0 [set $row]]
    if {[llength $sorted] != 8} { fail "$row holds [llength $sorted] macros, not 8"; continue }
    foreach {west east} $sorted {
        lassign $west - west_is west_name west_box
        lassign $east - east_is east_name east_box
        set channel [um [expr {[$east_box xMin] - [$west_box xMax]}]]
        if {$narrow} {
            set wrong_channel [expr {$channel < $narrow_channel_width || $channel > $narrow_channel_width + 0.5}]
        } else {
            set wrong_channel [expr {abs($channel - $channel_width) > 0.5}]
        }
        if {$west_is ne $west_orient || $east_is ne $east_orient} {
            fail "pair $west_name $east_name is $west_is $east_is, not $west_orient $east_orient"
        } elseif {$wrong_channel} {
            fail "channel between $west_name and $east_name is $channel um"
        } else {
            # Channels are keep-outs too.
            lappend keepouts [list [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax] "channel of $west_name"]
        }
    }
    # Pairs back to back need the gap that the router accepts between their obstructions.
    foreach {west east} [lrange $sorted 1 end-1] {
        set gap [um [expr {[[lindex $east 3] xMin] - [[lindex $west 3] xMax]}]]
        if {$gap < $pair_gap - 0.0005} { fail "pairs at [lindex $west 2] and [lindex $east 2] stand $gap um apart" }
    }
    # The narrow revision keeps each macro's row, orientation and order.
    if {$narrow} {
        set base_order [lsort -integer -index 0 [lmap entry $sorted {
            set name [lindex $entry 2]
            if {![info exists base_macro($name)]} { fail "macro $name is not in the base floorplan"; continue }
            lassign $base_macro($name) x y orient
            if {[[lindex $entry 3] yMin] != $y} { fail "macro $name left its base row" }
            if {[dict get {N R0 FN MY S R180 FS MX} $orient] ne [lindex $entry 1]} { fail "macro $name is not turned as in the base" }
            list $x $name
        }]]
        if {[lmap entry $base_order { lindex $entry 1 }] ne [lmap entry $sorted { lindex $entry 2 }]} {
            fail "$row is not in its base order"
        }
    }
}
if {$failures == $before_macros} { pass "macro rows, orientations and channels" }

# KEEP-OUTS
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1 what
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            if {$intruders < 5} { fail "[$inst getName] lies in the keep-out of $what" }
            incr intruders
        }
    }
}
if {$intruders} { fail "$intruders cells in macro halos or channels" } else { pass "no cell in a halo or channel" }

# PINS
# North and south pins within the western share of the base edge and of the
# narrow outline's edge; east and west pins within the band; layers as planned.
set band_y0 [expr {[$core_box yMin] + 46800}]
set band_y1 [expr {[$core_box yMax] - 46800}]
if {$narrow} {
    set base_limit [expr {$pin_share * [um $base_x1]}]
    set narrow_limit [expr {$narrow_share * $die_width}]
} else {
    set base_limit [expr {$pin_share * $die_width}]
    set narrow_limit [expr {$narrow_share * $narrow_share * $die_width}]
}
set misplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [$bterm getBBox]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[string match req_* $name] || [string match blk_* $name]} {
        set wanted [list north $edge_pin_layer]
    } elseif {[string match tex_* $name]} {
        set wanted [list south $edge_pin_layer]
    } elseif {[string match apb_* $name]} {
        set wanted [list east $side_pin_layer]
    } else {
        set wanted [list west $side_pin_layer]
    }
    lassign $wanted side wanted_layer
    set problem ""
    switch $side {
        north { if {$y < $die_height - 0.5} { set problem "not on the north edge" } }
        south { if {$y > 0.5} { set problem "not on the south edge" } }
        east { if {$x < $die_width - 0.5} { set problem "not on the east edge" } }
        west { if {$x > 0.5} { set problem "not on the west edge" } }
    }
    if {$side in {north south} && ($x > $base_limit || $x > $narrow_limit)} {
        set problem [format "at x %.2f, past %.2f (base) or %.2f (narrow)" $x $base_limit $narrow_limit]
    }
    if {$side in {east west} && ($y < [um $band_y0] || $y > [um $band_y1])} {
        set problem [format "at y %.2f, outside the band" $y]
    }
    if {$layer ne $wanted_layer} { set problem "on $layer, not $wanted_layer" }
    if {$problem ne ""} {
        if {$misplaced < 5} { fail "pin $name $problem" }
        incr misplaced
    }
}
if {$misplaced} { fail "$misplaced pins misplaced" } else { pass "pin sides and layers" }

# PINS AGAINST THE BASE
# North, south and west pins keep their base boxes, and the APB pins their
# heights and order on the new east edge.
if {$narrow} {
    set moved 0
    set apb_order {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        if {![info exists base_pin($name)]} { fail "pin $name is not in the base floorplan"; incr moved; continue }
        lassign $base_pin($name) base_layer x0 y0 x1 y1
        set box [$bterm getBBox]
        set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
        if {[string match apb_* $name]} {
            set shift [expr {[$die xMax] - $base_x1}]
            lappend apb_order [list [$box yMin] $name]
        } else {
            set shift 0
        }
        if {$layer ne $base_layer || [$box xMin] != $x0 + $shift || [$box xMax] != $x1 + $shift
            || [$box yMin] != $y0 || [$box yMax] != $y1} {
            if {$moved < 5} {
                fail [format "pin %s at (%.3f %.3f) on %s, base (%.3f %.3f) on %s" $name \
                    [um [$box xMin]] [um [$box yMin]] $layer [um [expr {$x0 + $shift}]] [um $y0] $base_layer]
            }
            incr moved
        }
    }
    set base_apb [lsort -integer -index 0 [lmap name [array names base_pin apb_*] { list [lindex $base_pin($name) 2] $name }]]
    set now_apb [lsort -integer -index 0 $apb_order]
    if {[lmap entry $now_apb { lindex $entry 1 }] ne [lmap entry $base_apb { lindex $entry 1 }]} {
        fail "APB pins are not in their base order on the east edge"
    } elseif {$moved} {
        fail "$moved pins off their base places"
    } else {
        pass "[llength $now_apb] APB pins in base order on the new edge, other pins in their base places"
    }
}

# ROUTING LAYERS
# Signals stay on M2 to M7 by the flow's setting, and any wire already drawn does too.
if {$signal_layers ne "M2-M7"} { fail "signal layers are $signal_layers" }
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        set layer [[$shape getTechLayer] getName]
        if {$layer in {M1 M8 M9}} { incr high_wires; break }
    }
}
if {$high_wires} { fail "$high_wires signal nets have wires on M1, M8 or M9" } else { pass "signal layers $signal_layers" }

# SCAN CHAINS
# Every scan flop is on exactly one chain, each chain runs from its scan input
# through SI and QN to its scan output, and none ends on a synchronizer's first stage.
proc source_of {net} {
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] } }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} { return [source_of [[$inst findITerm A] getNet]] }
        return [list inst $inst]
    }
    return {none {}}
}
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        lassign [source_of $net] kind driver
        if {$kind eq "port"} { return $driver }
        if {$kind ne "inst" || ![string match ICG* [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm CLK] getNet]
    }
    return ""
}
set chain_file [open $layout_dir/scan_chains.txt]
set chained {}
set chain_count 0
set clocks {}
while {[gets $chain_file line] >= 0} {
    set members [lassign $line - index port length]
    incr chain_count
    lappend clocks $port
    set previous [list port "scan_in\[$index\]"]
    foreach name $members {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { fail "chain $index names $name, which is missing"; break }
        if {[clock_of $inst] ne $port} { fail "chain $index on $port holds $name of another clock" }
        if {[source_of [[$inst findITerm SI] getNet]] ne $previous} { fail "chain $index is broken at $name"; break }
        set previous [list inst $inst]
        lappend chained $name
    }
    if {[source_of [[$block findBTerm "scan_out\[$index\]"] getNet]] ne $previous} {
        fail "chain $index does not reach scan_out\[$index\]"
    }
    set last [$block findInst [lindex $members end]]
    lassign [source_of [[$last findITerm D] getNet]] kind driver
    if {($kind eq "port" && $driver in {rst_n presetn})
        || ($kind eq "inst" && [string match SDF* [[$driver getMaster] getName]] && [clock_of $driver] ne $port)} {
        fail "chain $index ends on the synchronizer first stage [lindex $members end]"
    }
}
close $chain_file
set expected_clocks [concat [lrepeat $clk_chains clk] [lrepeat $pclk_chains pclk]]
if {$clocks ne $expected_clocks} { fail "chains are on $clocks" }
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} { lappend flops [$inst getName] }
    if {[regexp {^DFF} $master]} { fail "[$inst getName] is still a plain flop" }
}
if {[lsort $flops] ne [lsort -unique $chained]} {
    fail "[llength $flops] scan flops, [llength [lsort -unique $chained]] on chains, [llength $chained] chain places"
} else {
    pass "$chain_count chains hold all [llength $flops] scan flops"
}

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: all passed"

namespace eval scan_order {}

# Driver pin or input port of a net
proc scan_order::driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list pin $iterm] }
    }
    return {none {}}
}

# CLOCKS
# Clock port, nearest clock gate and leaf net of a flop
proc scan_order::clock_of {inst} {
    set iterm [$inst findITerm CLK]
    set leaf [$iterm getNet]
    set gate none
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        lassign [driver $net] kind source
        if {$kind eq "port"} { return [list [$source getName] $gate [$leaf getName]] }
        if {$kind eq "none"} break
        set cell [$source getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            if {$gate eq "none"} { set gate [$cell getName] }
            set iterm [$cell findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set iterm [$cell findITerm A]
        } else {
            break
        }
    }
    error "cannot trace the clock of [$inst getName] to a port"
}

# Flop or port behind a data pin
proc scan_order::data_source {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return {none {}} }
        lassign [driver $net] kind source
        if {$kind eq "port"} { return [list port [$source getName]] }
        if {$kind ne "pin"} { return {none {}} }
        set inst [$source getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} { return [list flop $inst] }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return {logic {}} }
        set iterm [$inst findITerm A]
    }
    return {logic {}}
}

# Scan flops and their clocks
proc scan_order::flop_clocks {block} {
    set flops {}
    set clocks [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        lappend flops $inst
        set clock [clock_of $inst]
        if {[lindex $clock 0] ni {clk pclk}} { error "[$inst getName] is clocked from [lindex $clock 0]" }
        dict set clocks [$inst getName] $clock
    }
    list $flops $clocks
}

# SYNCHRONIZER FIRST STAGES
# A flop whose data comes straight from a flop of the other clock or from a
# reset pin is a first stage, and no chain may end on one.
proc scan_order::first_stages {flops clocks} {
    set stages [dict create]
    foreach inst $flops {
        lassign [data_source [$inst findITerm D]] kind source
        set name [$inst getName]
        set port [lindex [dict get $clocks $name] 0]
        if {($kind eq "port" && $source in {rst_n presetn})
            || ($kind eq "flop" && [lindex [dict get $clocks [$source getName]] 0] ne $port)} {
            dict set stages $name 1
        }
    }
    return $stages
}

# SHIFT PATHS
# Flop or scan-in buffer behind a scan input, and the cells between
proc scan_order::shift_source {iterm in_buffers} {
    set cells {}
    set start [[$iterm getInst] getName]
    for {set depth 0} {$depth < 512} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return [list open {} $cells] }
        lassign [driver $net] kind source
        if {$kind ne "pin"} { return [list $kind {} $cells] }
        set cell [$source getInst]
        set name [$cell getName]
        if {[dict exists $in_buffers $name]} { return [list port [dict get $in_buffers $name] $cells] }
        set master [[$cell getMaster] getName]
        if {[string match SDF* $master] && [[$source getMTerm] getName] eq "QN"} { return [list flop $cell $cells] }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return [list logic $cell $cells] }
        lappend cells $cell
        set iterm [$cell findITerm A]
    }
    error "the scan path into $start does not end"
}

# Scan port buffers by chain index
proc scan_order::port_buffers {block count} {
    set in_buffers [dict create]
    set out_buffers [dict create]
    for {set index 0} {$index < $count} {incr index} {
        set port [$block findBTerm "scan_in\[$index\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "no net on scan_in\[$index\]" }
        set loads [[$port getNet] getITerms]
        if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            error "scan_in\[$index\] does not feed one buffer"
        }
        dict set in_buffers $index [[lindex $loads 0] getInst]

        set port [$block findBTerm "scan_out\[$index\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "no net on scan_out\[$index\]" }
        lassign [driver [$port getNet]] kind source
        if {$kind ne "pin" || ![string match BUF* [[[$source getInst] getMaster] getName]]} {
            error "scan_out\[$index\] is not driven by a buffer"
        }
        dict set out_buffers $index [$source getInst]
    }
    return [list $in_buffers $out_buffers]
}

# CHAINS IN THE DATABASE
# Chains from scan-in to scan-out buffer, and the cells on their paths.
# Every scan flop must be met exactly once.
proc scan_order::trace_chains {block flops in_buffers out_buffers} {
    set by_buffer [dict create]
    dict for {index buffer} $in_buffers { dict set by_buffer [$buffer getName] $index }
    set path_cells [dict create]
    set next [dict create]
    set heads [dict create]
    foreach inst $flops {
        set name [$inst getName]
        lassign [shift_source [$inst findITerm SI] $by_buffer] kind source cells
        foreach cell $cells { dict set path_cells [$cell getName] 1 }
        switch $kind {
            flop {
                set from [$source getName]
                if {[dict exists $next $from]} { error "$from feeds the scan inputs of two flops" }
                dict set next $from $name
            }
            port {
                if {[dict exists $heads $source]} { error "scan_in\[$source\] feeds two flops" }
                dict set heads $source $name
            }
            default { error "the scan input of $name comes from $kind, not a flop or scan-in buffer" }
        }
    }

    set chains [dict create]
    set seen [dict create]
    dict for {index buffer} $out_buffers {
        lassign [shift_source [$buffer findITerm A] $by_buffer] kind source cells
        if {$kind ne "flop"} { error "scan_out\[$index\] is fed from $kind, not a flop" }
        foreach cell $cells { dict set path_cells [$cell getName] 1 }
        if {![dict exists $heads $index]} { error "scan_in\[$index\] feeds no flop" }
        set name [dict get $heads $index]
        set order {}
        while {1} {
            if {[dict exists $seen $name]} { error "$name is met twice in the chains" }
            dict set seen $name 1
            lappend order $name
            if {![dict exists $next $name]} break
            set name [dict get $next $name]
        }
        if {$name ne [$source getName]} { error "chain $index ends on $name, but scan_out\[$index\] is fed by [$source getName]" }
        dict set chains $index $order
    }
    if {[dict size $seen] != [llength $flops]} {
        error "the chains hold [dict size $seen] of [llength $flops] scan flops"
    }
    return [list $chains [dict keys $path_cells]]
}

# ORDER
# Items are {x y payload}. Rows are walked alternately east and west, and
# there are as many as make the pitch along a row about the pitch across.
proc scan_order::serpentine {items} {
    if {[llength $items] < 3} { return $items }
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set x_min [tcl::mathfunc::min {*}$xs]
    set y_min [tcl::mathfunc::min {*}$ys]
    set width [expr {max([tcl::mathfunc::max {*}$xs] - $x_min, 1)}]
    set height [expr {max([tcl::mathfunc::max {*}$ys] - $y_min, 1)}]
    set rows [expr {max(1, int(round(sqrt([llength $items] * double($height) / $width))))}]
    set keyed {}
    foreach item $items {
        lassign $item x y
        set row [expr {min($rows - 1, int(($y - $y_min) * $rows / double($height)))}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $item]
    }
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    lmap item $keyed { lindex $item 2 }
}

# Serpentines from each corner
proc scan_order::serpentines {items} {
    set walks {}
    foreach {x_sign y_sign} {1 1 -1 1 1 -1 -1 -1} {
        set mirrored [lmap item $items {
            lassign $item x y payload
            list [expr {$x_sign * $x}] [expr {$y_sign * $y}] $item
        }]
        lappend walks [lmap item [serpentine $mirrored] { lindex $item 2 }]
    }
    return $walks
}

# A serpentine jumps wherever its rows are unevenly filled. Segments are
# reversed while that shortens the walk, which keeps its first item.
proc scan_order::untangle {items} {
    set count [llength $items]
    for {set pass 0} {$pass < 100} {incr pass} {
        set changed 0
        for {set first 1} {$first < $count - 1} {incr first} {
            for {set last [expr {$first + 1}]} {$last < $count} {incr last} {
                lassign [lindex $items [expr {$first - 1}]] a_x a_y
                lassign [lindex $items $first] b_x b_y
                lassign [lindex $items $last] c_x c_y
                set before [expr {abs($a_x - $b_x) + abs($a_y - $b_y)}]
                set after [expr {abs($a_x - $c_x) + abs($a_y - $c_y)}]
                if {$last + 1 < $count} {
                    lassign [lindex $items [expr {$last + 1}]] d_x d_y
                    set before [expr {$before + abs($c_x - $d_x) + abs($c_y - $d_y)}]
                    set after [expr {$after + abs($b_x - $d_x) + abs($b_y - $d_y)}]
                }
                if {$after + 1 < $before} {
                    set items [concat [lrange $items 0 [expr {$first - 1}]] \
                        [lreverse [lrange $items $first $last]] [lrange $items [expr {$last + 1}] end]]
                    set changed 1
                }
            }
        }
        if {!$changed} break
    }
    return $items
}

proc scan_order::centroid {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc scan_order::distance {from to} {
    lassign [$from getLocation] from_x from_y
    lassign [$to getLocation] to_x to_y
    expr {abs($from_x - $to_x) + abs($from_y - $to_y)}
}

# Root gate, then leaf cluster, then location
# The next root gate is the one whose cluster serpentine starts nearest the
# last flop, and each serpentine starts from the corner nearest to it.
proc scan_order::order_flops {insts clocks start} {
    set gate_leaves [dict create]
    set leaf_members [dict create]
    foreach inst $insts {
        lassign [dict get $clocks [$inst getName]] port gate leaf
        if {![dict exists $leaf_members $leaf]} { dict lappend gate_leaves $gate $leaf }
        dict lappend leaf_members $leaf $inst
    }
    set gate_walks [dict create]
    dict for {gate leaves} $gate_leaves {
        set items [lmap leaf $leaves { list {*}[centroid [dict get $leaf_members $leaf]] $leaf }]
        dict set gate_walks $gate [serpentines $items]
    }

    set order {}
    lassign $start here_x here_y
    while {[dict size $gate_walks]} {
        set best {}
        dict for {gate walks} $gate_walks {
            foreach walk $walks {
                lassign [lindex $walk 0] x y
                set cost [expr {abs($x - $here_x) + abs($y - $here_y)}]
                if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $gate $walk] }
            }
        }
        lassign $best cost gate walk
        dict unset gate_walks $gate

        foreach item [untangle $walk] {
            set flops [lmap inst [dict get $leaf_members [lindex $item 2]] { list {*}[$inst getLocation] $inst }]
            set best {}
            foreach walk [serpentines $flops] {
                foreach candidate [list $walk [lreverse $walk]] {
                    lassign [lindex $candidate 0] x y
                    set cost [expr {abs($x - $here_x) + abs($y - $here_y)}]
                    if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $candidate] }
                }
            }
            foreach flop [lindex $best 1] { lappend order [lindex $flop 2] }
            lassign [lindex $best 1 end] here_x here_y
        }
    }
    return $order
}

# Equal cuts, and no chain ends on a first stage. The flop moved to the end
# has the same edge as the last, so falling-edge flops stay first.
proc scan_order::cut {sequence count first_stages} {
    set total [llength $sequence]
    set pieces {}
    set moved 0
    for {set piece 0} {$piece < $count} {incr piece} {
        set order [lrange $sequence [expr {$piece * $total / $count}] [expr {($piece + 1) * $total / $count - 1}]]
        set edge [string range [[[lindex $order end] getMaster] getName] 0 3]
        set last [expr {[llength $order] - 1}]
        for {set tail $last} {$tail >= 0} {incr tail -1} {
            set inst [lindex $order $tail]
            if {![dict exists $first_stages [$inst getName]]
                && [string match $edge* [[$inst getMaster] getName]]} break
        }
        if {$tail < 0} { error "a chain holds only synchronizer first stages" }
        if {$tail != $last} {
            set order [linsert [lreplace $order $tail $tail] end [lindex $order $tail]]
            incr moved
        }
        lappend pieces $order
    }
    list $pieces $moved
}

# STATISTICS
# Shift hops by shared clock tree
proc scan_order::hop_counts {chains clocks} {
    set counts [dict create leaf 0 gate 0 across 0]
    dict for {index order} $chains {
        foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
            lassign [dict get $clocks $from] from_port from_gate from_leaf
            lassign [dict get $clocks $to] to_port to_gate to_leaf
            if {$from_leaf eq $to_leaf} {
                dict incr counts leaf
            } elseif {$from_gate eq $to_gate} {
                dict incr counts gate
            } else {
                dict incr counts across
            }
        }
    }
    return $counts
}

# Scan input HPWL and hop distance, in microns
proc scan_order::scan_wire {block flops chains in_buffers} {
    set dbu [$block getDbUnitsPerMicron]
    set nets [dict create]
    foreach inst $flops {
        set net [[$inst findITerm SI] getNet]
        if {$net ne "NULL"} { dict set nets [$net getName] $net }
    }
    set hpwl 0
    dict for {name net} $nets {
        set box [$net getTermBBox]
        incr hpwl [expr {[$box dx] + [$box dy]}]
    }
    set hops 0
    dict for {index order} $chains {
        set previous [dict get $in_buffers $index]
        foreach name $order {
            set inst [$block findInst $name]
            incr hops [distance $previous $inst]
            set previous $inst
        }
    }
    list [expr {double($hpwl) / $dbu}] [expr {double($hops) / $dbu}]
}

# Port buffers are dont_touch, so that repair keeps them, and the database
# refuses to reconnect a dont_touch pin. The flag is lifted for the change.
proc scan_order::reconnect {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    set old_kept [expr {$old ne "NULL" && [$old isDoNotTouch]}]
    if {$old_kept} { $old setDoNotTouch 0 }
    set new_kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $net setDoNotTouch $new_kept
    if {$old_kept} { $old setDoNotTouch 1 }
    $inst setDoNotTouch $kept
}

# RESTITCH
proc order_scan_chains {file} {
    global clk_chains pclk_chains
    set block [ord::get_db_block]
    set chain_count [expr {$clk_chains + $pclk_chains}]

    lassign [scan_order::flop_clocks $block] flops clocks
    set first_stages [scan_order::first_stages $flops $clocks]
    puts "Synchronizer first stages: [dict size $first_stages]"

    # Chains as stitched
    lassign [scan_order::port_buffers $block $chain_count] in_buffers out_buffers
    lassign [scan_order::trace_chains $block $flops $in_buffers $out_buffers] old_chains path_cells
    set ports [dict create]
    dict for {index order} $old_chains {
        set domains [lsort -unique [lmap name $order { lindex [dict get $clocks $name] 0 }]]
        if {[llength $domains] != 1} { error "chain $index mixes the clocks $domains" }
        dict lappend ports $domains $index
    }
    foreach {port count} [list clk $clk_chains pclk $pclk_chains] {
        if {![dict exists $ports $port] || [llength [dict get $ports $port]] != $count} {
            error "$count chains on $port expected"
        }
    }

    # New order, falling edge first
    set chains [dict create]
    dict for {port indices} $ports {
        set falling {}
        set rising {}
        foreach inst $flops {
            set name [$inst getName]
            if {[lindex [dict get $clocks $name] 0] ne $port} continue
            if {[string match SDFL* [[$inst getMaster] getName]]} { lappend falling $inst } else { lappend rising $inst }
        }
        set start [scan_order::centroid [lmap index $indices { dict get $in_buffers $index }]]
        set sequence [scan_order::order_flops $falling $clocks $start]
        if {[llength $sequence]} { set start [[lindex $sequence end] getLocation] }
        lappend sequence {*}[scan_order::order_flops $rising $clocks $start]
        set total [llength $sequence]
        set unique [llength [lsort -unique [lmap inst $sequence { $inst getName }]]]
        if {$unique != [llength $falling] + [llength $rising] || $total != $unique} {
            error "the $port order holds $total flops, $unique of them distinct, for [expr {[llength $falling] + [llength $rising]}]"
        }
        set count [llength $indices]
        if {$total < $count} { error "$port has $total flops for $count chains" }

        lassign [scan_order::cut $sequence $count $first_stages] pieces moved
        puts "Scan chains on $port: $count, [llength $falling] falling-edge flops, $moved first stages moved from a chain end"

        # Nearest free port pair per piece
        set costs {}
        for {set piece 0} {$piece < $count} {incr piece} {
            set order [lindex $pieces $piece]
            foreach index $indices {
                set cost [expr {[scan_order::distance [dict get $in_buffers $index] [lindex $order 0]]
                    + [scan_order::distance [lindex $order end] [dict get $out_buffers $index]]}]
                lappend costs [list $cost $piece $index]
            }
        }
        set taken [dict create]
        foreach item [lsort -integer -index 0 $costs] {
            lassign $item cost piece index
            if {[dict exists $taken piece$piece] || [dict exists $taken port$index]} continue
            dict set taken piece$piece 1
            dict set taken port$index 1
            dict set chains $index [lmap inst [lindex $pieces $piece] { $inst getName }]
        }
    }

    set hops_before [scan_order::hop_counts $old_chains $clocks]
    set wire_before [scan_order::scan_wire $block $flops $old_chains $in_buffers]

    # Stitch
    for {set index 0} {$index < $chain_count} {incr index} {
        set previous [[[dict get $in_buffers $index] findITerm Y] getNet]
        foreach name [dict get $chains $index] {
            set inst [$block findInst $name]
            set scan_input [$inst findITerm SI]
            if {[$scan_input getNet] ne $previous} { scan_order::reconnect $scan_input $previous }
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} { error "$name has no net on QN" }
        }
        set out_input [[dict get $out_buffers $index] findITerm A]
        if {[$out_input getNet] ne $previous} { scan_order::reconnect $out_input $previous }
    }

    # Unloaded cells of the old paths
    set pending [dict create]
    foreach name $path_cells { dict set pending $name 1 }
    set removed 0
    while {1} {
        set found {}
        foreach name [dict keys $pending] {
            set inst [$block findInst $name]
            set output [$inst findITerm Y]
            set net [$output getNet]
            set loaded 0
            if {$net ne "NULL"} {
                if {[llength [$net getBTerms]]} { set loaded 1 }
                foreach other [$net getITerms] {
                    if {$other ne $output && [$other isInputSignal]} { set loaded 1; break }
                }
            }
            if {!$loaded} { lappend found $name }
        }
        if {![llength $found]} break
        foreach name $found {
            set inst [$block findInst $name]
            if {[$inst isDoNotTouch]} { error "$name is left without load but is dont_touch" }
            set net [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
            dict unset pending $name
            incr removed
        }
    }
    puts "Scan paths: removed $removed cells left without load"

    # Check
    set remaining [lindex [scan_order::trace_chains $block $flops $in_buffers $out_buffers] 1]
    if {[llength $remaining]} { error "[llength $remaining] cells remain on the scan paths" }

    # Statistics and chain file
    set hops_after [scan_order::hop_counts $chains $clocks]
    set wire_after [scan_order::scan_wire $block $flops $chains $in_buffers]
    foreach stage {before after} hops [list $hops_before $hops_after] wire [list $wire_before $wire_after] {
        puts [format "Scan hops %s: %d on one leaf net, %d under one root gate, %d across root gates" \
            $stage [dict get $hops leaf] [dict get $hops gate] [dict get $hops across]]
        puts [format "Scan wire %s: %.1f um HPWL of scan input nets, %.1f um from source to scan input" \
            $stage {*}$wire]
    }

    set chain_file [open $file w]
    for {set index 0} {$index < $chain_count} {incr index} {
        set order [dict get $chains $index]
        set port [lindex [dict get $clocks [lindex $order 0]] 0]
        puts $chain_file "chain $index $port [llength $order] $order"
        puts "Chain $index on $port: [llength $order] flops"
    }
    close $chain_file
    check_scan_chains $file
}

# CHECK
# The chains listed in a file must be those in the database, the first
# clk_chains on clk and the rest on pclk, with falling-edge flops first and
# no synchronizer first stage last.
proc check_scan_chains {file} {
    global clk_chains pclk_chains
    set block [ord::get_db_block]
    set chain_count [expr {$clk_chains + $pclk_chains}]
    lassign [scan_order::flop_clocks $block] flops clocks
    set first_stages [scan_order::first_stages $flops $clocks]
    lassign [scan_order::port_buffers $block $chain_count] in_buffers out_buffers
    set traced [lindex [scan_order::trace_chains $block $flops $in_buffers $out_buffers] 0]

    set listed [dict create]
    set source [open $file]
    set lines [split [read $source] "\n"]
    close $source
    foreach line $lines {
        if {[string trim $line] eq ""} continue
        set names [lassign $line word index port count]
        if {$word ne "chain" || ![string is integer -strict $index] || $index < 0 || $index >= $chain_count} {
            error "$file: not a chain line: [string range $line 0 60]"
        }
        if {[dict exists $listed $index]} { error "$file lists chain $index twice" }
        if {[llength $names] != $count} { error "$file: chain $index lists [llength $names] flops for a length of $count" }
        set expected [expr {$index < $clk_chains ? "clk" : "pclk"}]
        if {$port ne $expected} { error "$file: chain $index is on $port, not $expected" }
        dict set listed $index $names

        set stitched [dict get $traced $index]
        if {$names ne $stitched} {
            set position 0
            while {[lindex $names $position] eq [lindex $stitched $position]} { incr position }
            error "chain $index differs from the database at flop [expr {$position + 1}]:\
                [lindex $names $position] listed, [lindex $stitched $position] stitched"
        }
        set rising 0
        foreach name $names {
            if {[lindex [dict get $clocks $name] 0] ne $port} { error "$name in chain $index is not on $port" }
            set falling [string match SDFL* [[[$block findInst $name] getMaster] getName]]
            if {$falling && $rising} { error "$name in chain $index is a falling-edge flop after a rising-edge one" }
            if {!$falling} { set rising 1 }
        }
        if {[dict exists $first_stages [lindex $names end]]} { error "chain $index ends on the synchronizer first stage [lindex $names end]" }
    }
    if {[dict size $listed] != $chain_count} { error "$file lists [dict size $listed] of $chain_count chains" }
    puts "Scan chains in $file match the database: $chain_count chains, [llength $flops] flops"
}

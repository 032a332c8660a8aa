set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The pin that drives a net, or the port that feeds it
proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list pin $iterm] }
    }
    return {none {}}
}

# CLOCK DOMAINS
# Each flop's clock is traced back through clock gates and buffers to its port.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        lassign [driver_of $net] kind driver
        if {$kind eq "port"} { return $driver }
        if {$kind eq "none"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# The flop or port behind a data pin, through buffers and inverters only
proc data_source {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return {none {}} }
        lassign [driver_of $net] kind driver
        if {$kind ne "pin"} { return [list $kind $driver] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} { return [list flop $inst] }
        if {![regexp {^(BUF|INV|HB)} $master]} { return {logic {}} }
        set iterm [$inst findITerm A]
    }
    return {logic {}}
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { lappend flops $inst }
}
foreach inst $flops {
    set port [clock_port [$inst findITerm CLK]]
    if {$port ni {clk pclk}} { error "cannot trace the clock of [$inst getName] to clk or pclk" }
    set domain([$inst getName]) $port
}

# SYNCHRONIZER FIRST STAGES
# A flop whose data comes straight from a flop of the other clock or from a
# reset pin is a first stage, and no chain may end on one.
set first_stages {}
foreach inst $flops {
    lassign [data_source [$inst findITerm D]] kind source
    set name [$inst getName]
    if {($kind eq "port" && $source in {rst_n presetn})
        || ($kind eq "flop" && $domain([$source getName]) ne $domain($name))} {
        lappend first_stages $name
    }
}
puts "Synchronizer first stages: [llength $first_stages]"

# CHAINS BY LOCATION
# A clock's flops are cut into equal vertical slices, one a chain, and each
# slice is walked in 10 um bands, alternately east and west. Flops of the
# falling edge go first in their chain.
proc order_slice {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {$y / 10000}]
        set along [expr {$band % 2 ? -$x : $x}]
        set late [string match SDFH* [[$inst getMaster] getName]]
        lappend keyed [list $late $band $along [$inst getName] $inst]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    lmap item $keyed { lindex $item 4 }
}

set chains {}
foreach {port count} [list clk $clk_chains pclk $pclk_chains] {
    set members {}
    foreach inst $flops {
        if {$domain([$inst getName]) eq $port} {
            lassign [$inst getLocation] x y
            lappend members [list $x [$inst getName] $inst]
        }
    }
    if {[llength $members] < $count} { error "$port has [llength $members] flops for $count chains" }
    set members [lmap item [lsort -integer -index 0 [lsort -index 1 $members]] { lindex $item 2 }]
    set total [llength $members]
    for {set chain 0} {$chain < $count} {incr chain} {
        set from [expr {$chain * $total / $count}]
        set to [expr {($chain + 1) * $total / $count - 1}]
        set order [order_slice [lrange $members $from $to]]
        # Move the last flop that is no first stage to the end.
        set last [expr {[llength $order] - 1}]
        for {set tail $last} {$tail >= 0} {incr tail -1} {
            if {[[lindex $order $tail] getName] ni $first_stages} break
        }
        if {$tail < 0} { error "a $port chain holds only synchronizer first stages" }
        if {$tail != $last} {
            set moved [lindex $order $tail]
            set order [linsert [lreplace $order $tail $tail] end $moved]
        }
        lappend chains [list $port $order]
    }
}

# STITCH
# Scan ports 0 to 14 take the clk chains and port 15 the pclk chain. The tie
# that held each scan output low goes.
proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

set chain_file [open $::env(LAYOUT_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
    lassign $chain port order
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set out_port [$block findBTerm "scan_out\[$index\]"]
    if {$out_port eq "NULL"} { error "no port scan_out\[$index\]" }
    set old [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set readers 0
        foreach iterm [$old getITerms] { if {[$iterm isInputSignal]} { incr readers } }
        if {$readers == 0} {
            foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $old
        }
    }
    puts $chain_file "chain $index $port [llength $order] [lmap inst $order { $inst getName }]"
    puts "Chain $index on $port: [llength $order] flops"
    incr index
}
close $chain_file

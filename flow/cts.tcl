source flow/config.tcl
source flow/checks.tcl
source flow/cleanup.tcl
source flow/scan_order.tcl
set out_dir $::env(LAYOUT_DIR)
source flow/corners.tcl
read_db $out_dir/place.odb
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $barred_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The macros' clock pins leave their bank gates while the tree is built, so
# that the builder balances the registers alone. They come back afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} { error "macro [$inst getName] has no clock" }
    lappend macro_clocks $pin $net
    $pin disconnect
}

# ROOT GATES AT THEIR REGISTERS
# A unit's registers spread over the band, so its root gate goes to their
# centroid and the branch behind it starts where its loads are. The placer
# had left the gates of the smaller units far from theirs.
proc net_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
foreach iterm [$clock_net getITerms] {
    set gate [$iterm getInst]
    if {![string match ICG* [[$gate getMaster] getName]] || [string match u_bank* [$gate getName]]} continue
    set x 0.0
    set y 0.0
    set loads 0
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set box [[$load getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr loads
    }
    if {$loads == 0} { error "root gate [$gate getName] clocks nothing" }
    place_inst -name [$gate getName] -location [list [expr {$x / $loads / $dbu}] [expr {$y / $loads / $dbu}]]
    puts "Root gate [$gate getName] at the centroid of its $loads loads"
}

# REGISTER TREE
# Leaf clusters of up to 64 registers within 60 um take one BUFx12 each
# where the default clusters took one for every 34, and no cell of the tree
# is further than 100 um from the next. Run 28 gives the leaf count and the
# clock power before and after.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance

# BANK GATES
# Each bank gate moves to the net of the tree's root buffer and is sized up,
# so that its macros are clocked ahead of the registers that drive their
# inputs. The tree builder would balance the bank nets against the register
# tree and give that lead away, so they are built here. Every macro gets a
# buffer in the band below its pin channel, a buffer west and one east of the
# gate drive these, and the gate sits between them.
proc root_net {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} { return $net }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return $net }
        set upper [$input getNet]
        if {[llength [$upper getBTerms]]} { return $net }
        set net $upper
    }
    error "no root above [$net getName]"
}
proc centre {box} {
    global dbu
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
# The register tree hangs behind delay buffers at its root, and the bank
# gates take the clock ahead of them, so that the macros lead the registers
# that drive their inputs by at least 30 ps at FF before hold repair (run 28).
set root [root_net [[[$block findInst u_bank0.u_clock_gate.u_cell] findITerm CLK] getNet]]
for {set index 0} {$index < $register_clock_delays} {incr index} {
    set delay [insert_buffer -net [get_nets [$root getName]] -buffer_cell $clock_root_buffer \
        -buffer_name clk_register_delay -net_name clk_register_delay]
    set root [[[$block findInst [get_full_name $delay]] findITerm A] getNet]
}

# BRANCH DELAYS
# Buffers ahead of a root gate clock its branch later. The unpack engine's
# record registers feed the lookup's write data registers directly, bit for
# bit, and with the two branches balanced those paths took 1,655 of the 1,666
# hold cells between branches in the narrow layout of run 32. Two buffers
# ahead of the unpack gate took the clock tree stage's hold cells from 1,284
# to 812, with setup at +10.3 ps (run 32).
foreach {gate count} $branch_clock_delays {
    if {[$block findInst $gate] eq "NULL"} { error "no root gate $gate for a branch delay" }
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -load_pins [get_pins $gate/CLK] -buffer_cell $branch_delay_buffer \
            -buffer_name branch_delay -net_name branch_delay
    }
}

set gate_master [[ord::get_db] findMaster $bank_gate_cell]
foreach {pin net} $macro_clocks { $pin connect $net }
foreach bank {0 1 2 3} {
    set gate [$block findInst "u_bank$bank.u_clock_gate.u_cell"]
    if {$gate eq "NULL"} { error "no clock gate for bank $bank" }
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $root
    $gate swapMaster $gate_master

    # Macro pins and the band's edge on the side of the data macros
    set macro_pins {}
    set north [expr {$bank < 2}]
    set edge [expr {$north ? 1e9 : -1e9}]
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set macro [$load getInst]
        if {![[$macro getMaster] isBlock]} { error "bank $bank gate drives [$macro getName], not a macro" }
        lappend macro_pins $load
        if {[[$macro getMaster] getName] ne "fakeram7_64x256"} continue
        set box [$macro getBBox]
        set edge [expr {$north ? min($edge, [$box yMin] / double($dbu)) : max($edge, [$box yMax] / double($dbu))}]
    }
    if {[llength $macro_pins] != 5} { error "bank $bank gate drives [llength $macro_pins] macros, not 5" }
    set edge [expr {$north ? $edge - $bank_clock_inset : $edge + $bank_clock_inset}]

    # Pin buffers, in the band below each pin channel. They stand back from
    # the channel's mouth, where its data wires fan out into the band: at the
    # mouth the narrow revision's global route overflowed (run 28).
    set mouths {}
    foreach load $macro_pins {
        set x [lindex [centre [$load getBBox]] 0]
        set y $edge
        set name "[[$load getInst] getName]/[[$load getMTerm] getName]"
        set buffer [insert_buffer -load_pins [get_pins $name] -buffer_cell $macro_clock_buffer \
            -buffer_name u_bank${bank}_macro_clock -net_name u_bank${bank}_macro_clock -location [list $x $y]]
        lappend mouths [list $x "[get_full_name $buffer]/A"]
    }
    set mouths [lsort -real -index 0 $mouths]

    # West and east buffers, and the gate between them
    set middle [expr {([lindex $mouths 0 0] + [lindex $mouths end 0]) / 2.0}]
    set sides {}
    foreach side {west east} {
        set members [lmap mouth $mouths {
            if {($side eq "west") == ([lindex $mouth 0] < $middle)} { set mouth } else continue
        }]
        if {[llength $members] == 0} continue
        set x 0.0
        foreach mouth $members { set x [expr {$x + [lindex $mouth 0]}] }
        set x [expr {$x / [llength $members]}]
        insert_buffer -load_pins [get_pins [lmap mouth $members { lindex $mouth 1 }]] -buffer_cell $bank_clock_buffer \
            -buffer_name u_bank${bank}_clock_$side -net_name u_bank${bank}_clock_$side -location [list $x $edge]
        lappend sides $x
    }
    place_inst -name [$gate getName] -location [list [expr {([lindex $sides 0] + [lindex $sides end]) / 2.0}] $edge]
    puts "Bank $bank: gate at [format %.1f [expr {([lindex $sides 0] + [lindex $sides end]) / 2.0}]] [format %.1f $edge], [llength $macro_pins] macro buffers"
}
detailed_placement

# SCAN CHAINS BEHIND THE TREE
# The chains are cut anew along the leaf clusters of each gated branch, so
# that a shift path rarely crosses from one leaf to another and needs no
# hold delay.
order_scan_chains $out_dir/scan_chains_cts.txt

# CONSTRAINTS BEHIND THE TREE
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
# Setup at the slow corner, hold at both. The cells that hold repair adds are
# counted, and those that feed macro inputs apart.
repair_design
repair_timing -setup -repair_tns 100

# POWER RECOVERY
# Cells on paths with slack go back down in size and threshold, at the slow
# corner, before the hold cells go in.
repair_timing -recover_power 100
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_timing -hold -hold_margin $hold_margin
set hold_cells [expr {[llength [$block getInsts]] - [dict size $before]}]
remove_unloaded_cells
# Hold cells crowd at the macro pins that they feed: 348 of them, for the 64
# write data inputs of one macro, stood in 96 um2 by its pin edge at 90% fill,
# and global routing overflowed M2 there (run 33). One site of padding on
# each side of every new cell spreads them before legalizing.
set new_cells [lmap inst [$block getInsts] { if {[dict exists $before [$inst getName]]} continue; set inst }]
set_placement_padding -instances $new_cells -left $hold_cell_padding -right $hold_cell_padding
detailed_placement
set_placement_padding -instances $new_cells -left 0 -right 0
optimize_mirroring
check_placement -verbose
global_connect
require_supplies
require_legal_macros
require_constrained

set macro_hold_cells [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        while {[set driver [net_driver $net]] ne ""} {
            set cell [$driver getInst]
            if {[dict exists $before [$cell getName]] || [dict exists $macro_hold_cells [$cell getName]]} break
            if {![regexp {^(HB|BUF)} [[$cell getMaster] getName]]} break
            dict set macro_hold_cells [$cell getName] 1
            set net [[$cell findITerm A] getNet]
        }
    }
}

# REPORTS
estimate_parasitics -placement
source flow/report.tcl
write_report $out_dir/cts_report.txt
set report [open $out_dir/cts_report.txt a]
puts $report "hold_cells $hold_cells"
puts $report "macro_hold_cells [dict size $macro_hold_cells]"
foreach scene {slow fast} {
    foreach {pin net} $macro_clocks {
        set name "[[$pin getInst] getName]/clk"
        sta::with_output_to_variable text { report_arrival -scene $scene [get_pins $name] }
        if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
            error "no rising clock arrival at $name in scene $scene"
        }
        puts $report "macro_clock_ps $scene $name $early $late"
    }
}
close $report
foreach scene {slow fast} {
    report_clock_skew -scene $scene > $out_dir/cts_skew_$scene.rpt
}

write_db $out_dir/cts.odb
write_def $out_dir/cts.def

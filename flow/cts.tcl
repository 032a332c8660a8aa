source flow/config.tcl
source flow/checks.tcl
source flow/cleanup.tcl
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

# TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# BANK GATES
# Each bank gate is moved to the net of the tree's root buffer and sized up,
# so that its macros are clocked ahead of the registers. The early clock gives
# the macro inputs their hold margin and the read paths more time.
proc net_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}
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
set gate_master [[ord::get_db] findMaster $bank_gate_cell]
set gated_nets {}
foreach bank {0 1 2 3} {
    set gate [$block findInst "u_bank$bank.u_clock_gate.u_cell"]
    if {$gate eq "NULL"} { error "no clock gate for bank $bank" }
    set clock_pin [$gate findITerm CLK]
    set root [root_net [$clock_pin getNet]]
    $clock_pin disconnect
    $clock_pin connect $root
    $gate swapMaster $gate_master
    lappend gated_nets [[[$gate findITerm GCLK] getNet] getName]
}
foreach {pin net} $macro_clocks { $pin connect $net }
clock_tree_synthesis -buf_list $clock_buffers -clk_nets $gated_nets -max_skew $clock_max_skew
detailed_placement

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
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_timing -hold -hold_margin $hold_margin
set hold_cells [expr {[llength [$block getInsts]] - [dict size $before]}]
remove_unloaded_cells
detailed_placement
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
        if {[regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
            puts $report "macro_clock_ps $scene $name $early $late"
        }
    }
}
close $report
foreach scene {slow fast} {
    report_clock_skew -scene $scene > $out_dir/cts_skew_$scene.rpt
}

write_db $out_dir/cts.odb
write_def $out_dir/cts.def

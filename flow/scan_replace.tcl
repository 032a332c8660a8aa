source flow/config.tcl
source flow/checks.tcl
set out_dir $::env(LAYOUT_DIR)
read_db $out_dir/grid.odb

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
# Every flop becomes its scan twin of the same size and Vt: DFFHQN to SDFH,
# DFFLQN to SDFL. Both kinds have QN only, so the data keeps its polarity and
# each chain inverts at every stage. A flop with no twin stops the flow.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    set name [$master getName]
    if {[string match ICG* $name] || [string match SDF* $name]} continue
    if {![regexp {^DFF([HL])QNx([0-9])(_ASAP7_75t_\w+)$} $name -> edge size suffix]} {
        error "flop [$inst getName] is a $name, which has no scan twin"
    }
    set twin [$db findMaster SDF${edge}x${size}$suffix]
    if {$twin eq "NULL"} { error "no scan twin SDF${edge}x${size}$suffix for [$inst getName]" }
    # The twin has more pins, so it is a new instance that takes over the name and nets.
    set inst_name [$inst getName]
    set scan_flop [odb::dbInst_create $block $twin "${inst_name}_scan"]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" && $pin eq "QN"} { set net [odb::dbNet_create $block "${inst_name}_scan_q"] }
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    odb::dbInst_destroy $inst
    $scan_flop rename $inst_name
    [$scan_flop findITerm SE] connect $scan_enable
    # Until the chains are stitched, each flop shifts into itself.
    [$scan_flop findITerm SI] connect [[$scan_flop findITerm QN] getNet]
    incr swapped
}
puts "Swapped $swapped flops to scan flops"

# CLOCK GATES FROM SYNTHESIS
# The gates that synthesis infers have their test enable tied low, which
# would stop the registers behind them in scan shift. Each takes scan_en, as
# the instantiated gates do.
set test_enabled 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq "NULL"} { error "clock gate [$inst getName] has no test enable" }
    if {[$net getName] eq [$scan_enable getName]} continue
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getMaster] } }
    if {$driver eq "" || ![string match TIELO* [$driver getName]]} {
        error "clock gate [$inst getName] has its test enable on [$net getName], neither scan_en nor a low tie"
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr test_enabled
}
puts "Connected the test enable of $test_enabled clock gates to scan_en"
global_connect
require_supplies

write_db $out_dir/scan.odb

source flow/config.tcl
source flow/checks.tcl
set out_dir $::env(LAYOUT_DIR)
source flow/libraries.tcl
read_db $out_dir/scan.odb
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $barred_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT BUFFERS
# The buffer pass leaves out inputs under case analysis, so the test controls
# get theirs by hand. Scan ports are buffered once the chains are stitched.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
foreach port {scan_en test_mode} {
    insert_buffer -net [get_nets $port] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${port}_port -net_name ${port}_buffered
}
global_connect

# Repair may otherwise take a port's buffer out, and sign-off wants one at
# every port, so the buffers on port nets are kept as they are. The scan
# outputs' buffers wait until the chains have replaced their ties.
proc keep_port_buffers {{skip {}}} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $skip [$bterm getName]]} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} { set_dont_touch [get_cells [$inst getName]] }
        }
    }
}
keep_port_buffers scan_out*

# REGISTERS AT THEIR PORTS
# The registers whose data inputs lie in the logic behind one of these input
# ports stand at its pin, held there through global placement, so that the
# port's budget covers only the way from the pin into them. Behind tex_ready
# the output buffer's read pointer and entry-valid flops also select the
# tex_data pins, which spread 268 um west of it; that path is an output path
# with the whole output budget (run 32: placed by the pins they drive, they
# missed from tex_ready by 1.2 ps).
proc port_registers {port} {
    set block [ord::get_db_block]
    set queue [list [[$block findBTerm $port] getNet]]
    set seen [dict create]
    set found {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            set master [[$inst getMaster] getName]
            if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} { lappend found $inst; continue }
            if {[regexp {^ICG} $master] || [[$inst getMaster] isBlock]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
            }
        }
    }
    return $found
}
set held {}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
foreach port $pin_registers {
    set bterm [[ord::get_db_block] findBTerm $port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    # Into the core by a few rows, two columns of registers side by side
    set x [expr {min(max($x, [$core xMin] / double($dbu) + 4.0), [$core xMax] / double($dbu) - 4.0)}]
    set y [expr {min(max($y, [$core yMin] / double($dbu) + 2.0), [$core yMax] / double($dbu) - 2.0)}]
    set registers [port_registers $port]
    if {[llength $registers] == 0 || [llength $registers] > $pin_registers_most} {
        error "port $port reaches [llength $registers] registers, not 1 to $pin_registers_most"
    }
    set index 0
    foreach inst $registers {
        set column [expr {$index % 2}]
        set row [expr {$index / 2}]
        place_inst -name [$inst getName] -location [list [expr {$x - 1.5 + 3.0 * $column}] \
            [expr {$y < 70 ? $y + 0.27 * $row : $y - 0.27 * $row}]] -status FIRM
        lappend held $inst
        incr index
    }
    puts "Port $port: [llength $registers] registers at its pin"
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
foreach inst $held { $inst setPlacementStatus PLACED }

# SCAN CHAINS
source flow/scan_stitch.tcl
for {set index 0} {$index < $clk_chains + $pclk_chains} {incr index} {
    insert_buffer -net [get_nets "scan_in\[$index\]"] -buffer_cell BUFx4_ASAP7_75t_L \
        -buffer_name scan_in_port_$index -net_name scan_in_buffered_$index
    insert_buffer -load_pins [get_ports "scan_out\[$index\]"] -buffer_cell BUFx4_ASAP7_75t_L \
        -buffer_name scan_out_port_$index -net_name scan_out_buffered_$index
}
keep_port_buffers
global_connect
require_constrained
require_supplies

write_db $out_dir/global_place.odb
write_def $out_dir/global_place.def

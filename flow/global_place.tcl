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

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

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

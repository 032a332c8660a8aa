# TRIAL OF THE ABSTRACT IN A PARENT
# The block's LEF is placed as a hard macro in a parent whose every port is
# wired straight to the same block pin, and the router connects them: each
# route runs from the parent's edge to a pin of the abstract, so every pin
# of the block must be reachable from outside it.
source flow/config.tcl
set out_dir $::env(PARENT_DIR)
set margin 17.28                ;# two lengths of 8.64 um, on which every routing grid repeats

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(BLOCK_LEF)
read_verilog $out_dir/parent.v
link_design keflavik_parent

set block_master [[ord::get_db] findMaster keflavik_txd]
set block_width [ord::dbu_to_microns [$block_master getWidth]]
set block_height [ord::dbu_to_microns [$block_master getHeight]]
set die_width [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site $site
source $platform_dir/openRoad/make_tracks.tcl
set block [[ord::get_db_block] findInst u_block]
$block setOrigin [ord::microns_to_dbu $margin] [ord::microns_to_dbu $margin]
$block setPlacementStatus FIRM

# Each parent pin on the die edge nearest its block pin, on the block pin's layer.
place_pins -hor_layers $side_pin_layer -ver_layers $edge_pin_layer -min_distance 0.192
set_routing_layers -signal $signal_layers
global_route -verbose
detailed_route -output_drc $out_dir/parent_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
write_def $out_dir/parent.def

# Every parent net must end at its block pin with a routed wire.
set unrouted 0
set nets 0
foreach net [[ord::get_db_block] getNets] {
    incr nets
    if {[$net getWire] eq "NULL"} {
        incr unrouted
        puts "PARENT unrouted net [$net getName]"
    }
}
set violations 0
if {[file exists $out_dir/parent_drc.rpt]} {
    set handle [open $out_dir/parent_drc.rpt]
    foreach line [split [read $handle] "\n"] {
        if {[string match "violation type:*" $line]} { incr violations }
    }
    close $handle
}
puts "PARENT nets $nets unrouted $unrouted violations $violations"

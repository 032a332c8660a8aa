source flow/config.tcl
source flow/checks.tcl
set out_dir $::env(ECO_LAYOUT_DIR)
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeram7_64x256.lef
read_lef $lef_dir/fakeram7_64x28.lef
read_def $out_dir/spliced.def
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
require_supplies

# The core is not in the DEF. As the floorplan made it, it is the die less
# its margin.
set block [ord::get_db_block]
set die [$block getDieArea]
set margin [expr {int(round($core_margin * [$block getDbUnitsPerMicron]))}]
$block setCoreArea [odb::new_Rect [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] \
    [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]]
write_db $out_dir/eco.odb
write_def $out_dir/eco.def

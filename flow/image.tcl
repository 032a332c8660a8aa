source flow/config.tcl

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeram7_64x256.lef
read_lef $lef_dir/fakeram7_64x28.lef
read_def $::env(DEF)

# Macros, cells and pins over the grid would be hidden by the straps, so the metal layers are left out.
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} { lappend hidden -display_option [list Layers/$layer false] }
save_image -width 1600 {*}$hidden $::env(IMAGE)

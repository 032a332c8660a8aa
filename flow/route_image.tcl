source flow/config.tcl

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeram7_64x256.lef
read_lef $lef_dir/fakeram7_64x28.lef
read_def $::env(DEF)

# Signal wiring on M2 to M7 over the cells and macros. The supply straps and
# meshes would cover it, so special nets are hidden, and fillers with them.
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Fill\ cell false} $::env(IMAGE)

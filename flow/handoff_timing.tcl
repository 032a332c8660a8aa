source flow/config.tcl
source flow/checks.tcl
set out_dir $::env(HANDOFF_DIR)
set corner $::env(CORNER)

# LIBRARIES
# One corner a session. With several corners loaded, the fast view would
# take the slow clock-to-output. The macros have a typical view only.
set pvt [dict get {ss SS tt TT ff FF} $corner]
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${pvt}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${pvt}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${pvt}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeram7_64x28.lib
read_db $::env(LAYOUT_DIR)/final.odb

# CONSTRAINTS
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# PARASITICS
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
write_spef $out_dir/keflavik_txd_$corner.spef

# TIMING VIEW
write_timing_model -library_name keflavik_txd_$corner $out_dir/keflavik_txd_$corner.lib
report_worst_slack -max
report_worst_slack -min

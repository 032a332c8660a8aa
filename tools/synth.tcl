lassign $argv out_dir sdc_file top
set rtl_files [lrange $argv 3 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
file mkdir $out_dir

set_thread_count 8

# LIBRARIES
# The first library sets the units (ps, fF), so the macros' Liberty comes last.
foreach vt {L SL} {
    set tag [dict get {L LVT SL SLVT} $vt]
    read_liberty $lib_dir/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeram7_64x28.lib

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef -library $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef -library $lef_dir/fakeram7_64x256.lef
read_lef -library $lef_dir/fakeram7_64x28.lef

# BARRED CELLS
# Scan flops are swapped in after the floorplan, so every flop used here must
# have a scan twin: DFFHQN and DFFLQN do, the Q-output x4 flops, the flop with
# set and clear and the latches do not. The thin cells are barred as in the
# platform, to ease routing. The full adder's LEF leaves out its inner M2 and
# V1, so the router sets its own vias too close to them (V1.S.2 in the GDS).
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* FAx1_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# REGISTERS
# Registers keep their names and their polarity, and constant or equal ones
# stay, so that the netlist can be compared register by register with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATING
# The lookup's write data (1,024 registers) loads only when a fill arrives,
# yet its registers took 1.36 mW of the 28.5 mW of standard-cell power in
# the busy window of release 1.1, where they never toggle. They are gated
# by synthesis in words of 64 bits, behind the lookup's root gate. No other
# register is gated, which keeps the starting utilization within 1% of its
# 42%.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 16 -max_bits 64 u_lookup.write_data*

read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/checks.rpt
report_wns > $out_dir/wns.rpt
report_tns > $out_dir/tns.rpt

write_netlist $out_dir/keflavik_txd.v

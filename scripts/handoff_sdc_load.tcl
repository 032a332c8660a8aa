source flow/config.tcl
set handoff_dir $::env(HANDOFF_DIR)
set out_dir $::env(OUT_DIR)

# LIBRARIES
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeram7_64x28.lib

# DESIGN
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeram7_64x256.lef
read_lef $lef_dir/fakeram7_64x28.lef
read_verilog $handoff_dir/keflavik_txd.v
link_design keflavik_txd

# CONSTRAINTS
# Tcl's source is refused while the SDC is read, so that it loads on its own
# or not at all. Every message of the read is kept for the check.
rename source ::handoff_source
proc source {args} { error "the SDC sources [join $args]" }
utl::teeStringBegin
set failed [catch { read_sdc $::env(SDC) } message]
set messages [utl::teeStringEnd]
rename source {}
rename ::handoff_source source

set report [open $out_dir/load.txt w]
puts $report "sdc $::env(SDC)"
if {$failed} { puts $report "error [string map {"\n" " "} $message]" }
foreach line [split $messages "\n"] {
    if {[regexp {WARNING|ERROR|Warning|Error|not found} $line]} { puts $report "message $line" }
}
close $report

# The constraints as the timer holds them, with every budget's reference.
write_sdc -digits 4 $out_dir/written.sdc

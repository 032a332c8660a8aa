source flow/config.tcl
source flow/checks.tcl
set side $::env(SIDE)
set corner $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set out_dir $::env(OUT_DIR)

# LIBRARIES
# The corner's own cells come first in both sessions, since the constraints
# name a driving cell and the macros' derates.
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
read_lef $lef_dir/asap7_tech_1x_201209.lef

# DESIGN
# The view side is a wrapper around the block's abstract and timing view, the
# flat side the routed netlist on its extracted parasitics.
if {$side eq "view"} {
    read_lef $handoff_dir/keflavik_txd.lef
    read_liberty $handoff_dir/keflavik_txd_$corner.lib
    read_verilog $::env(WRAPPER)
    link_design keflavik_txd_wrapper
} elseif {$side eq "flat"} {
    read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
    read_lef $lef_dir/fakeram7_64x256.lef
    read_lef $lef_dir/fakeram7_64x28.lef
    read_verilog $handoff_dir/keflavik_txd.v
    link_design keflavik_txd
} else {
    error "SIDE is view or flat, not $side"
}

# CONSTRAINTS
# The hand-off SDC less its reference pins, which the wrapper could not
# resolve: the port budgets count from the clock's edge at the port on both
# sides. The sign-off's helper must not enter the session.
read_constraints $::env(SDC)
if {[info commands at_mean_arrival] ne ""} { error "$::env(SDC) loads the sign-off's helper" }
set_propagated_clock [all_clocks]

# PARASITICS
if {$side eq "flat"} {
    set spef $handoff_dir/keflavik_txd_$corner.spef
    utl::teeStringBegin
    read_spef $spef
    set messages [utl::teeStringEnd]
    set report [open $out_dir/annotation_flat.txt w]
    puts $report "spef $spef"
    foreach line [split $messages "\n"] {
        if {[regexp {WARNING|ERROR|not found} $line]} { puts $report "message $line" }
    }
    sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    foreach line [split $text "\n"] {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
            puts $report "count [string map {" " _} $kind] $count"
        } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
            set pin [get_pins $name]
            set net [get_nets -of_objects $pin]
            set loads [expr {[llength [get_pins -of_objects $net]] - 1 + [llength [get_ports -quiet -of_objects $net]]}]
            set cell [get_property [get_cells -of_objects $pin] ref_name]
            puts $report "driver $name cell=$cell net=[get_full_name $net] loads=$loads"
        } elseif {[string trim $line] ne ""} {
            puts $report "other $line"
        }
    }
    close $report
}

# PORT SLACKS
# One line a port: the instance pins on its net, the case value and the
# worst setup and hold slack through it, INF where nothing is timed.
set report [open $out_dir/ports_$side.txt w]
puts $report "corner $corner"
foreach port [get_ports *] {
    set name [get_full_name $port]
    set net [get_nets -quiet -of_objects $port]
    set pins [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net]]}]
    sta::with_output_to_variable constant { report_constant $port }
    set case [expr {[regexp {case=(\S+)} $constant -> value] ? $value : "-"}]
    puts $report [format "port %s %s pins=%d case=%s setup=%s hold=%s" $name [get_property $port direction] \
        $pins $case [get_property $port slack_max] [get_property $port slack_min]]
}
close $report

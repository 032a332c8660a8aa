source flow/config.tcl
source flow/checks.tcl
set sdc $::env(SDC)
set handoff_dir $::env(HANDOFF_DIR)
set corners {ss tt ff}

# LIBRARIES
define_corners {*}$corners
foreach corner $corners {
    set pvt [dict get {ss SS tt TT ff FF} $corner]
    foreach vt {LVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${pvt}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${pvt}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${pvt}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
    }
    read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
    read_liberty -corner $corner $lib_dir/fakeram7_64x28.lib
}
read_db $::env(LAYOUT_DIR)/final.odb

# CONSTRAINTS
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

# PARASITICS
# Read after the constraints: a set_load that follows the SPEF is timed
# wrongly until the SPEF is read again.
foreach corner $corners {
    read_spef -corner $corner $handoff_dir/keflavik_txd_$corner.spef
}

# REFERENCE PINS
# With all three corners loaded, the helper that the SDC sources picks the
# one pin of each clock whose largest distance from the mean over the
# corners is the least.
proc pin_arrival {pin clock corner} {
    sta::with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        error "no rising $clock arrival at [get_full_name $pin] in corner $corner"
    }
    set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
    expr {($early + $late) / 2 - $edge}
}

set stream [open $sdc]
set text [read $stream]
close $stream
set clocks [lmap {match clock} [regexp -all -inline -- {\[at_mean_arrival (\w+)\]} $text] { set clock }]
set clocks [lsort -unique $clocks]
if {![llength $clocks]} { error "$sdc takes no budget from at_mean_arrival" }

set header [list "# Written by flow/handoff_sdc.tcl from $sdc" \
    "# on the final layout of the $::env(REVISION) revision. Each clock's port budgets" \
    "# count from one register clock pin, the one nearest the mean register" \
    "# arrival at SS, TT and FF together. Arrivals in ps, on the hand-off SPEF," \
    "# each midway between early and late." "#"]
set references {}
foreach clock $clocks {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} { error "at_mean_arrival gave no reference pin for $clock: $words" }
    set pin [lindex $words $at+1]
    set name [get_full_name $pin]
    dict set references $clock $name
    lappend header "# $clock reference $name"
    lappend header [format "#   %-6s %9s %9s %9s" corner arrival mean offset]
    foreach corner $corners {
        set arrival [pin_arrival $pin $clock $corner]
        set mean [mean_clock_arrival $clock $corner]
        lappend header [format "#   %-6s %9.2f %9.2f %+9.2f" $corner $arrival $mean [expr {$arrival - $mean}]]
        puts "reference $clock $corner $name arrival [format %.2f $arrival] mean [format %.2f $mean]"
    }
}
lappend header ""

# HAND-OFF SDC
# The sign-off SDC with each budget's clock and reference written out and the
# helper's source line left out, so that it loads in a timer on its own.
set lines {}
foreach line [split [string trimright $text "\n"] "\n"] {
    if {[regexp {^\s*source\s+(\S+)} $line -> file]} {
        if {[file tail $file] ne "sdc.tcl"} { error "$sdc sources $file, which the hand-off SDC cannot carry" }
        continue
    }
    foreach clock $clocks {
        set words "-clock $clock -reference_pin \[get_pins {[dict get $references $clock]}\]"
        set line [string map [list "{*}\[at_mean_arrival $clock\]" $words] $line]
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/} $line]} { error "$sdc: cannot write out '$line'" }
    if {$line eq "" && [lindex $lines end] eq ""} continue
    lappend lines $line
}
set stream [open $::env(OUT) w]
puts $stream [join [concat $header $lines] "\n"]
close $stream

source flow/config.tcl
source flow/checks.tcl
set out_dir $::env(REPORT_DIR)
set layout $::env(LAYOUT_DIR)/final.odb
set spef_dir $::env(SIGNOFF_DIR)/parasitics
foreach file [list $layout $::env(SDC) $spef_dir/SS.spef $spef_dir/FF.spef] {
    if {![file exists $file]} { error "missing $file" }
}
file mkdir $out_dir
source flow/corners.tcl
read_db $layout
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# SIGN-OFF PARASITICS
# The sign-off's own extraction is read, so that these arrivals can be held
# against the ones in its timing tables.
foreach {corner name} {slow SS fast FF} {
    read_spef -corner $corner $spef_dir/$name.spef
}
report_parasitic_annotation

# CLOCK ARRIVALS
# Early and late arrival of the rising clock edge at every register and macro
# clock pin, in ps, for each scene on its own.
set arrivals [open $out_dir/clock_arrivals.tsv w]
puts $arrivals "scene\tpin\tearly_ps\tlate_ps"
foreach scene {slow fast} {
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        sta::with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
        if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
            error "no rising clock arrival at $name in scene $scene"
        }
        puts $arrivals "$scene\t$name\t$early\t$late"
    }
}
close $arrivals

# WORST HOLD PATHS
# The 20 worst hold paths of the fast scene, each with the last clock pin that
# its launch and capture paths share and the pessimism removed there.
set path_count 20
set ranked {}
foreach end [find_timing_paths -path_delay min -scene fast -group_path_count $path_count \
                 -endpoint_path_count 1 -sort_by_slack] {
    lappend ranked [list [get_property $end slack] $end]
}
set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$path_count - 1}]]
if {[llength $ranked] < $path_count} { error "only [llength $ranked] hold paths in scene fast" }

set table [open $out_dir/hold_paths_fast.tsv w]
puts $table "rank\tslack_ps\tstartpoint\tendpoint\tcommon_pin\tshared_pins\tcrpr_ps"
set report [open $out_dir/hold_paths_fast.rpt w]
set rank 0
foreach entry $ranked {
    lassign $entry slack end
    incr rank
    set endpoint_pin [get_property $end endpoint]
    set endpoint [get_full_name $endpoint_pin]
    set launch [lreverse [lmap pin [[$end path] pins] { get_full_name $pin }]]
    set capture [lreverse [lmap pin [[$end target_clk_path] pins] { get_full_name $pin }]]
    set common -
    set shared 0
    foreach first $launch second $capture {
        if {$first eq "" || $first ne $second} break
        set common $first
        incr shared
    }

    sta::with_output_to_variable text {
        report_checks -path_delay min -scene fast -to $endpoint_pin -format full_clock_expanded -digits 4
    }
    set crpr -
    regexp -line {^\s*([-\d.]+)\s+[-\d.]+\s+clock reconvergence pessimism} $text -> crpr
    puts $report $text
    puts $table [format "%d\t%.4f\t%s\t%s\t%s\t%d\t%s" $rank $slack \
        [get_full_name [get_property $end startpoint]] $endpoint $common $shared $crpr]
}
close $table
close $report
puts "clock report: [llength [all_registers -clock_pins]] clock pins, $path_count hold paths"

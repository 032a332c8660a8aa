# Constraints that match nothing are only warnings to the timer, so they stop the flow here.
proc read_constraints {file} {
    utl::teeStringBegin
    read_sdc $file
    set text [utl::teeStringEnd]
    if {[regexp -line {^.*not found.*$} $text line]} { error "constraint matches nothing: $line" }
}

# Behind the tree the timer also lists input ports that drive nothing as
# unconstrained endpoints. Those lines are dropped, and every other one counts.
proc require_constrained {} {
    sta::with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    }
    set block [ord::get_db_block]
    set kept {}
    set dropped 0
    foreach line [split $text "\n"] {
        set name [string trim $line]
        set port [expr {$name eq "" ? "NULL" : [$block findBTerm $name]}]
        if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} {
            incr dropped
            continue
        }
        lappend kept $line
    }
    set kept [join $kept "\n"]
    if {[regexp {There are (\d+) unconstrained endpoints} $kept -> count] && $count == $dropped} {
        regsub -line {^.*There are \d+ unconstrained endpoints.*$} $kept "" kept
    }
    if {[string trim $kept] ne ""} {
        puts $kept
        error "timing setup is not clean"
    }
}

# Every macro is fixed, inside the core, on the manufacturing grid and apart from the others.
# Rows under the macros are cut, so the core is the die less its margin.
proc require_legal_macros {} {
    global core_margin
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set margin [expr {int(round($core_margin * [$block getDbUnitsPerMicron]))}]
    set core [odb::new_Rect [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] \
        [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { error "macro $name is not fixed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} { error "macro $name leaves the core" }
        if {[$box xMin] % $grid || [$box yMin] % $grid} { error "macro $name is off the manufacturing grid" }
        foreach {other other_box} $boxes {
            if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax]
                && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
                error "macros $name and $other overlap"
            }
        }
        lappend boxes $name $box
    }
}

# Every supply pin of every instance is on its net.
proc require_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                if {$open < 10} { puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]" }
                incr open
            }
        }
    }
    if {$open} { error "$open supply pins are unconnected" }
}

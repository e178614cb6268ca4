# Nets with two or more pins and no wire
proc unrouted_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins >= 2} { lappend nets $net }
    }
    return $nets
}

# Route nets that the incremental route left without wire
# In signoff-12's first ECO pass a net made by the clock leaf split got no global route and so no wire,
# while the detailed router reported no violation. Marking it changed again did not bring it into the
# incremental global route either. Each such net gets guides over its pins' box, on Metal1 to Metal3 and
# widened to whole routing cells, and the detailed router routes it; one left without wire stops the pass.
proc route_unrouted_nets {report} {
    set nets [unrouted_nets]
    if {![llength $nets]} { return "0 nets without wire" }
    set tech [[ord::get_db] getTech]
    set metal1 [$tech findLayer Metal1]
    set metal2 [$tech findLayer Metal2]
    set metal3 [$tech findLayer Metal3]
    set cell 7200
    set box [odb::new_Rect 0 0 0 0]
    foreach net $nets {
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set pin [$iterm getBBox]
            lappend xs [$pin xMin] [$pin xMax]
            lappend ys [$pin yMin] [$pin yMax]
        }
        set x0 [expr {[tcl::mathfunc::min {*}$xs] / $cell * $cell}]
        set y0 [expr {[tcl::mathfunc::min {*}$ys] / $cell * $cell}]
        set x1 [expr {([tcl::mathfunc::max {*}$xs] / $cell + 1) * $cell}]
        set y1 [expr {([tcl::mathfunc::max {*}$ys] / $cell + 1) * $cell}]
        $box init $x0 $y0 $x1 $y1
        foreach {layer via} [list $metal1 $metal2 $metal2 $metal2 $metal2 $metal3 $metal3 $metal3] {
            odb::dbGuide_create $net $layer $via $box 0
        }
        puts [format "eco: %s has no wire, guided over (%.1f %.1f)-(%.1f %.1f)" [$net getName] \
            [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}]]
    }
    detailed_route -output_drc $report -verbose 1
    set left [unrouted_nets]
    if {[llength $left]} { error "eco: [llength $left] nets still without wire, first [[lindex $left 0] getName]" }
    return "[llength $nets] nets without wire routed"
}

# Manufacturability rule report
# Run in openroad with RULE_DB (a routed database). Optional: RULE_REPORT (the report file).
source flow/setup.tcl
set_thread_count [expr {[info exists ::env(BACK_END_THREADS)] ? $::env(BACK_END_THREADS) : 6}]
source flow/lib.tcl
source flow/trunk_count.tcl
set report_file [expr {[info exists ::env(RULE_REPORT)] ? $::env(RULE_REPORT) : "$flow_dir/reports/rules.rpt"}]

read_db $::env(RULE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
puts "rule report: $::env(RULE_DB)"

set channel [open $report_file w]
set failures 0
proc line {text} {
    puts $::channel $text
    puts "rule report: $text"
}
proc result {name count detail} {
    line [format "%s %-9s %d  %s" [expr {$count == 0 ? "PASS" : "FAIL"}] $name $count $detail]
    if {$count != 0} { incr ::failures }
}
proc cannot {name reason} {
    line "FAIL $name cannot count: $reason"
    incr ::failures
}
line "database $::env(RULE_DB)"

set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { incr routed }
}
line "$routed routed nets"

# Clock trunk wire by layer
set access 2.0
lassign [trace_clock_trunk] trunk leaves
set trunk_count [count_trunk_shapes $trunk $access]
set lengths [dict get $trunk_count lengths]
set outside [dict get $trunk_count outside]
set outside_shapes [dict get $trunk_count shapes]
set examples [dict get $trunk_count examples]
set ndrs [lsort -unique [lmap net $trunk { set rule [$net getNonDefaultRule]; expr {$rule eq "NULL" ? "none" : [$rule getName]} }]]
line "clock trunk: [llength $trunk] trunk nets and $leaves leaf nets, non-default rules: $ndrs"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set length [expr {[dict exists $lengths $layer] ? [um [dict get $lengths $layer]] : 0.0}]
    set off [expr {[dict exists $outside $layer] ? [um [dict get $outside $layer]] : 0.0}]
    line [format "  %-7s trunk wire %10.1f um, outside pin access %8.1f um" $layer $length $off]
}
foreach example $examples { line "  outside pin access: $example" }
if {![llength $trunk]} {
    cannot trunk "no trunk nets found from the clock ports"
} elseif {![dict exists $lengths Metal4] && ![dict exists $lengths Metal5]} {
    cannot trunk "the trunk nets have no routed wire"
} else {
    result trunk $outside_shapes "trunk shapes off Metal4 and Metal5 outside pin access (2 um from a pin)"
}

# Padded instances against the generated padding list
# A listed instance needs one site of free space on each side: no cell or SRAM may stand closer.
# Filler cells hold no devices and are not neighbours. Where a row ends at the core's edge, an SRAM's
# halo or the keep-out, the space beyond it holds no cell and counts as free.
set padded [padded_masters]
set rows {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
    }
    if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} continue
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [expr {[$master getName] in $padded}] [$inst getName] [$box yMax]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set checked 0
set spares 0
set crowded 0
set examples {}
dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $cells $i] x0 x1 listed name y1
        if {!$listed} continue
        incr checked
        if {[string match spare_* $name]} { incr spares }
        set left [expr {$x0 - 100 * $site_width}]
        set right [expr {$x1 + 100 * $site_width}]
        if {$i > 0} { set left [expr {max($left, [lindex $cells [expr {$i - 1}] 1])}] }
        if {$i < $count - 1} { set right [expr {min($right, [lindex $cells [expr {$i + 1}] 0])}] }
        foreach macro $macros {
            lassign $macro mx0 my0 mx1 my1
            if {$my0 >= $y1 || $my1 <= $y} continue
            if {$mx1 <= $x0} { set left [expr {max($left, $mx1)}] }
            if {$mx0 >= $x1} { set right [expr {min($right, $mx0)}] }
        }
        if {$x0 - $left < $site_width || $right - $x1 < $site_width} {
            incr crowded
            if {[llength $examples] < 5} {
                lappend examples [format "%s at (%.2f %.2f), %.2f um left and %.2f um right" $name [um $x0] [um $y] \
                    [um [expr {$x0 - $left}]] [um [expr {$right - $x1}]]]
            }
        }
    }
}
line "padding: $checked instances of [llength $padded] listed masters ($spares of them spares), [format %.2f [um $site_width]] um site"
foreach example $examples { line "  crowded: $example" }
if {!$checked} {
    cannot padding "no instance of a listed master"
} else {
    result padding $crowded "listed instances without one free site on each side"
}

# Block wire in reserved Metal5 tracks
# Every fifth track of the 0.42 um Metal5 grid, y = 0, 2.1, 4.2 um and so on from the die's lower edge,
# is reserved for a feedthrough of minimum width. A block shape conflicts with it when it comes closer
# than the spacing that the technology LEF asks between the two, so the strip tested around each track
# is the feedthrough widened by that spacing. Signal and clock wires and vias are counted, and so are
# the supply straps and the Metal5 pads of supply via stacks, which a count of wires alone would miss.
set metal5 [$tech findLayer Metal5]
set half [expr {[$metal5 getWidth] / 2}]
set pitch [expr {round(2.1 * $dbu)}]
set die [$block getDieArea]

# Metal5 shapes of a supply net, via pads included
proc supply_boxes {net} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                if {[[$sbox getTechLayer] getName] eq "Metal5"} {
                    lappend boxes [list Metal5 [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] 0]
                }
                continue
            }
            set via [$sbox getTechVia]
            if {$via eq "NULL"} { set via [$sbox getBlockVia] }
            lassign [$sbox getViaXY] x y
            foreach box [$via getBoxes] {
                if {[[$box getTechLayer] getName] ne "Metal5"} continue
                lappend boxes [list Metal5 [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] 1]
            }
        }
    }
    return $boxes
}

set counts {signal 0 supply 0}
set shapes {signal 0 supply 0}
set examples {}
foreach net [$block getNets] {
    set kind [expr {[$net getSigType] in {POWER GROUND} ? "supply" : "signal"}]
    set boxes [expr {$kind eq "supply" ? [supply_boxes $net] : [wire_boxes $net]}]
    foreach box $boxes {
        lassign $box layer x0 y0 x1 y1 via
        if {$layer ne "Metal5"} continue
        dict incr shapes $kind
        set width [expr {min($x1 - $x0, $y1 - $y0)}]
        set clearance [expr {$half + [$metal5 getSpacing $width [expr {max($x1 - $x0, $y1 - $y0)}]]}]
        set track [expr {(($y0 - [$die yMin] - $clearance) / $pitch + 1) * $pitch + [$die yMin]}]
        if {$track - $clearance < $y1} {
            dict incr counts $kind
            if {[llength $examples] < 5} {
                lappend examples [format "%s %s at (%.2f %.2f)-(%.2f %.2f)" $kind [$net getName] [um $x0] [um $y0] [um $x1] [um $y1]]
            }
        }
    }
}
line "reserved tracks: [dict get $shapes signal] Metal5 shapes of signal and clock nets,\
    [dict get $shapes supply] of supply nets"
foreach example $examples { line "  too close to a reserved track: $example" }
if {!$routed} {
    cannot reserved "the database has no routed net"
} elseif {![dict get $shapes supply]} {
    cannot reserved "the supply nets have no Metal5 shape"
} else {
    result reserved [expr {[dict get $counts signal] + [dict get $counts supply]}] \
        "Metal5 shapes within spacing of a reserved track ([dict get $counts signal] signal, [dict get $counts supply] supply)"
}

# Block wire below Metal4 in the keep-out
set keepout ""
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { set keepout [$blockage getBBox] }
}
if {$keepout eq ""} {
    cannot keepout "no hard placement blockage marks the keep-out"
} else {
    set shapes 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        foreach box [wire_boxes $net] {
            lassign $box layer x0 y0 x1 y1 via
            if {$layer in {Metal1 Metal2 Metal3} && $x0 < [$keepout xMax] && $x1 > [$keepout xMin] \
                    && $y0 < [$keepout yMax] && $y1 > [$keepout yMin]} { incr shapes }
        }
    }
    result keepout $shapes [format "signal shapes on Metal1 to Metal3 in the keep-out (%.2f %.2f)-(%.2f %.2f)" \
        [um [$keepout xMin]] [um [$keepout yMin]] [um [$keepout xMax]] [um [$keepout yMax]]]
}

line [expr {$failures ? "FAIL $failures of the counts" : "PASS"}]
close $channel
exit [expr {$failures > 0}]

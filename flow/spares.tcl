# rxfec spare cells
source flow/setup.tcl
source flow/lib.tcl
load_stage 3_global

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Group contents
# Two rows of cells with two free sites between neighbours, so that the padded kinds (the flop, nand4
# and nor4) keep their padding clear of a neighbour's and every pin can be reached. With one site the
# padding of two padded neighbours overlapped and the placer's padding check failed. Each tie cell serves the inputs of the
# cells that follow it in its row, at most eight.
set group_rows {
    {tie sdfrbp_1 flop buf_8 buf dlygate4sd3_1 delay and2_1 and2 tie or2_1 or2 a21oi_1 a21oi o21ai_1 o21ai antennanp diode}
    {tie inv_1 inv nand2_1 nand2 nand3_1 nand3 nor2_1 nor2 tie nand4_1 nand4 nor4_1 nor4
     tie nor3_1 nor3 xor2_1 xor2 xnor2_1 xnor2 tie mux2_1 mux2}
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gap [expr {2 * $site_width}]

proc row_items {row} {
    set items {}
    set index 0
    while {$index < [llength $row]} {
        if {[lindex $row $index] eq "tie"} {
            lappend items [list tie sg13g2_tielo ""]
            incr index
        } else {
            lappend items [list cell sg13g2_[lindex $row $index] [lindex $row [expr {$index + 1}]]]
            incr index 2
        }
    }
    return $items
}

# Width of a row of the group in database units, with a gap before each cell and after the last
set row_widths {}
foreach row $group_rows {
    set width $gap
    foreach item [row_items $row] {
        set master [[ord::get_db] findMaster [lindex $item 1]]
        if {$master eq "NULL"} { error "spares: no master [lindex $item 1]" }
        incr width [expr {[$master getWidth] + $gap}]
    }
    lappend row_widths $width
}
set group_width [tcl::mathfunc::max {*}$row_widths]
puts [format "spares: a group is %.1f um wide on two rows" [expr {$group_width / double($dbu)}]]

# Logic cells and control units from the global placement
set cells {}
set unit_flops {}
set units {
    registers u_registers.*
    ring_node u_ring_node.*
    scheduler u_decoder.u_scheduler.*
    output_unit u_output_unit.*
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend cells [list $x $y]
    if {[$inst findITerm CLK] eq "NULL"} continue
    dict for {unit pattern} $units {
        if {[string match $pattern [$inst getName]]} { dict lappend unit_flops $unit [list $x $y] }
    }
}
set unit_centres {}
dict for {unit pattern} $units {
    if {![dict exists $unit_flops $unit]} { error "spares: no flops found for $unit ($pattern)" }
    set flops [dict get $unit_flops $unit]
    set xs [lsort -integer [lmap item $flops { lindex $item 0 }]]
    set ys [lsort -integer [lmap item $flops { lindex $item 1 }]]
    set middle [expr {[llength $flops] / 2}]
    dict set unit_centres $unit [list [lindex $xs $middle] [lindex $ys $middle]]
    puts [format "spares: %s centre (%.1f %.1f) from %d flops" $unit \
        [expr {[lindex $xs $middle] / double($dbu)}] [expr {[lindex $ys $middle] / double($dbu)}] [llength $flops]]
}

# Free spans of the rows
# Rows are already cut round the SRAM halos and removed from the keep-out. The placement blockages
# (the keep-out and the clock channel over cm0) are cut out of them too.
set blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set free {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach blockage $blockages {
        lassign $blockage bx0 by0 bx1 by1
        if {$by1 <= $y || $by0 >= [$box yMax]} continue
        set cut {}
        foreach span $spans {
            lassign $span x0 x1
            if {$bx1 <= $x0 || $bx0 >= $x1} {
                lappend cut $span
                continue
            }
            if {$bx0 > $x0} { lappend cut [list $x0 $bx0] }
            if {$bx1 < $x1} { lappend cut [list $bx1 $x1] }
        }
        set spans $cut
    }
    if {[dict exists $free $y]} { set spans [concat [lindex [dict get $free $y] 2] $spans] }
    dict set free $y [list [$row getOrient] [$row getOrigin] $spans]
}
set row_ys [lsort -integer [dict keys $free]]

# Whether a span of a row is free, snapped to the row's sites
proc span_free {y x0 x1} {
    if {![dict exists $::free $y]} { return 0 }
    foreach span [lindex [dict get $::free $y] 2] {
        lassign $span s0 s1
        if {$x0 >= $s0 && $x1 <= $s1} { return 1 }
    }
    return 0
}

proc take_span {y x0 x1} {
    lassign [dict get $::free $y] orient origin spans
    set cut {}
    foreach span $spans {
        lassign $span s0 s1
        if {$x1 <= $s0 || $x0 >= $s1} {
            lappend cut $span
            continue
        }
        if {$x0 > $s0} { lappend cut [list $s0 $x0] }
        if {$x1 < $s1} { lappend cut [list $x1 $s1] }
    }
    dict set ::free $y [list $orient $origin $cut]
}

# Find the nearest place for a group: two adjacent rows with a free span at one x
# The search runs outwards from the target in steps of four sites and one row, up to 120 um.
proc find_place {x y} {
    set step [expr {4 * $::site_width}]
    set reach [expr {120 * $::dbu}]
    set best ""
    set best_distance 1e30
    for {set index 0} {$index < [llength $::row_ys] - 1} {incr index} {
        set row_y [lindex $::row_ys $index]
        set next_y [lindex $::row_ys $index+1]
        if {$next_y - $row_y != $::row_height} continue
        set dy [expr {abs($row_y + $::row_height - $y)}]
        if {$dy > $reach} continue
        set origin_x [lindex [dict get $::free $row_y] 1 0]
        for {set offset 0} {$offset <= $reach} {incr offset $step} {
            foreach sign {1 -1} {
                set x0 [expr {$x - $::group_width / 2 + $sign * $offset}]
                set x0 [expr {$origin_x + (($x0 - $origin_x) / $::site_width) * $::site_width}]
                set x1 [expr {$x0 + $::group_width}]
                set distance [expr {hypot($offset, $dy)}]
                if {$distance >= $best_distance} continue
                if {[span_free $row_y $x0 $x1] && [span_free $next_y $x0 $x1]} {
                    set best [list $x0 $row_y]
                    set best_distance $distance
                }
            }
        }
    }
    return $best
}

# Logic cells beyond a reach of every group
# Groups are binned by the reach, so each cell looks only at the bins round its own.
proc uncovered {points reach} {
    set bins {}
    foreach point $points {
        dict lappend bins [list [expr {[lindex $point 0] / $reach}] [expr {[lindex $point 1] / $reach}]] $point
    }
    set reach2 [expr {double($reach) * $reach}]
    set left {}
    foreach cell $::cells {
        lassign $cell x y
        set near 0
        foreach bx [list [expr {$x / $reach - 1}] [expr {$x / $reach}] [expr {$x / $reach + 1}]] {
            foreach by [list [expr {$y / $reach - 1}] [expr {$y / $reach}] [expr {$y / $reach + 1}]] {
                if {![dict exists $bins [list $bx $by]]} continue
                foreach point [dict get $bins [list $bx $by]] {
                    set dx [expr {double([lindex $point 0] - $x)}]
                    set dy [expr {double([lindex $point 1] - $y)}]
                    if {$dx * $dx + $dy * $dy <= $reach2} {
                        set near 1
                        break
                    }
                }
                if {$near} break
            }
            if {$near} break
        }
        if {!$near} { lappend left $cell }
    }
    return $left
}

# Candidate places
# A free place for a group every 40 um along every tenth row is a candidate. Each covers the logic
# cells within 100 um of its centre.
set reach [expr {100 * $dbu}]
set cell_bins {}
set cell_index 0
foreach cell $cells {
    dict lappend cell_bins [list [expr {[lindex $cell 0] / $reach}] [expr {[lindex $cell 1] / $reach}]] $cell_index
    incr cell_index
}
proc cells_near {x y} {
    set found {}
    set reach2 [expr {double($::reach) * $::reach}]
    foreach bx [list [expr {$x / $::reach - 1}] [expr {$x / $::reach}] [expr {$x / $::reach + 1}]] {
        foreach by [list [expr {$y / $::reach - 1}] [expr {$y / $::reach}] [expr {$y / $::reach + 1}]] {
            if {![dict exists $::cell_bins [list $bx $by]]} continue
            foreach index [dict get $::cell_bins [list $bx $by]] {
                lassign [lindex $::cells $index] cx cy
                set dx [expr {double($cx - $x)}]
                set dy [expr {double($cy - $y)}]
                if {$dx * $dx + $dy * $dy <= $reach2} { lappend found $index }
            }
        }
    }
    return $found
}

set candidates {}
set step [expr {40 * $dbu}]
for {set index 0} {$index < [llength $row_ys] - 1} {incr index 10} {
    set row_y [lindex $row_ys $index]
    if {[lindex $row_ys $index+1] - $row_y != $row_height} continue
    set origin_x [lindex [dict get $free $row_y] 1 0]
    for {set x [$core xMin]} {$x + $group_width < [$core xMax]} {incr x $step} {
        set x0 [expr {$origin_x + (($x - $origin_x) / $site_width) * $site_width}]
        set x1 [expr {$x0 + $group_width}]
        if {![span_free $row_y $x0 $x1] || ![span_free [expr {$row_y + $row_height}] $x0 $x1]} continue
        set near [cells_near [expr {$x0 + $group_width / 2}] [expr {$row_y + $row_height}]]
        if {[llength $near]} { lappend candidates [list [llength $near] $x0 $row_y $near] }
    }
}
puts "spares: [llength $candidates] candidate places"

# Choose places greedily
# The candidate that covers the most cells not yet covered is taken, until every cell is covered or
# the best candidate covers fewer than ten. Gains only fall, so a candidate's gain is counted again only
# when it comes to the top.
set covered {}
set groups {}
set candidates [lsort -integer -decreasing -index 0 $candidates]
while {[llength $candidates]} {
    set candidate [lindex $candidates 0]
    set candidates [lrange $candidates 1 end]
    lassign $candidate stale x0 row_y near
    set gain 0
    foreach index $near { if {![dict exists $covered $index]} { incr gain } }
    if {$gain < 10} {
        if {$gain > 0 && [llength $candidates]} {
            set candidates [lsort -integer -decreasing -index 0 [linsert $candidates 0 [list $gain $x0 $row_y $near]]]
        }
        if {![llength $candidates] || [lindex $candidates 0 0] < 10} break
        continue
    }
    if {[llength $candidates] && $gain < [lindex $candidates 0 0]} {
        set position 0
        while {$position < [llength $candidates] && [lindex $candidates $position 0] > $gain} { incr position }
        set candidates [linsert $candidates $position [list $gain $x0 $row_y $near]]
        continue
    }
    set x1 [expr {$x0 + $group_width}]
    if {![span_free $row_y $x0 $x1] || ![span_free [expr {$row_y + $row_height}] $x0 $x1]} continue
    take_span $row_y [expr {$x0 - $site_width}] [expr {$x1 + $site_width}]
    take_span [expr {$row_y + $row_height}] [expr {$x0 - $site_width}] [expr {$x1 + $site_width}]
    lappend groups [list [expr {$x0 + $group_width / 2}] [expr {$row_y + $row_height}] $x0 $row_y cover]
    foreach index $near { dict set covered $index 1 }
}
set left [uncovered $groups $reach]
puts "spares: [llength $groups] groups cover the logic, [llength $left] logic cells beyond 100 um"
foreach cell [lrange $left 0 9] {
    puts [format "spares: logic cell at (%.1f %.1f) is beyond 100 um" [expr {[lindex $cell 0] / double($dbu)}] [expr {[lindex $cell 1] / double($dbu)}]]
}

# Place a group at each target, where it lands
proc place_targets {targets} {
    foreach target $targets {
        lassign $target x y kind
        set place [find_place $x $y]
        if {$place eq ""} {
            puts [format "spares: no room for a %s group near (%.1f %.1f)" $kind [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
            continue
        }
        lassign $place x0 row_y
        take_span $row_y [expr {$x0 - $::site_width}] [expr {$x0 + $::group_width + $::site_width}]
        take_span [expr {$row_y + $::row_height}] [expr {$x0 - $::site_width}] [expr {$x0 + $::group_width + $::site_width}]
        lappend ::groups [list [expr {$x0 + $::group_width / 2}] [expr {$row_y + $::row_height}] $x0 $row_y $kind]
    }
}

# Add groups by the control units
# A fix of about 50 gates takes cells from about ten groups, so each control unit gets at least ten
# groups within 150 um: one at its centre and the rest on a ring of 90 um round it.
set control_reach [expr {150 * $dbu}]
set control_groups 10
dict for {unit centre} $unit_centres {
    lassign $centre ux uy
    set count [llength [lmap group $groups { expr {hypot([lindex $group 0] - $ux, [lindex $group 1] - $uy) <= $control_reach ? 1 : [continue]} }]]
    set targets [list [list $ux $uy $unit]]
    for {set angle 0} {$angle < 8} {incr angle} {
        set phi [expr {$angle * acos(-1) / 4}]
        lappend targets [list [expr {round($ux + 90 * $dbu * cos($phi))}] [expr {round($uy + 90 * $dbu * sin($phi))}] $unit]
    }
    foreach target $targets {
        if {$count >= $control_groups} break
        set before [llength $groups]
        place_targets [list $target]
        if {[llength $groups] == $before} continue
        lassign [lindex $groups end] gx gy
        if {hypot($gx - $ux, $gy - $uy) <= $control_reach} { incr count }
    }
    puts "spares: $unit has $count groups within 150 um"
}

# Create the cells
# Tie nets are named apart from their cells, since a Verilog netlist cannot give a wire and a cell one name.
# Spares are fixed in place, and every one but the flop is kept from repair. The flop is left free of
# dont_touch, which would stop the tree builder (ODB-0370). It hangs on core_clk so that the tree
# builder clocks it from the nearest leaf, with its reset held asserted so that its output is constant.
set clock_net [[$block findBTerm core_clk] getNet]
set index 0
set created 0
set ties 0
foreach group [lsort -integer -index 3 [lsort -integer -index 2 $groups]] {
    lassign $group gx gy x0 row_y kind
    set name [format g%03d $index]
    set y $row_y
    foreach row $group_rows {
        lassign [dict get $free $y] orient
        set x [expr {$x0 + $gap}]
        set tie_net ""
        foreach item [row_items $row] {
            lassign $item role master_name suffix
            set master [[ord::get_db] findMaster $master_name]
            if {$role eq "tie"} {
                set inst [odb::dbInst_create $block $master spare_tie_${name}_$ties]
                set tie_net [odb::dbNet_create $block spare_tienet_${name}_$ties]
                [$inst findITerm L_LO] connect $tie_net
                incr ties
            } else {
                set inst [odb::dbInst_create $block $master spare_${name}_$suffix]
                if {$suffix eq "flop"} { [$inst findITerm CLK] connect $clock_net }
                foreach iterm [$inst getITerms] {
                    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
                    if {$suffix eq "diode"} continue
                    if {$tie_net eq ""} { error "spares: no tie cell before [$inst getName] in its row" }
                    $iterm connect $tie_net
                }
            }
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr created
            incr x [expr {[$master getWidth] + $gap}]
        }
        incr y $row_height
    }
    incr index
}

# Check the tie fanout
foreach net [$block getNets] {
    if {![string match spare_tienet_* [$net getName]]} continue
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads > 8 || $loads < 1} { error "spares: tie net [$net getName] has $loads loads" }
}
foreach inst [$block getInsts] {
    if {[string match spare_*_flop [$inst getName]] && [[$inst findITerm CLK] getNet] ne $clock_net} {
        error "spares: [$inst getName] is not on core_clk"
    }
}
puts "spares: $index groups, [expr {$created - $ties}] spare cells and $ties tie cells"

# Keep the spares from repair
# Supplies are connected first, because global_connect skips a dont_touch cell.
global_connect
set kept 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [$inst findITerm CLK] ne "NULL"} continue
    $inst setDoNotTouch 1
    incr kept
}
foreach net [$block getNets] {
    if {[string match spare_tienet_* [$net getName]]} { $net setDoNotTouch 1 }
}
puts "spares: $kept cells and their tie nets kept from repair"
save_stage 3_spare

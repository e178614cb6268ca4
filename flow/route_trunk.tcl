# Clock trunk route on Metal4 and Metal5 (the default route since run route-5)
# The detailed router takes no layer range for single nets, so the trunk is routed alone first with
# Metal4 as the lowest routing layer, in a session of its own, and its guides are then cleared. In the
# next session every other net is routed, and the router leaves the wire of a net without guides as it
# is. Run route-3 routed the other nets in the session that had routed the trunk: the router kept the
# design that it had read in its first call, and its first iteration made no progress in 29 minutes.
# Holding the trunk as special wiring instead routed the rest cleanly, but the router then crashed
# while writing pin access points back to the database (signal 11, route-5).
source flow/trunk_count.tcl

# Record a guide as a list
proc guide_record {guide} {
    set box [$guide getBox]
    return [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
}

# Put saved guides back
proc restore_guides {aside} {
    set box [odb::new_Rect 0 0 0 0]
    dict for {net records} $aside {
        foreach record $records {
            lassign $record layer via_layer x0 y0 x1 y1 congested jumper connected
            $box init $x0 $y0 $x1 $y1
            set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
            if {$jumper} { $guide setIsJumper 1 }
            if {$connected} { $guide setIsConnectedToTerm 1 }
        }
    }
}

# Set the guides of all other nets aside
# The detailed router routes only nets with guides, so a net list is routed alone by clearing every
# other net's guides for the run.
proc set_guides_aside {nets} {
    set keep {}
    foreach net $nets { dict set keep $net 1 }
    set aside {}
    foreach net [[ord::get_db_block] getNets] {
        if {[dict exists $keep $net] || [$net isSpecial]} continue
        set guides [$net getGuides]
        if {![llength $guides]} continue
        dict set aside $net [lmap guide $guides { guide_record $guide }]
        $net clearGuides
    }
    return $aside
}

# Route trunk nets alone on Metal4 and Metal5
# Returns the router's violation count. The other nets get their guides back before any error goes on,
# and trunk nets left without wire raise an error with the code {TRUNK_OPEN count}, which callers may
# catch and take the violation count from.
proc route_trunk_alone {nets report} {
    set aside [set_guides_aside $nets]
    set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
    set code [catch {detailed_route -output_drc $report -verbose 1} result options]
    restore_guides $aside
    if {$code} { return -options $options $result }
    set channel [open $report]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    set unrouted [llength [lmap net $nets { expr {[$net getWire] eq "NULL" ? $net : [continue]} }]]
    puts "trunk route: [llength $nets] nets routed alone, $markers router violations, $unrouted nets without wire"
    if {$unrouted} {
        return -code error -errorcode [list TRUNK_OPEN $markers] "trunk route: $unrouted trunk nets left without wire"
    }
    return $markers
}

# Guide a trunk net over the box of its pins on Metal4 and Metal5
# The box is in whole global-route cells of 7.2 um, and each pin gets a stack of guides from Metal1 to
# Metal5 over its own cells.
proc guide_trunk_net {net} {
    set tech [[ord::get_db] getTech]
    set layers [lmap name {Metal1 Metal2 Metal3 Metal4 Metal5} { $tech findLayer $name }]
    set cell 7200
    set box [odb::new_Rect 0 0 0 0]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set pin [$iterm getBBox]
        set x0 [expr {[$pin xMin] / $cell * $cell}]
        set y0 [expr {[$pin yMin] / $cell * $cell}]
        set x1 [expr {([$pin xMax] / $cell + 1) * $cell}]
        set y1 [expr {([$pin yMax] / $cell + 1) * $cell}]
        lappend xs $x0 $x1
        lappend ys $y0 $y1
        $box init $x0 $y0 $x1 $y1
        foreach layer $layers via [lrange $layers 1 end] {
            odb::dbGuide_create $net $layer [expr {$via eq "" ? $layer : $via}] $box 0
        }
    }
    $box init [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
    odb::dbGuide_create $net [lindex $layers 3] [lindex $layers 4] $box 0
    odb::dbGuide_create $net [lindex $layers 4] [lindex $layers 4] $box 0
}

# Trunk nets named in a router report
proc trunk_faults {report} {
    set channel [open $report]
    set faulty {}
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $channel]] { dict set faulty $name 1 }
    close $channel
    return $faulty
}

# Placement status of the trunk's cells
proc trunk_cell_status {trunk} {
    set status {}
    foreach net $trunk {
        foreach iterm [$net getITerms] { dict set status [$iterm getInst] [[$iterm getInst] getPlacementStatus] }
    }
    return $status
}

# Give trunk cells back the status they had
# repair_antennas leaves the cells whose gates it protects PLACED, and a FIRM trunk cell set so could be
# moved by the next legalization from under its trunk wire (review finding 66).
proc restore_cell_status {status} {
    set restored 0
    dict for {inst old} $status {
        if {[$inst getPlacementStatus] eq $old} continue
        $inst setPlacementStatus $old
        incr restored
    }
    return $restored
}

# Repair antennas with the trunk's wires set aside
# In route-7's first ECO pass, repair_antennas removed the wires of six trunk nets that it did not
# repair: each had a new diode placed against one of its buffers, none a diode of its own (run route-10).
# A trunk net has no guides, so the router left it without wire. The wires of trunk nets without guides
# and without an antenna violation are detached for the repair and attached again after it, unchanged;
# on route-10's database all 660 came back with the same shapes, and none was lost by the placement and
# incremental route after it. A trunk net with guides was handed to the main route or rerouted by an ECO
# pass, and is repaired with the other nets. The repair builds wires from guides, so a set-aside net with
# guides would come back with a second wire (review finding 57). The ECO clears the guides of every
# wired trunk net, those that the main route laid too, so a trunk net without guides but in violation is
# guided over the box of its pins on Metal4 and Metal5 and repaired with the rest, and the next route
# lays it again if the repair takes its wire (review finding 65). The nets in violation are read from a
# report of check_antennas, because ant::check_net_violation crashed (signal 11) in an ECO session that
# had not yet run check_antennas.
proc repair_antennas_beside_trunk {args} {
    lassign [trace_clock_trunk] trunk
    set report [file join $::env(FLOW_DIR) reports trunk_antenna_check.rpt]
    set count [check_antennas -report_file $report]
    if {![string is integer -strict $count]} { error "check_antennas gave no count" }
    set channel [open $report]
    set violating {}
    foreach {match name} [regexp -all -line -inline {^Net: (\S+)} [read $channel]] {
        dict set violating [string map {\\ {}} $name] 1
    }
    close $channel
    if {[dict size $violating] != $count} { error "antenna report names [dict size $violating] nets for $count violations" }
    set aside {}
    set routed 0
    set guided 0
    foreach net $trunk {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        if {[llength [$net getGuides]]} { incr routed; continue }
        if {[dict exists $violating [string map {\\ {}} [$net getName]]]} {
            guide_trunk_net $net
            incr guided
            continue
        }
        $wire detach
        dict set aside $net $wire
    }
    set status [trunk_cell_status $trunk]
    set code [catch {repair_antennas {*}$args} result options]
    set restored [restore_cell_status $status]
    set spares [hold_spares]
    set doubled {}
    dict for {net wire} $aside {
        if {[$net getWire] ne "NULL"} {
            lappend doubled [$net getName]
            odb::dbWire_destroy [$net getWire]
        }
        $wire attach $net
    }
    if {[llength $doubled]} { error "trunk nets got a wire during the antenna repair: [join [lrange $doubled 0 9] { }]" }
    puts "antennas: repaired with the wires of [dict size $aside] trunk nets set aside, $routed routed trunk nets\
        and $guided guided again for a violation repaired with the rest, $restored trunk cells given back their status,\
        $spares spares fixed again"
    return -options $options $result
}

# Move trunk cells off the Metal4 supply straps
# The router reaches a trunk cell's Metal1 pin with a via stack to Metal4 over the pin, and under a
# strap the stack shorts to it (run route-3). Each trunk cell whose trunk pins come within 0.5 um of a
# strap moves by whole sites to the nearest position clear of every strap, in its row, off the SRAMs,
# fixed cells, blockages and other trunk cells, and the rows are legalized around the moved cells. The
# trunk cells are held FIRM from here to the end of the route stage, since their wires are routed once.
# The keep-off of 0.5 um holds a via's Metal4 pad (0.2 by 0.29 um) at the wide-wire spacing of 0.24 um
# from the strap.
proc clear_trunk_cells_of_straps {trunk} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set clearance [expr {round(0.5 * $dbu)}]
    set straps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "Metal4"} continue
                lappend straps [list [expr {[$sbox xMin] - $clearance}] [$sbox yMin] [expr {[$sbox xMax] + $clearance}] [$sbox yMax]]
            }
        }
    }

    # Trunk pins by cell
    set pins {}
    foreach net $trunk {
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            dict lappend pins [$iterm getInst] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    # Row spans, and the SRAMs, fixed cells and placement blockages
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set spans {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set blocked {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
        set box [$inst getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set cells [dict keys $pins]
    set taken {}
    foreach inst $cells {
        set box [$inst getBBox]
        dict set taken $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set moved 0
    set farthest 0
    set stuck {}
    dict for {inst boxes} $pins {
        set conflict 0
        foreach box $boxes { if {[boxes_overlap $box $straps]} { set conflict 1 } }
        if {!$conflict} continue
        set cell [dict get $taken $inst]
        set reach [list [expr {[lindex $cell 0] - 101 * $site}] [lindex $cell 1] [expr {[lindex $cell 2] + 101 * $site}] [lindex $cell 3]]
        set near_straps [lmap box $straps { expr {[boxes_overlap $box [list $reach]] ? $box : [continue]} }]
        set near_blocked [lmap box $blocked { expr {[boxes_overlap $box [list $reach]] ? $box : [continue]} }]
        set others [lmap box [dict values [dict remove $taken $inst]] { expr {[boxes_overlap $box [list $reach]] ? $box : [continue]} }]
        set shift ""
        for {set k 1} {$k <= 100 && $shift eq ""} {incr k} {
            foreach dx [list [expr {$k * $site}] [expr {-$k * $site}]] {
                set clear 1
                foreach box $boxes {
                    if {[boxes_overlap [shifted_box $box $dx] $near_straps]} { set clear 0 }
                }
                set target [shifted_box $cell $dx]
                set in_row 0
                if {[dict exists $spans [lindex $target 1]]} {
                    foreach span [dict get $spans [lindex $target 1]] {
                        if {[lindex $span 0] <= [lindex $target 0] && [lindex $target 2] <= [lindex $span 1]} { set in_row 1 }
                    }
                }
                if {$clear && $in_row && ![boxes_overlap $target $near_blocked] && ![boxes_overlap $target $others]} {
                    set shift $dx
                    break
                }
            }
        }
        if {$shift eq ""} {
            lappend stuck [$inst getName]
            continue
        }
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $shift}] $y
        $inst setPlacementStatus FIRM
        dict set taken $inst [shifted_box $cell $shift]
        incr moved
        set farthest [expr {max($farthest, abs($shift))}]
    }
    puts [format "trunk route: %d of %d trunk cells moved off the Metal4 straps, by at most %.2f um, %d without room" \
        $moved [llength $cells] [expr {$farthest / double($dbu)}] [llength $stuck]]
    foreach name [lrange $stuck 0 4] { puts "trunk route:   no room beside the straps: $name" }

    foreach inst $cells { $inst setPlacementStatus FIRM }
    detailed_placement
    check_placement

    set close 0
    foreach net $trunk {
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            if {[boxes_overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $straps]} { incr close }
        }
    }
    puts "trunk route: $close trunk pins within 0.5 um of a Metal4 strap after legalizing"
    return $cells
}

# Test a box against a list of boxes
proc boxes_overlap {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$a0 < $x1 && $a1 > $x0 && $b0 < $y1 && $b1 > $y0} { return 1 }
    }
    return 0
}

# Shift a box along its row
proc shifted_box {box dx} {
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 + $dx}] $y0 [expr {$x1 + $dx}] $y1]
}

# Clock leaf regrouping
# Needs the procedures of flow/fanout_tree.tcl.

# Bring the clock buffers to their sinks
# The tree builder sets a leaf buffer where its H-tree branches. In the sparse trees (ring_clk, with 79
# sinks over 1.6 mm, and the output unit's column gate) that point stood up to 1 mm from the leaf's
# registers, whose clock pins then saw up to 0.75 ns of slew at the typical corner against 0.15 ns, and
# the column gate's tree hung two registers 800 um away on a net of its upper levels.
# Sinks are the clock pins of registers and SRAMs. A leaf buffer, which drives sinks only, with a sink
# more than radius um away moves to the centre of its largest group of sinks, where groups are cut by
# place to no more than twice the radius across. Each other group gets a copy of the buffer on the same
# parent net, at its own centre, while the parent stays within max loads; if it would not, the buffer
# keeps every sink and moves to their centre. On a net that also drives buffers or clock gates, each
# group of sinks more than radius um away gets an sg13g2_buf_8 of its own at its centre. Returns the
# number of nets changed.
proc regroup_clock_leaves {radius max} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {$radius * $dbu}]
    set span [expr {int(2 * $radius * $dbu)}]
    set core [$block getCoreArea]
    set changed 0
    set copies 0
    set added 0
    foreach net [clock_network_nets] {
        set output ""
        set sinks {}
        set tree 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
                continue
            }
            if {[regexp {^sg13g2_(buf|inv|dlygate|s?lgcp)} [[[$iterm getInst] getMaster] getName]]} {
                incr tree
                continue
            }
            lappend sinks [list $iterm {*}[pin_location $iterm]]
        }
        if {$output eq "" || ![llength $sinks]} continue
        set inst [$output getInst]
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $master]} continue
        lassign [pin_location $output] x y
        set far {}
        foreach item $sinks {
            if {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y) > $reach} { lappend far $item }
        }
        if {![llength $far]} continue

        # A net of the upper levels: a buffer for each far group
        if {$tree} {
            set index 0
            set text "clock leaves: [$net getName]"
            foreach group [split_by_place $far $max $span] {
                lassign [group_centre $group] gx gy
                set buffer [place_new_cell [$inst getName]_sinks$index sg13g2_buf_8 $gx $gy]
                set child [odb::dbNet_create $block [$net getName]_sinks$index]
                $child setSigType CLOCK
                [signal_pin $buffer output] connect $child
                foreach item $group {
                    [lindex $item 0] disconnect
                    [lindex $item 0] connect $child
                }
                [signal_pin $buffer input] connect $net
                append text [format ", %d sinks %.0f um away on a new buffer" [llength $group] \
                    [expr {(abs($gx - $x) + abs($gy - $y)) / double($dbu)}]]
                incr index
                incr added
            }
            puts $text
            incr changed
            continue
        }

        # A leaf net: cut the sinks into groups by place, largest first
        set groups [split_by_place $sinks [llength $sinks] $span]
        set parent [[signal_pin $inst input] getNet]
        set parent_loads [expr {[llength [$parent getITerms]] - 1}]
        if {$parent_loads + [llength $groups] - 1 > $max} {
            puts "clock leaves: [$net getName] keeps [llength $sinks] sinks in [llength $groups] groups, its parent has $parent_loads loads"
            set groups [list $sinks]
        }
        set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]

        # Move the buffer to its first group and copy it to the others
        lassign [group_centre [lindex $groups 0]] gx gy
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        $inst setLocation [expr {max([$core xMin], min([$core xMax] - $width, $gx - $width / 2))}] \
            [expr {max([$core yMin], min([$core yMax] - $height, $gy - $height / 2))}]
        set text [format "clock leaves: %s moved %.0f um to %d sinks" [$inst getName] \
            [expr {(abs($gx - $x) + abs($gy - $y)) / double($dbu)}] [llength [lindex $groups 0]]]
        set index 0
        foreach group [lrange $groups 1 end] {
            lassign [group_centre $group] gx gy
            set copy [place_new_cell [$inst getName]_near$index $master $gx $gy]
            set child [odb::dbNet_create $block [$net getName]_near$index]
            $child setSigType CLOCK
            [signal_pin $copy output] connect $child
            foreach item $group {
                [lindex $item 0] disconnect
                [lindex $item 0] connect $child
            }
            [signal_pin $copy input] connect $parent
            append text ", copy $index to [llength $group] sinks"
            incr index
            incr copies
        }
        puts $text
        incr changed
    }
    puts "clock leaves: $changed nets changed, $copies leaf copies and $added sink buffers added"
    return $changed
}

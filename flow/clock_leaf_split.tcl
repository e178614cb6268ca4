# Split clock leaf nets whose sinks lie far apart
# The tree builder clusters the sparse ring clock's registers loosely, and the tree stage then moves a
# leaf buffer with a far sink to the centre of its sinks. In signoff-10 one ring_clk leaf buffer so
# stood halfway between registers 840 um apart, and with four antenna diodes on its wire the registers
# at both ends read 279 ps of clock slew at the typical corner, against the specification's 150 ps.
#
# A leaf net is a clock net that drives a register or SRAM clock pin. Where its sinks span more than
# max_extent um in x or y, they are grouped so that each sink lies within group_reach um of another in
# its group, and each group gets an sg13g2_buf_8, the tree builder's clustering buffer, at its centre, on
# a net of its own. Antenna diodes stay on the driver's net, whose wire they protect. Registers on a net
# that also drives two or more clock cells move behind such buffers too: in signoff-10 one register hung
# alone on a tree net of six buffers, across an SRAM row on 1,548 um of wire, and read 191 ps of clock
# slew at the typical corner. A held net is opened for the edit and held again. Returns the new buffers.
proc split_spread_clock_leaves {max_extent group_reach prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set register_pins {}
    foreach pin [sta::all_registers -clock_pins] { dict set register_pins [sta::sta_to_db_pin $pin] 1 }

    # Walk the clock network from the ports
    set nets {}
    foreach port {core_clk ring_clk} { lappend nets [[$block findBTerm $port] getNet] }
    set seen {}
    set leaves {}
    set mixed {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        set sinks {}
        set registers {}
        set cells 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[dict exists $register_pins $iterm] || [$master isBlock]} {
                lappend sinks $iterm
                if {![$master isBlock]} { lappend registers $iterm }
                continue
            }
            if {![regexp {^sg13g2_(buf|inv|dlygate|s?lgcp)} [$master getName]]} continue
            incr cells
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend nets [$pin getNet] }
            }
        }
        if {$cells >= 2 && [llength $registers]} {
            dict set mixed $net $registers
        } elseif {[llength $sinks]} {
            dict set leaves $net $sinks
        }
    }

    set reach [expr {round($group_reach * $dbu)}]
    set limit [expr {round($max_extent * $dbu)}]
    set buffers {}
    set index 0
    dict for {net sinks} [dict merge $leaves $mixed] {
        set points {}
        foreach iterm $sinks { lappend points [list $iterm {*}[pin_location $iterm]] }
        set xs [lmap point $points { lindex $point 1 }]
        set ys [lmap point $points { lindex $point 2 }]
        set extent [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
        set is_mixed [dict exists $mixed $net]
        if {!$is_mixed && $extent <= $limit} continue
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} {
            puts "clock leaves: [$net getName] spans [format %.0f [expr {$extent / double($dbu)}]] um and has no driving cell, kept"
            continue
        }

        # Group the sinks by single linkage
        set groups {}
        set left $points
        while {[llength $left]} {
            set group [list [lindex $left 0]]
            set left [lrange $left 1 end]
            set grown 1
            while {$grown} {
                set grown 0
                set rest {}
                foreach point $left {
                    set near 0
                    foreach member $group {
                        if {abs([lindex $point 1] - [lindex $member 1]) + abs([lindex $point 2] - [lindex $member 2]) <= $reach} {
                            set near 1
                            break
                        }
                    }
                    if {$near} { lappend group $point; set grown 1 } else { lappend rest $point }
                }
                set left $rest
            }
            lappend groups $group
        }
        if {!$is_mixed && [llength $groups] < 2} {
            puts "clock leaves: [$net getName] spans [format %.0f [expr {$extent / double($dbu)}]] um in one group, kept"
            continue
        }

        # Buffer every group
        # A leaf that kept the group nearest its driver would drive a buffer and registers, and its wire
        # to that buffer would be trunk wire routed as a leaf. Kept so, signoff-13's split ring_clk leaf
        # drove two buffers and registers, which its second ECO pass split again.
        foreach group $groups {
            lassign [group_centre $group] gx gy
            set bx $gx
            set by $gy
            if {$is_mixed} {
                # Put the buffer of registers moved off a tree net beside its driver
                # Placed at its registers, the buffer's input became trunk wire, routed on Metal4 and Metal5
                # round the SRAM between them: a register that route-7 so moved across pm1 read 3.078 ns, 0.39
                # ns after every other core_clk sink.
                lassign [pin_location $driver] bx by
            }
            set buffer [place_new_cell ${prefix}_buf_$index sg13g2_buf_8 $bx $by]
            set child [odb::dbNet_create $block ${prefix}_net_$index]
            $child setSigType CLOCK
            set held [$net isDoNotTouch]
            if {$held} { $net setDoNotTouch 0 }
            foreach point $group {
                [lindex $point 0] disconnect
                [lindex $point 0] connect $child
            }
            [signal_pin $buffer output] connect $child
            [signal_pin $buffer input] connect $net
            if {$held} { $net setDoNotTouch 1 }
            lappend buffers $buffer
            puts [format "clock leaves: %s spans %.0f um, %d sinks at (%.1f %.1f) moved behind %s" [$net getName] \
                [expr {$extent / double($dbu)}] [llength $group] [expr {$gx / double($dbu)}] [expr {$gy / double($dbu)}] \
                [$buffer getName]]
            incr index
        }
    }
    puts "clock leaves: [dict size $leaves] leaf nets, [dict size $mixed] nets that drive registers and clock cells, $index buffers added"
    return $buffers
}

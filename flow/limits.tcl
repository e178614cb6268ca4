# Electrical limits on extracted wires
# Needs the procedures of flow/fanout_tree.tcl.

# Net of a pin or port named as the timer names it
proc limit_net {name} {
    if {[string first / $name] < 0} {
        set bterm [[ord::get_db_block] findBTerm $name]
        if {$bterm eq "NULL"} { error "limits: no port $name" }
        return [$bterm getNet]
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { error "limits: no pin $name" }
    return [[sta::sta_to_db_pin $pin] getNet]
}

proc sram_net {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { return 1 }
    }
    return 0
}

# Pins within margin of the slew or capacitance limit at the slow corner, as the timer reads them
# The margin is a fraction of each pin's limit, and every pin of both checks is read. Pins on a net
# with an SRAM pin take the wider SRAM margin.
proc limit_violators {margin sram_margin} {
    set count 10000000
    sta::redirect_string_begin
    report_check_types -max_capacitance -max_slew -max_count $count -digits 4 -corner slow
    set text [sta::redirect_string_end]
    set pins {}
    set rows 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*$} $line] || [regexp {^(max slew|max capacitance|Pin\s+Limit|-+$)} $line]} continue
        if {![regexp {^(\S+)\s+([-0-9.]+)\s+[-0-9.]+\s+([-0-9.]+) \((VIOLATED|MET)\)$} $line -> pin limit slack]} {
            error "limits: unread line in the limit report: $line"
        }
        incr rows
        if {$slack >= $sram_margin * $limit} continue
        if {$slack < $margin * $limit} {
            lappend pins $pin
            continue
        }
        set net [limit_net $pin]
        if {$net ne "NULL" && [sram_net $net]} { lappend pins $pin }
    }
    if {!$rows} { error "limits: the limit report lists no pin" }
    if {$rows >= 2 * $count} { error "limits: the limit report was cut at $count pins a check" }
    return [lsort -unique $pins]
}

# Hold a cell or net that the limit repair made
# The marks keep the setup and hold repairs that follow from removing or resizing the repair's cells,
# which they judge by placement estimates. The caller releases them once those repairs are done.
proc hold_limit_object {held_name kind object} {
    upvar $held_name held
    $object setDoNotTouch 1
    dict set held $kind $object 1
}

# Give each net near a limit a stronger driver
# repair_design judges a net that it works on by its placement estimate, which on detoured routed nets
# was a third of the extracted capacitance, so signoff-4 kept 18 pins over capacitance and 21 over slew.
# Here the driver of every net with a pin within 10% of either limit (repair_design's margin), on the
# parasitics that the session holds, gets stronger: a buffer becomes sg13g2_buf_8 (sg13g2_buf_16 if it
# is one already), and any other driver gets an sg13g2_buf_8 beside it that takes all of its loads.
# Pins 0.05% under the limit in the flow's extraction were 3% and 12% over it in signoff-5's. Nets in the dictionary skip are
# left alone, and new cells and nets take the prefix. A net with no cell driver is counted as left.
# Returns a summary line.
#
# SRAM nets take a margin of 20%. The sign-off command read an SRAM output at 71.45 fF where the flow
# read 63.5 fF, 12.5% more, so a flow reading of 80% of the limit reads 90% at sign-off, the same 10%
# that other nets keep. A larger buffer loads the net that drives it with more input capacitance (5.6 to
# 7.9 fF for sg13g2_buf_8 and sg13g2_buf_16), which that net's extracted wires do not include. So the
# check is read again after each round of edits, and a driver's net that the new input capacitance
# takes within its margin is repaired in the next round, up to three rounds.
proc repair_extracted_limits {skip prefix held_name} {
    upvar $held_name held
    set block [ord::get_db_block]
    set done {}
    set found 0
    set resized 0
    set buffered 0
    set left 0
    set index 0
    for {set round 1} {$round <= 3} {incr round} {
        set drivers {}
        set port_driven {}
        foreach name [limit_violators 0.1 0.2] {
            set net [limit_net $name]
            if {$net eq "NULL" || [dict exists $skip $net] || [dict exists $done $net]} continue
            set driven 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    dict set drivers $net $iterm
                    set driven 1
                }
            }
            if {!$driven} { dict set port_driven $net 1 }
        }
        set nets [expr {[dict size $drivers] + [dict size $port_driven]}]
        if {!$nets} break
        puts "limits: round $round, $nets nets near a limit"
        incr found $nets
        foreach net [dict keys $port_driven] {
            puts "limits: [$net getName] has no cell driver and is left"
            dict set done $net 1
            incr left
        }

        # Resize or buffer the drivers
        dict for {net iterm} $drivers {
            dict set done $net 1
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$net isDoNotTouch] || [$inst isDoNotTouch]} {
                puts "limits: [$net getName] is held and keeps its driver $master"
                incr left
                continue
            }
            if {[regexp {^sg13g2_buf_(1|2|4|8)$} $master -> size]} {
                set bigger [expr {$size == 8 ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
                replace_cell [$inst getName] $bigger
                puts "limits: [$net getName], driver [$inst getName] resized from $master to $bigger"
                hold_limit_object held cells $inst
                hold_limit_object held nets $net
                incr resized
                continue
            }
            if {[llength [$net getBTerms]]} {
                puts "limits: [$net getName] reaches a port and keeps its driver $master"
                incr left
                continue
            }
            lassign [pin_location $iterm] x y
            set buffer [place_new_cell ${prefix}_buf_$index sg13g2_buf_8 $x $y]
            set child [odb::dbNet_create $block ${prefix}_net_$index]
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} continue
                $load disconnect
                $load connect $child
            }
            [signal_pin $buffer output] connect $child
            [signal_pin $buffer input] connect $net
            hold_limit_object held cells $buffer
            hold_limit_object held nets $child
            dict set done $child 1
            puts "limits: [$net getName], [$buffer getName] added beside its driver $master"
            incr index
            incr buffered
        }
    }
    return "$found nets within 10% of a limit (20% on SRAM nets): $resized drivers resized,\
        $buffered buffered, $left left"
}

# Drivers over the fanout limit, as {pin limit fanout}
proc fanout_violators {} {
    sta::redirect_string_begin
    report_check_types -max_fanout -violators -corner slow
    set text [sta::redirect_string_end]
    return [signal_fanout_rows $text]
}

# Read a fanout report and count each driver's loads without antenna diodes
# Sign-off's electrical check counts no antenna diode as a load: on signoff-8's final database it read
# fanout16143/X as 8 loads (at most 8), where OpenSTA counts 9 with the diode on that net. The flow
# counts the same way, so that a diode alone neither starts a repair pass nor an antenna round. A line
# that the pattern does not read stops the count.
proc signal_fanout_rows {text} {
    set rows {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*$} $line] || [regexp {^(max fanout|Pin\s+Limit|-+$)} $line]} continue
        if {![regexp {^(\S+)\s+(\d+)\s+(\d+)\s+(-?\d+)?\s*\(VIOLATED\)$} $line -> pin limit fanout]} {
            error "limits: unread line in the fanout report: $line"
        }
        set loads [signal_loads $pin]
        if {$loads > $limit} {
            lappend rows [list $pin $limit $loads]
        } else {
            puts "limits: $pin drives $fanout pins, $loads without antenna diodes (at most $limit)"
        }
    }
    return $rows
}

# Loads of a driver pin or input port, antenna diodes left out
proc signal_loads {name} {
    set net [limit_net $name]
    if {$net eq "NULL"} { error "limits: $name has no net" }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
        incr loads
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} { incr loads }
    }
    return $loads
}

# Move loads off drivers over the fanout limit
# The antenna diodes that a pass adds after its last design repair can take a net past the limit, as in
# signoff-8's second pass. The loads with the most setup slack, as many as the driver must give up, move
# behind an sg13g2_buf_4 at their centre. Diodes stay on the driver's net, whose wire they protect.
# Returns a summary line.
proc repair_fanout {skip prefix} {
    set block [ord::get_db_block]
    set index 0
    set left 0
    set rows [fanout_violators]
    foreach row $rows {
        lassign $row name limit fanout
        set net [limit_net $name]
        if {$net eq "NULL" || [dict exists $skip $net] || [$net isDoNotTouch]} {
            puts "limits: $name keeps $fanout loads, its net is held"
            incr left
            continue
        }
        set loads {}
        foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name]]] {
            set iterm [sta::sta_to_db_pin $pin]
            if {[$iterm isOutputSignal]} continue
            if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
            set slack [get_property $pin slack_max]
            lappend loads [list $iterm [expr {$slack eq "" || $slack eq "INF" ? 1e6 : $slack}]]
        }
        set moved [expr {$fanout - $limit + 1}]
        if {$moved > [llength $loads] || $moved > $limit} {
            puts "limits: $name keeps $fanout loads, too few can move"
            incr left
            continue
        }
        set group {}
        foreach load [lrange [lsort -real -decreasing -index 1 $loads] 0 [expr {$moved - 1}]] {
            lappend group [list [lindex $load 0] {*}[pin_location [lindex $load 0]]]
        }
        lassign [group_centre $group] x y
        set buffer [place_new_cell ${prefix}_buf_$index sg13g2_buf_4 $x $y]
        set child [odb::dbNet_create $block ${prefix}_net_$index]
        foreach item $group {
            [lindex $item 0] disconnect
            [lindex $item 0] connect $child
        }
        [signal_pin $buffer output] connect $child
        [signal_pin $buffer input] connect $net
        puts "limits: $name had $fanout loads, $moved moved behind [$buffer getName]"
        incr index
    }
    return "[llength $rows] drivers over the fanout limit: $index split, $left left"
}

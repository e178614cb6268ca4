# Electrical limits on extracted wires
# Needs the procedures of flow/fanout_tree.tcl.

# Pins within margin of the slew or capacitance limit at the slow corner, as the timer reads them
# The margin is a fraction of each pin's limit, and every pin of both checks is read.
proc limit_violators {margin} {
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
        if {$slack < $margin * $limit} { lappend pins $pin }
    }
    if {!$rows} { error "limits: the limit report lists no pin" }
    if {$rows >= 2 * $count} { error "limits: the limit report was cut at $count pins a check" }
    return $pins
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
proc repair_extracted_limits {skip prefix} {
    set block [ord::get_db_block]
    set drivers {}
    set port_driven {}
    foreach name [limit_violators 0.1] {
        if {[string first / $name] < 0} {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} { error "limits: no port $name" }
            set net [$bterm getNet]
        } else {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} { error "limits: no pin $name" }
            set net [[sta::sta_to_db_pin $pin] getNet]
        }
        if {$net eq "NULL" || [dict exists $skip $net]} continue
        set driven 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set drivers $net $iterm
                set driven 1
            }
        }
        if {!$driven} { dict set port_driven $net 1 }
    }
    set resized 0
    set buffered 0
    set left 0
    foreach net [dict keys $port_driven] {
        puts "limits: [$net getName] has no cell driver and is left"
        incr left
    }
    set index 0
    dict for {net iterm} $drivers {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_buf_(1|2|4|8)$} $master -> size]} {
            replace_cell [$inst getName] [expr {$size == 8 ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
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
        incr index
        incr buffered
    }
    return "[expr {[dict size $drivers] + [dict size $port_driven]}] nets within 10% of a limit: $resized drivers resized,\
        $buffered buffered, $left left"
}

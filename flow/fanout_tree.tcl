# Fanout trees and shared tie cells

# Split items {name x y} into groups of at most max by alternate median cuts
# Each cut divides the groups needed in two, so that groups come out about equally full. With a span
# in database units, a group wider or taller than the span is cut again.
proc split_by_place {items max {span 0}} {
    set count [llength $items]
    if {$count == 0} { return {} }
    if {$count == 1} { return [list $items] }
    set xs {}
    set ys {}
    foreach item $items {
        lappend xs [lindex $item 1]
        lappend ys [lindex $item 2]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {$count <= $max && ($span == 0 || max($width, $height) <= $span)} { return [list $items] }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set groups [expr {max(2, ($count + $max - 1) / $max)}]
    set cut [expr {int(round($count * double($groups / 2) / $groups))}]
    set cut [expr {max(1, min($count - 1, $cut))}]
    return [concat [split_by_place [lrange $sorted 0 [expr {$cut - 1}]] $max $span] \
        [split_by_place [lrange $sorted $cut end] $max $span]]
}

proc pin_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc group_centre {group} {
    set x 0
    set y 0
    foreach item $group {
        incr x [lindex $item 1]
        incr y [lindex $item 2]
    }
    set count [llength $group]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Create a placed cell at a location, snapped inside the core
proc place_new_cell {name master_name x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} { error "cannot create $name" }
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc signal_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        if {$direction eq "output" && [$iterm isOutputSignal]} { return $iterm }
        if {$direction eq "input" && [$iterm isInputSignal]} { return $iterm }
    }
    error "[$inst getName] has no $direction pin"
}

# Share tie cells among nearby loads
# The spare groups' own tie cells are left as they are.
# Synthesis gives one tie cell for each constant. Its loads on cells are grouped by place, at most max
# to a group and no wider than span um, and each group gets a tie cell of its own at its centre. SRAM pins keep a tie cell each,
# because their 0.38 ns slew limit is broken by a tie cell that drives eight of them (1.63 ns).
proc share_tie_cells {max span} {
    set block [ord::get_db_block]
    set before 0
    set after 0
    foreach master_name {sg13g2_tiehi sg13g2_tielo} {
        set loads {}
        set old {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $master_name} continue
            if {[string match spare_* [$inst getName]]} continue
            incr before
            lappend old $inst
            set net [[signal_pin $inst output] getNet]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] eq $inst} continue
                lappend loads [list $iterm {*}[pin_location $iterm]]
            }
            if {[llength [$net getBTerms]]} { error "tie net [$net getName] drives a port" }
        }
        foreach item $loads { [lindex $item 0] disconnect }
        foreach inst $old {
            set net [[signal_pin $inst output] getNet]
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
        }
        set cell_loads {}
        set groups {}
        foreach item $loads {
            if {[[[[lindex $item 0] getInst] getMaster] isBlock]} {
                lappend groups [list $item]
            } else {
                lappend cell_loads $item
            }
        }
        set index 0
        set span_dbu [expr {round($span * [$block getDbUnitsPerMicron])}]
        foreach group [concat $groups [split_by_place $cell_loads $max $span_dbu]] {
            lassign [group_centre $group] x y
            set inst [place_new_cell tie_${master_name}_$index $master_name $x $y]
            set net [odb::dbNet_create $block tienet_${master_name}_$index]
            [signal_pin $inst output] connect $net
            foreach item $group { [lindex $item 0] connect $net }
            incr index
            incr after
        }
        puts "tie cells: [llength $loads] loads of $master_name on $index cells"
    }
    puts "tie cells: $before before, $after after"
}

# Take the buffers off a net's fanout tree
# Every load below buffers is moved to the root net, and the buffers and their nets are removed.
proc strip_buffer_tree {net} {
    set block [ord::get_db_block]
    set nets [list $net]
    set leaves {}
    set buffers {}
    while {[llength $nets]} {
        set current [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend buffers $inst
                set output [[signal_pin $inst output] getNet]
                if {$output ne "NULL"} { lappend nets $output }
            } else {
                lappend leaves $iterm
            }
        }
    }
    foreach iterm $leaves {
        $iterm disconnect
        $iterm connect $net
    }
    foreach inst $buffers {
        set output [[signal_pin $inst output] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL" && $output ne $net} { odb::dbNet_destroy $output }
    }
    return [llength $buffers]
}

# Find the roots of the reset nets
# Each reset pin is traced up through buffers to the net of a driver that is not a buffer. Roots
# driven by tie cells are left out.
proc find_reset_roots {min_loads} {
    set roots {}
    foreach inst [[ord::get_db_block] getInsts] {
        set iterm [$inst findITerm RESET_B]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        while 1 {
            set driver ""
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} { set driver [$pin getInst] }
            }
            if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
            set net [[signal_pin $driver input] getNet]
        }
        if {$driver ne "" && [string match sg13g2_tie* [[$driver getMaster] getName]]} continue
        dict incr roots [$net getName]
    }
    set found {}
    dict for {name count} $roots {
        if {$count > $min_loads} { lappend found $name }
    }
    return $found
}

# Build a buffer tree on a high-fanout net
# Loads are grouped by place at most max to a buffer, level by level, until max or fewer remain.
# Leaf groups are also kept within span um.
# Those hang on a root buffer beside the driver. Cells gives the buffer of each level from the leaves
# up, and the last one serves every level above.
proc build_fanout_tree {net_name max span cells root_cell prefix} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "no net $net_name" }
    set driver ""
    set items {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend items [list $iterm {*}[pin_location $iterm]]
        }
    }
    if {$driver eq ""} { error "net $net_name has no driving cell" }
    set sinks [llength $items]
    set level 0
    set count 0
    while {[llength $items] > $max} {
        set cell [lindex $cells [expr {min($level, [llength $cells] - 1)}]]
        set next {}
        set limit [expr {$level == 0 ? round($span * [$block getDbUnitsPerMicron]) : 0}]
        foreach group [split_by_place $items $max $limit] {
            lassign [group_centre $group] x y
            set inst [place_new_cell ${prefix}_${level}_$count $cell $x $y]
            set child [odb::dbNet_create $block ${prefix}_net_${level}_$count]
            [signal_pin $inst output] connect $child
            foreach item $group {
                if {[[lindex $item 0] getNet] ne "NULL"} { [lindex $item 0] disconnect }
                [lindex $item 0] connect $child
            }
            set input [signal_pin $inst input]
            lappend next [list $input $x $y]
            incr count
        }
        set items $next
        incr level
    }
    lassign [pin_location $driver] x y
    set root [place_new_cell ${prefix}_root $root_cell $x $y]
    set child [odb::dbNet_create $block ${prefix}_net_root]
    [signal_pin $root output] connect $child
    foreach item $items {
        set iterm [lindex $item 0]
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $child
    }
    [signal_pin $root input] connect $net
    incr count
    puts "fanout tree: $net_name, $sinks loads under $count buffers in [expr {$level + 1}] levels"
    return $count
}

# Nets of the clock network
# Walk from the clock ports through buffers, inverters, delay cells and clock gates.
proc clock_network_nets {} {
    set block [ord::get_db_block]
    set nets {}
    foreach port {core_clk ring_clk} { lappend nets [[$block findBTerm $port] getNet] }
    set found {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $found $net]} continue
        dict set found $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf|inv|dlygate|s?lgcp)} [[$inst getMaster] getName]]} continue
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend nets [$pin getNet] }
            }
        }
    }
    return [dict keys $found]
}

# Split clock buffers over the fanout limit
# The over-full buffer drives a new level of equal buffers, each taking up to max of its loads by
# place. Copies on the buffer's own input would load the clock gates ahead of it instead.
proc split_clock_buffers {max} {
    set block [ord::get_db_block]
    set split 0
    foreach net [clock_network_nets] {
        set output ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            } else {
                lappend loads [list $iterm {*}[pin_location $iterm]]
            }
        }
        if {[llength $loads] <= $max || $output eq ""} continue
        set inst [$output getInst]
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $master]} {
            puts "clock fanout: [$net getName] has [llength $loads] loads on $master, left as it is"
            continue
        }
        set groups [split_by_place $loads $max]
        if {[llength $groups] > $max} { error "clock fanout: [$net getName] needs more than one new level" }
        set index 0
        foreach group $groups {
            lassign [group_centre $group] x y
            set copy [place_new_cell [$inst getName]_split$index $master $x $y]
            set child [odb::dbNet_create $block [$net getName]_split$index]
            [signal_pin $copy output] connect $child
            foreach item $group {
                [lindex $item 0] disconnect
                [lindex $item 0] connect $child
            }
            [signal_pin $copy input] connect $net
            incr index
        }
        puts "clock fanout: [$inst getName] ([$net getName]) split from [llength $loads] loads into [llength $groups] buffers below it"
        incr split
    }
    return $split
}

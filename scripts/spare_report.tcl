# Spare cell report
foreach name {SPARE_DB SPARE_REFERENCE} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} { error "spare report: $name must name a database" }
}
set report_file [expr {[info exists ::env(SPARE_REPORT)] ? $::env(SPARE_REPORT) \
    : [file join [file dirname $::env(SPARE_DB)] reports spares.rpt]}]
file mkdir [file dirname $report_file]

read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }

set channel [open $report_file w]
set failures 0
proc line {text} {
    puts $::channel $text
    puts "spare report: $text"
}
proc result {name ok detail} {
    line [format "%s %-10s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
line "database $::env(SPARE_DB), reference $::env(SPARE_REFERENCE)"

# Sort the spares by group and kind
# Spare cells are named spare_gNNN_KIND and their tie cells spare_tie_gNNN_K.
proc find_spares {block} {
    set spares {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} continue
        if {[regexp {^spare_tie_g(\d+)_\d+$} $name -> group]} {
            dict set spares $name [list tie $group [[$inst getMaster] getName] $inst]
        } elseif {[regexp {^spare_g(\d+)_([a-z0-9]+)$} $name -> group kind]} {
            dict set spares $name [list cell $group $kind $inst]
        } else {
            dict set spares $name [list unknown "" "" $inst]
        }
    }
    return $spares
}
set spares [find_spares $block]
set unknown [dict keys [dict filter $spares script {name entry} { expr {[lindex $entry 0] eq "unknown"} }]]
result names [expr {[dict size $spares] > 0 && ![llength $unknown]}] \
    "[dict size $spares] spare_* instances, [llength $unknown] with another name pattern [lrange $unknown 0 4]"

# Count groups and kinds
set groups {}
set cell_kinds {}
set tie_kinds {}
dict for {name entry} $spares {
    lassign $entry role group kind inst
    if {$role eq "unknown"} continue
    dict lappend groups $group $inst
    if {$role eq "tie"} { dict incr tie_kinds $kind } else { dict incr cell_kinds $kind }
}
set cell_count [tcl::mathop::+ 0 {*}[dict values $cell_kinds]]
set tie_count [tcl::mathop::+ 0 {*}[dict values $tie_kinds]]
line "[dict size $groups] groups, $cell_count spare cells of [dict size $cell_kinds] kinds and $tie_count spare tie cells"
foreach kind [lsort [dict keys $cell_kinds]] { line [format "  spare %-10s %5d" $kind [dict get $cell_kinds $kind]] }
foreach kind [lsort [dict keys $tie_kinds]] { line [format "  tie   %-10s %5d" $kind [dict get $tie_kinds $kind]] }
set short {}
dict for {group members} $groups {
    set kinds {}
    foreach inst $members {
        lassign [dict get $spares [$inst getName]] role
        if {$role eq "cell"} { dict set kinds [lindex [dict get $spares [$inst getName]] 2] 1 }
    }
    if {[dict size $kinds] != [dict size $cell_kinds]} { lappend short "g$group ([dict size $kinds] kinds)" }
}
line "[llength $short] groups without every kind [lrange $short 0 4]"

# Place each group at the centre of its cells
set group_centres {}
dict for {group members} $groups {
    set xs {}
    set ys {}
    foreach inst $members {
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    dict set group_centres $group [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# Trace the clock networks through buffers, inverters, delay cells and clock gates
# Returns the nets reached from the port and the buffers, inverters and delay cells on them.
proc clock_network {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "spare report: no net on port $port" }
    set nets [list [$bterm getNet]]
    set found {}
    set cells {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $found $net]} continue
        dict set found $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^sg13g2_(buf|inv|dlygate|s?lgcp)} $master]} continue
            if {![string match *lgcp* $master]} { dict set cells $inst 1 }
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend nets [$pin getNet] }
            }
        }
    }
    return [list $found $cells]
}
lassign [clock_network $block core_clk] core_nets core_cells
lassign [clock_network $block ring_clk] ring_nets ring_cells
set clock_cells [dict merge $core_cells $ring_cells]

# Nearest group to a point, as {distance group}
proc nearest_group {x y} {
    set best 1e30
    set nearest ""
    dict for {group point} $::group_centres {
        set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
        if {$distance < $best} {
            set best $distance
            set nearest $group
        }
    }
    return [list $best $nearest]
}

# Placed standard cells that a fix could use a spare for
# Spares, tie cells, fillers, decaps and antenna diodes are left out.
proc measured {inst} {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [string match spare_* [$inst getName]]} { return 0 }
    return [expr {![regexp {^sg13g2_(tie|fill|decap|antenna)} [[$inst getMaster] getName]]}]
}

# Measure each logic cell's distance to its nearest group
# Logic cells are the measured cells other than the clock network's buffers, inverters and delay cells.
set distances {}
foreach inst [$block getInsts] {
    if {![measured $inst] || [dict exists $clock_cells $inst]} continue
    lassign [centre $inst] x y
    lassign [nearest_group $x $y] distance group
    lappend distances [list $distance [$inst getName] [[$inst getMaster] getName] $x $y $group]
}
set distances [lsort -real -decreasing -index 0 $distances]

# Check the reach from every logic cell
# SPARE_REACH sets the limit in um for trials. The 100 and 150 um counts are printed whatever it is.
set reach_limit [expr {[info exists ::env(SPARE_REACH)] ? $::env(SPARE_REACH) : 100}]
if {![string is double -strict $reach_limit] || $reach_limit <= 0} {
    error "spare report: SPARE_REACH must be a distance in um above 0, not '$reach_limit'"
}
if {![llength $distances] || ![dict size $group_centres]} {
    result reach 0 "[llength $distances] logic cells and [dict size $group_centres] groups, nothing to measure"
} else {
    set beyond_limit 0
    set beyond_100 0
    set beyond_150 0
    foreach entry $distances {
        set distance [lindex $entry 0]
        if {$distance <= min(100, $reach_limit) * $dbu} break
        if {$distance > $reach_limit * $dbu} { incr beyond_limit }
        if {$distance > 100 * $dbu} { incr beyond_100 }
        if {$distance > 150 * $dbu} { incr beyond_150 }
    }
    result reach [expr {$beyond_limit == 0}] [format \
        "%d of %d logic cells beyond the %g um limit from a group centre (%d beyond 100 um, %d beyond 150 um), largest %.1f um" \
        $beyond_limit [llength $distances] $reach_limit $beyond_100 $beyond_150 [um [lindex $distances 0 0]]]
    foreach entry [lrange $distances 0 9] {
        lassign $entry distance name master x y group
        line [format "  %6.1f um  %s (%s) at (%.1f %.1f), nearest group g%s" [um $distance] $name $master [um $x] [um $y] $group]
    }
}

# Collect the control units' cells
# A unit's cells are the measured cells that carry its prefix, and its flops place it at their median.
set units {
    u_registers u_registers.*
    u_ring_node u_ring_node.*
    u_decoder.u_scheduler u_decoder.u_scheduler.*
    u_output_unit u_output_unit.*
}
set unit_cells {}
set unit_flops {}
foreach inst [$block getInsts] {
    if {![measured $inst]} continue
    dict for {unit pattern} $units {
        if {![string match $pattern [$inst getName]]} continue
        dict lappend unit_cells $unit $inst
        if {[string match sg13g2_*df* [[$inst getMaster] getName]]} { dict lappend unit_flops $unit [centre $inst] }
    }
}

# Check each unit's groups and the reach from its cells
# A fix of about 50 gates takes cells from about ten groups, so ten groups must lie within 150 um of
# the unit and every cell of the unit within 150 um of a group.
set unit_reach [expr {150 * $dbu}]
set unit_groups 10
set unit_centres {}
dict for {unit pattern} $units {
    if {![dict exists $unit_flops $unit]} {
        result unit 0 "$unit: no flops named $pattern"
        continue
    }
    set flops [dict get $unit_flops $unit]
    set middle [expr {[llength $flops] / 2}]
    set ux [lindex [lsort -integer [lmap point $flops { lindex $point 0 }]] $middle]
    set uy [lindex [lsort -integer [lmap point $flops { lindex $point 1 }]] $middle]
    dict set unit_centres $unit [list $ux $uy]
    set count 0
    dict for {group point} $group_centres {
        if {hypot([lindex $point 0] - $ux, [lindex $point 1] - $uy) <= $unit_reach} { incr count }
    }
    set cells [dict get $unit_cells $unit]
    set far {}
    set largest 0
    foreach inst $cells {
        lassign [centre $inst] x y
        set distance [lindex [nearest_group $x $y] 0]
        set largest [expr {max($largest, $distance)}]
        if {$distance > $unit_reach} { lappend far [list $distance [$inst getName]] }
    }
    set far [lmap entry [lsort -real -decreasing -index 0 $far] { lindex $entry 1 }]
    set worst [expr {[llength $far] ? " ([join [lrange $far 0 2] {, }])" : ""}]
    result unit [expr {$count >= $unit_groups && ![llength $far]}] [format \
        "%s: %d groups within 150 um of the median of %d flops at (%.1f %.1f), %d of %d cells beyond 150 um of a group%s, largest %.1f um" \
        $unit $count [llength $flops] [um $ux] [um $uy] [llength $far] [llength $cells] $worst [um $largest]]
}

# Count spare cells of each kind by the control units
set near {}
dict for {unit point} $unit_centres {
    lassign $point ux uy
    dict for {name entry} $spares {
        lassign $entry role group kind inst
        if {$role ne "cell"} continue
        lassign [centre $inst] x y
        if {hypot($x - $ux, $y - $uy) <= $unit_reach} { dict incr near $unit,$kind }
    }
}
set width [tcl::mathfunc::max {*}[lmap unit [dict keys $units] { string length $unit }]]
set header [format "  %-10s" kind]
dict for {unit pattern} $units { append header [format " %*s" $width $unit] }
line "spare cells within 150 um of each unit:"
line $header
foreach kind [lsort [dict keys $cell_kinds]] {
    set row [format "  %-10s" $kind]
    dict for {unit pattern} $units {
        append row [format " %*d" $width [expr {[dict exists $near $unit,$kind] ? [dict get $near $unit,$kind] : 0}]]
    }
    line $row
}

# Check placement status and dont_touch
# Every spare is fixed. Every one but the flop is kept from repair, and the flop is left free of
# dont_touch because the tree builder must connect its clock pin.
set loose {}
set marks {}
dict for {name entry} $spares {
    set inst [lindex $entry 3]
    if {[$inst getPlacementStatus] ne "FIRM"} { lappend loose "$name [$inst getPlacementStatus]" }
    set flop [string match sg13g2_sdf* [[$inst getMaster] getName]]
    if {[$inst isDoNotTouch] == $flop} { lappend marks "$name [expr {$flop ? "held" : "free"}]" }
}
result firm [expr {![llength $loose]}] "[llength $loose] spares not FIRM [lrange $loose 0 4]"

# Check that every spare flop is clocked by core_clk
set flops 0
set unclocked {}
dict for {name entry} $spares {
    set clock [[lindex $entry 3] findITerm CLK]
    if {$clock eq "NULL"} continue
    incr flops
    if {[$clock getNet] eq "NULL" || ![dict exists $core_nets [$clock getNet]]} {
        lappend unclocked "$name/CLK on [expr {[$clock getNet] eq "NULL" ? "no net" : [[$clock getNet] getName]}]"
    }
}
result clock [expr {$flops > 0 && ![llength $unclocked]}] \
    "[expr {$flops - [llength $unclocked]}] of $flops spare flops clocked from core_clk [lrange $unclocked 0 2]"
result dont_touch [expr {![llength $marks]}] "[llength $marks] spares with the wrong dont_touch mark [lrange $marks 0 4]"

# Signal and clock pins of a spare, as {pin net}
# A clock pin on the core_clk network reads "clock", whichever of its nets it is on.
proc spare_pins {inst clock_nets} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set on open
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && [dict exists $clock_nets $net]} {
            set on clock
        } else {
            set on [$net getName]
        }
        lappend pins [[$iterm getMTerm] getName] $on
    }
    return $pins
}

# Compare with the reference
# Name, master, location, orientation and nets must match. The flop's clock pin only has to stay on
# the core_clk network, since the tree builder moves it to a leaf.
set reference_db [odb::dbDatabase_create]
odb::read_db $reference_db $::env(SPARE_REFERENCE)
set reference_block [[$reference_db getChip] getBlock]
set reference [find_spares $reference_block]
lassign [clock_network $reference_block core_clk] reference_nets
set differences {}
proc differ {kind text} {
    dict lappend ::differences $kind $text
}
dict for {name entry} $reference {
    set old [lindex $entry 3]
    if {![dict exists $spares $name]} {
        differ removed "$name ([[$old getMaster] getName]) removed"
        continue
    }
    set inst [lindex [dict get $spares $name] 3]
    if {[[$inst getMaster] getName] ne [[$old getMaster] getName]} {
        differ resized "$name resized from [[$old getMaster] getName] to [[$inst getMaster] getName]"
    }
    lassign [$old getLocation] old_x old_y
    lassign [$inst getLocation] x y
    if {$x != $old_x || $y != $old_y} {
        differ moved [format "%s moved from (%.2f %.2f) to (%.2f %.2f)" $name [um $old_x] [um $old_y] [um $x] [um $y]]
    }
    if {[$inst getOrient] ne [$old getOrient]} {
        differ turned "$name turned from [$old getOrient] to [$inst getOrient]"
    }
    set old_pins [spare_pins $old $reference_nets]
    set pins [spare_pins $inst $core_nets]
    foreach {pin net} $old_pins {
        set now [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : "missing"}]
        if {$now ne $net} { differ rewired "$name/$pin on $now, was $net" }
    }
}
dict for {name entry} $spares {
    if {![dict exists $reference $name]} { differ added "$name ([[[lindex $entry 3] getMaster] getName]) added" }
}
set total 0
dict for {kind texts} $differences {
    incr total [llength $texts]
    foreach text [lrange $texts 0 9] { line "  differs: $text" }
    if {[llength $texts] > 10} { line "  differs: [expr {[llength $texts] - 10}] more $kind" }
}
set summary [lmap {kind texts} $differences { format "%d %s" [llength $texts] $kind }]
result reference [expr {$total == 0 && [dict size $reference] > 0}] \
    "[dict size $reference] spares in the reference, $total differences [expr {$total ? "([join $summary {, }])" : ""}]"

line [expr {$failures ? "FAIL $failures of the checks" : "PASS"}]
close $channel
exit [expr {$failures > 0}]

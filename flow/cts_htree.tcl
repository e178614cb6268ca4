# rxfec clock tree on a hand-built trunk
source flow/setup.tcl
source flow/lib.tcl
source flow/clock_trunks.tcl
set threads [expr {[info exists ::env(BACK_END_THREADS)] ? $::env(BACK_END_THREADS) : 6}]
set_thread_count $threads
load_stage 5_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_placement_padding -masters [padded_masters] -left 1 -right 1

# Open the channel over cm0
# Placement kept the channel between cm0 and cm2 empty, and the tree's buffers may use it. The keep-out
# is the only hard placement blockage that stays.
set cm0_box [[dict get [find_macros] cm0] getBBox]
set cm2_box [[dict get [find_macros] cm2] getBBox]
set opened 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] == max([$cm0_box xMin], [$cm2_box xMin]) && [$box yMin] == [$cm0_box yMax] \
            && [$box xMax] == [$cm2_box xMax] && [$box yMax] == [$cm2_box yMin]} {
        odb::dbBlockage_destroy $blockage
        incr opened
    }
}
if {$opened != 1} { error "found $opened placement blockages over the channel over cm0, not one" }

# Keep the trunks on Metal4 and Metal5
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_wire_rc -clock -layers {Metal5 Metal4}

# Take the SRAM clock pins off the clock
# They are hung on the register leaves once the tree is built, as in the stock tree.
set clock_net [[$block findBTerm core_clk] getNet]
set sram_clocks {}
foreach {role inst} [find_macros] {
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $clock_net} {
            lappend sram_clocks $iterm
            $iterm disconnect
            incr count
        }
    }
    if {!$count} { error "SRAM $role ([$inst getName]) has no pin on core_clk" }
}
puts "clock tree: [llength $sram_clocks] SRAM clock pins taken off core_clk"

# Read the floorplan
proc macro_box {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
}
set macros [find_macros]
dict for {role inst} $macros { dict set boxes $role [macro_box $inst] }
set lane_bottom [tcl::mathfunc::max {*}[lmap role {pm2 pm3 cm1} { lindex [dict get $boxes $role] 3 }]]
set lane_top [tcl::mathfunc::min {*}[lmap role {pm0 pm1 cm0} { lindex [dict get $boxes $role] 1 }]]
set input_bottom [tcl::mathfunc::min {*}[lmap role {bat cm2} { lindex [dict get $boxes $role] 1 }]]
set input_top [tcl::mathfunc::max {*}[lmap role {bat cm2} { lindex [dict get $boxes $role] 3 }]]
set west_gap [expr {([lindex [dict get $boxes pm0] 2] + [lindex [dict get $boxes pm1] 0]) / 2.0}]
set east_gap [expr {([lindex [dict get $boxes pm1] 2] + [lindex [dict get $boxes cm0] 0]) / 2.0}]
set core [$block getCoreArea]
set core_right [expr {[$core xMax] / double($dbu)}]
set east_strip [expr {([lindex [dict get $boxes cm0] 2] + $core_right) / 2.0}]
set cm2_right [lindex [dict get $boxes cm2] 2]
set cm0_top [lindex [dict get $boxes cm0] 3]
set cm0_right [lindex [dict get $boxes cm0] 2]
set pm1_left [lindex [dict get $boxes pm1] 0]
puts [format "clock tree: lane channel y %.1f to %.1f, input row y %.1f to %.1f, gaps at x %.1f and %.1f, east strip at x %.1f" \
    $lane_bottom $lane_top $input_bottom $input_top $west_gap $east_gap $east_strip]

# Sort the sinks into zones
# A sink in the middle row's gaps can be reached from the lane channel or from the channel that the gap
# opens onto. The west gap opens onto the input row's gap, the east gap and the pocket over cm0 onto the
# east region. The east strip and the corner east of cm2 over cm0 are part of the east region. The SRAM
# walls are never crossed.
proc sink_zone {x y} {
    if {$y < $::lane_top} { return lane }
    if {$y < $::input_bottom} {
        if {$x > $::cm0_right || ($x > $::cm2_right && $y > $::cm0_top)} { return east }
        if {$x < $::pm1_left} { return west_gap }
        return east_gap
    }
    if {$x > $::cm2_right} { return east }
    return input
}
set zone_regions {lane {lane} input {input} east {east} west_gap {lane input} east_gap {lane east}}

# Median of a list of points {x y ...} in um
proc median_point {entries} {
    set middle [expr {[llength $entries] / 2}]
    return [list [lindex [lsort -real [lmap entry $entries { lindex $entry 0 }]] $middle] \
        [lindex [lsort -real [lmap entry $entries { lindex $entry 1 }]] $middle]]
}

# Split gated branches by zone
# Global placement strung each row of the output unit's column registers from its posterior memory
# along the 37 um channel over cm0 to the packing logic east of cm2, so the column gate's tree reached
# round both check memories and its far registers came 0.5 ns late (run clock-3). Moving the registers
# east brought the row multiplexer's wires into the channel and left 925 tiles of overflow (run
# clock-4a). So placement keeps the channel empty, and a gate's registers are sorted by zone. Groups of under 16 registers move to
# the nearest larger group, and the legalizer gives them sites. A gate left with registers in more than
# one zone drives a buffer beside it, and that buffer drives one buffer for each zone at the zone's
# median, which the tree builder takes as a root and the balancing as a group. With the zone buffers
# on the gate's own output, both zones came 0.5 ns later than the branch before the split (run
# clock-4d). The buffers are made in the database, since the tree builder skips a net whose driver
# insert_buffer made (CTS-0105). The gate goes to the median of its largest group.
set zone_nets {}
set split_nets {}
set moved_registers 0
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    set zones {}
    foreach sink [$gated getITerms] {
        if {[$sink isOutputSignal]} continue
        lassign [terminal_centre $sink] x y
        dict lappend zones [sink_zone $x $y] [list $x $y $sink]
    }
    set large [dict filter $zones script {zone entries} { expr {[llength $entries] >= 16} }]
    if {![dict size $large]} {
        set largest ""
        dict for {zone entries} $zones {
            if {$largest eq "" || [llength $entries] > [llength [dict get $zones $largest]]} { set largest $zone }
        }
        set large [dict create $largest [dict get $zones $largest]]
    }
    dict for {zone entries} $zones {
        if {[dict exists $large $zone]} continue
        lassign [median_point $entries] x y
        set target ""
        set best 1e30
        dict for {other others} $large {
            lassign [median_point $others] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$distance < $best} {
                set best $distance
                set target $other
            }
        }
        lassign [median_point [dict get $large $target]] x y
        foreach entry $entries {
            set register [[lindex $entry 2] getInst]
            set box [$register getBBox]
            $register setLocation [expr {round($x * $dbu - [$box getDX] / 2.0)}] [expr {round($y * $dbu - [$box getDY] / 2.0)}]
            dict lappend large $target [list $x $y [lindex $entry 2]]
            incr moved_registers
        }
        puts [format "clock tree: %d registers of %s moved from zone %s to zone %s at (%.1f %.1f)" [llength $entries] \
            [$inst getName] $zone $target $x $y]
    }
    set home ""
    dict for {zone entries} $large {
        if {$home eq "" || [llength $entries] > [llength [dict get $large $home]]} { set home $zone }
    }
    lassign [terminal_centre $iterm] gate_x gate_y
    if {[dict size $large] > 1 || $home ne [sink_zone $gate_x $gate_y]} {
        lassign [median_point [dict get $large $home]] x y
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        puts [format "clock tree: %s moved to (%.1f %.1f) in zone %s" [$inst getName] $x $y $home]
    }
    if {[dict size $large] == 1} continue
    lappend split_nets [$gated getName]
    regsub -all {[^A-Za-z0-9_]} [$inst getName] _ gate_name
    lassign [median_point [dict get $large $home]] x y
    set root [trunk_buffer zone_${gate_name}_root sg13g2_buf_16 [expr {$x + 4.0}] $y $gated]
    dict for {zone entries} $large {
        lassign [median_point $entries] x y
        set net [trunk_buffer zone_${gate_name}_$zone sg13g2_buf_16 $x $y $root]
        foreach entry $entries {
            set sink [lindex $entry 2]
            $sink disconnect
            $sink connect $net
        }
        lappend zone_nets [$net getName]
        puts [format "clock tree: zone buffer for %d registers of %s in zone %s at (%.1f %.1f)" [llength $entries] \
            [$inst getName] $zone $x $y]
    }
}
if {$moved_registers} {
    detailed_placement
    check_placement
}

set flops {}
set gates {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [terminal_centre $iterm] x y
    set entry [list $x $y $iterm [sink_zone $x $y]]
    if {[string match sg13g2_*lgcp* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates $entry
    } else {
        lappend flops $entry
    }
}
puts "clock tree: [llength $flops] register clock pins and [llength $gates] clock gates on core_clk"

# Place the taps where the sinks are
# The registers get five taps in the lane channel, four in the input channel and one in the east region,
# each at the centre of its group. The clock gates get taps of their own, so that each gate can be
# delayed alone.
proc zone_points {entries zones} {
    set points {}
    foreach entry $entries {
        if {[lindex $entry 3] in $zones} { lappend points [lrange $entry 0 1] }
    }
    return $points
}
set spine_y [expr {[[[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox] yMin] / double($dbu)}]
set lane_north [expr {$lane_top - 80.0}]
set lane_south [expr {$lane_bottom + 60.0}]
set input_middle [expr {($input_top + [lindex [dict get $boxes cb0] 1]) / 2.0}]
set taps {}
foreach centre [point_centres [zone_points $flops lane] [list [list 300 $lane_north] [list 1000 $lane_north] \
        [list 1800 $lane_north] [list 600 $lane_south] [list 1700 $lane_south]]] {
    dict set taps lane_[dict size $taps] [list lane {*}$centre]
}
foreach centre [point_centres [zone_points $flops input] [list [list 200 $input_middle] [list 600 $input_middle] \
        [list 900 $input_middle] [list 1500 $input_middle]]] {
    dict set taps input_[dict size $taps] [list input {*}$centre]
}
foreach centre [point_centres [zone_points $flops east] [list [list $east_strip $input_bottom]]] {
    dict set taps east_[dict size $taps] [list east {*}$centre]
}
foreach centre [point_centres [zone_points $gates lane] [list [list 1300 500] [list 1900 800]]] {
    dict set taps gates_[dict size $taps] [list lane_gates {*}$centre]
}
foreach centre [point_centres [zone_points $gates input] [list [list 200 $input_middle]]] {
    dict set taps gates_[dict size $taps] [list input_gates {*}$centre]
}
set east_gates [zone_points $gates {east east_gap}]
if {[llength $east_gates]} {
    foreach centre [point_centres $east_gates [list [list $east_strip $input_bottom]]] {
        dict set taps gates_[dict size $taps] [list east_gates {*}$centre]
    }
}

# Keep taps off the SRAMs
proc off_macros {x y} {
    dict for {role box} $::boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - 5 && $x < $x1 + 5 && $y > $y0 - 5 && $y < $y1 + 5} {
            set y [expr {$y - $y0 < $y1 - $y ? $y0 - 8.0 : $y1 + 8.0}]
        }
    }
    return [list $x $y]
}

# Lay the trunk
# The root buffer stands at the clock pin, and the spine runs east on Metal5 along the lane channel with
# a buffer under each gap and one at the east strip. Two risers on Metal4 leave the spine, one up the
# west edge to the input channel and one up the east strip. Each riser is a net of two pins, a buffer at
# its foot and one at its head. The middle row's 40 um gaps are full of signal wire on Metal4 at global
# route, and a riser up the west gap was routed 2.6 mm round by the west edge.
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_x [expr {max([$pin_box xMin], [$core xMin]) / double($dbu) + 4.0}]
set west_edge [expr {([$core xMin] / double($dbu) + [lindex [dict get $boxes pm0] 0]) / 2.0}]
set root_net [trunk_buffer root sg13g2_buf_16 $root_x $spine_y $clock_net]
set west_net [trunk_buffer west sg13g2_buf_16 $west_gap $spine_y $root_net]
set foot_net [trunk_buffer riser_foot sg13g2_buf_16 $west_edge [expr {$spine_y + 40.0}] $root_net]
set riser_net [trunk_buffer riser sg13g2_buf_16 $west_edge [expr {$input_top + 20.0}] $foot_net]
set middle_net [trunk_buffer middle sg13g2_buf_16 $east_gap $spine_y $west_net]
set east_net [trunk_buffer east sg13g2_buf_16 $east_strip $spine_y $middle_net]
set east_riser_net [trunk_buffer east_riser sg13g2_buf_16 $east_strip [expr {$cm0_top + 15.0}] $east_net]
set hubs [list $west_gap $west_net $east_gap $middle_net $east_strip $east_net]

# Drive each tap from the nearest spine buffer, or from a riser's head
set tap_nets {}
set tap_inputs {}
dict for {name tap} $taps {
    lassign $tap region x y
    lassign [off_macros $x $y] x y
    if {$region in {input input_gates}} {
        set input $riser_net
    } elseif {$region in {east east_gates}} {
        set input $east_riser_net
    } else {
        set input ""
        set best 1e30
        foreach {hub_x hub_net} $hubs {
            if {abs($hub_x - $x) < $best} {
                set best [expr {abs($hub_x - $x)}]
                set input $hub_net
            }
        }
    }
    set net [trunk_buffer $name sg13g2_buf_16 $x $y $input]
    dict set tap_nets $name $net
    lappend tap_inputs [[$block findInst clktrunk_$name] findITerm A]
    puts [format "clock tree: tap %s (%s) at (%.1f %.1f) from %s" $name $region $x $y [$input getName]]
}

# Move the sinks to the taps
# Each sink goes to the nearest tap among those of the regions that its zone opens onto.
proc move_sinks {entries suffix} {
    set counts {}
    foreach entry $entries {
        lassign $entry x y iterm zone
        set best ""
        set best_distance 1e30
        dict for {name tap} $::taps {
            lassign $tap region tap_x tap_y
            if {![string match *$suffix $region]} continue
            set plain [string map [list $suffix ""] $region]
            if {$plain ni [dict get $::zone_regions $zone]} continue
            set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
            if {$distance < $best_distance} {
                set best $name
                set best_distance $distance
            }
        }
        if {$best eq ""} { error "no tap for the sink [[$iterm getInst] getName] in zone $zone" }
        $iterm disconnect
        $iterm connect [dict get $::tap_nets $best]
        dict incr counts $best
    }
    return $counts
}
set counts [dict merge [move_sinks $flops ""] [move_sinks $gates _gates]]
dict for {name count} $counts { puts "clock tree: $count sinks on tap $name" }

# Drop taps with one clock gate or none
# A tap that drives one clock gate only adds a stage to that gate's branch, so the gate hangs on the
# tap's input net instead. A tap left without sinks is removed.
dict for {name net} $tap_nets {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
    set tap [$block findInst clktrunk_$name]
    if {![llength $loads]} {
        set index [lsearch -exact $tap_inputs [$tap findITerm A]]
        set tap_inputs [lreplace $tap_inputs $index $index]
        odb::dbInst_destroy $tap
        odb::dbNet_destroy $net
        set tap_nets [dict remove $tap_nets $name]
        puts "clock tree: tap $name removed, it has no sinks"
        continue
    }
    if {[llength $loads] != 1 || ![string match sg13g2_*lgcp* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set input [[$tap findITerm A] getNet]
    set sink [lindex $loads 0]
    $sink disconnect
    $sink connect $input
    set index [lsearch -exact $tap_inputs [$tap findITerm A]]
    set tap_inputs [lreplace $tap_inputs $index $index $sink]
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $net
    set tap_nets [dict remove $tap_nets $name]
    puts "clock tree: tap $name dropped, [[$sink getInst] getName] on [$input getName]"
}

# Build the trees below the taps
# Only the tap nets, the gated nets and the ring clock are given to the tree builder, so the trunk is kept
# as laid. A gated net left off the list gets no tree at all.
set clock_nets [lmap net [dict values $tap_nets] { $net getName }]
foreach entry $gates {
    set gated [[[[lindex $entry 2] getInst] findITerm GCLK] getNet]
    if {[$gated getName] ni $split_nets} { lappend clock_nets [$gated getName] }
}
lappend clock_nets {*}$zone_nets
lappend clock_nets [[[$block findBTerm ring_clk] getNet] getName]
clock_tree_synthesis -clk_nets [join $clock_nets " "] \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -tree_buf sg13g2_buf_16 -sink_clustering_buffer sg13g2_buf_8 \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -macro_clustering_size 4 -macro_clustering_max_diameter 100 \
    -distance_between_buffers 400 -apply_ndr none
report_cts

# Drive the ring clock's root from its pin
set bterm [$block findBTerm ring_clk]
set box [[lindex [$bterm getBPins] 0] getBBox]
set x [expr {max([$box xMin], [$core xMin]) / double($dbu) + 4.0}]
set y [expr {max(([$box yMin] + [$box yMax]) / 2.0 / $dbu, [$core yMin] / double($dbu) + 4.0)}]
insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [[$bterm getNet] getName]] \
    -location [list $x $y] -buffer_name clkroot_ring_clk -net_name clknet_root_ring_clk
puts [format "clock tree: root buffer for ring_clk at (%.1f %.1f)" $x $y]

# Find the leaf nets of the ungated register tree
set register_clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
    dict set register_clock_pins [sta::sta_to_db_pin $pin] 1
}
set leaves {}
set nets [list $clock_net]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        if {[dict exists $register_clock_pins $iterm]} { incr sinks }
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [[$inst findITerm X] getNet] ne "NULL"} {
            lappend nets [[$inst findITerm X] getNet]
        }
    }
    if {$sinks} { dict set leaves $net $loads }
}
puts "clock tree: [dict size $leaves] leaf nets on the ungated core_clk tree"

# Hang each SRAM clock pin on the nearest leaf net with room under the fanout limit
foreach iterm $sram_clocks {
    lassign [pin_centre $iterm] x y
    set best ""
    set best_distance 1e30
    dict for {net loads} $leaves {
        if {$loads >= 8} continue
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        lassign [pin_centre $driver] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no leaf net with room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    $iterm connect $best
    dict incr leaves $best
    puts [format "clock tree: %s/%s on %s, %.1f um from its buffer" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$best getName] $best_distance]
}

# Split clock buffers over the fanout limit
source flow/fanout_tree.tcl
puts "clock fanout: [split_clock_buffers 8] buffers split"

# Bring the leaf buffers to their sinks
# The tree builder sets a leaf buffer where its H-tree branches, which in the sparse ring clock tree
# stood up to 1,089 um from its registers (run clock-4g). A leaf buffer with a
# sink more than 150 um away moves to the centre of its sinks.
set register_pins {}
foreach pin [sta::all_registers -clock_pins] { dict set register_pins [sta::sta_to_db_pin $pin] 1 }
set brought 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} continue
    lassign [terminal_centre [$inst findITerm X]] driver_x driver_y
    set points {}
    set far 0
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {![dict exists $register_pins $iterm] && ![[[$iterm getInst] getMaster] isBlock]} continue
        lassign [pin_centre $iterm] x y
        lappend points [list $x $y]
        if {abs($x - $driver_x) + abs($y - $driver_y) > 150.0} { set far 1 }
    }
    if {!$far} continue
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    set box [$inst getBBox]
    $inst setLocation [expr {round($x * $dbu - [$box getDX] / 2.0)}] [expr {round($y * $dbu - [$box getDY] / 2.0)}]
    incr brought
}
puts "clock tree: $brought leaf buffers brought to the centre of their sinks"

# Legalize the tree
detailed_placement

# Bring clock buffers back to their side of the SRAM rows
# The legalizer can set a buffer whose place from the tree builder fell on an SRAM on the row's far side
# from its loads. With the spare groups by the scheduler, lane_1's level-3 buffer went above the middle
# row and the leaves that it drives below the row came 1.0 ns late at global route (run spare-2).
# A core_clk buffer whose straight line to the median of its loads crosses an SRAM moves to that median.
# The ring clock's tree, which spans the middle row by design, is left as built.
set macro_boxes [lmap inst [dict values [find_macros]] {
    set box [$inst getBBox]
    list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}]
proc crosses_macro {x0 y0 x1 y1} {
    set steps [expr {max(1, int(hypot($x1 - $x0, $y1 - $y0) / 2.0))}]
    for {set step 0} {$step <= $steps} {incr step} {
        set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
        set y [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
        foreach box $::macro_boxes {
            lassign $box left bottom right top
            if {$x > $left && $x < $right && $y > $bottom && $y < $top} { return 1 }
        }
    }
    return 0
}
# A move changes the loads' median of the buffer above, so the search runs again until nothing moves.
set returned 0
for {set pass 1} {$pass <= 5} {incr pass} {
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]] || [string match *ring_clk* [$inst getName]]} continue
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL"} continue
        set xs {}
        set ys {}
        foreach iterm [$output getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [pin_centre $iterm] x y
            lappend xs $x
            lappend ys $y
        }
        if {![llength $xs]} continue
        set x [lindex [lsort -real $xs] [expr {[llength $xs] / 2}]]
        set y [lindex [lsort -real $ys] [expr {[llength $ys] / 2}]]
        lassign [terminal_centre [$inst findITerm X]] driver_x driver_y
        if {hypot($x - $driver_x, $y - $driver_y) < 5.0 || ![crosses_macro $driver_x $driver_y $x $y]} continue
        set box [$inst getBBox]
        $inst setLocation [expr {round($x * $dbu - [$box getDX] / 2.0)}] [expr {round($y * $dbu - [$box getDY] / 2.0)}]
        puts [format "clock tree: %s moved from (%.1f %.1f) across an SRAM to the median of its loads (%.1f %.1f)" \
            [$inst getName] $driver_x $driver_y $x $y]
        incr moved
    }
    incr returned $moved
    if {!$moved} break
}
if {$returned} { detailed_placement }
check_placement

# Read the constraints again with the tree in place
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# Balance the taps and the clock gates
# Every tap and every gate is delayed with sg13g2_buf_4 stages until its median sink arrival is within
# half a stage of the latest group's.
set groups [clock_groups $tap_inputs]
dict for {input figures} [group_arrivals $groups] {
    puts [format "clock balance: %-50s median %.3f ns, %.3f to %.3f ns over %d sinks" \
        [[$input getInst] getName] {*}$figures]
}
balance_groups $groups 0.12 sg13g2_buf_4 6 -placement
dict for {input figures} [group_arrivals $groups] {
    puts [format "clock balance: %-50s median %.3f ns, %.3f to %.3f ns over %d sinks" \
        [[$input getInst] getName] {*}$figures]
}

detailed_placement

# Trim the tree's outliers
source flow/clock_trim.tcl
trim_clock_tree cts 4 0.25 -placement 0
detailed_placement

# Balance again on global-route parasitics
# Placement estimates miss the trunk's detours and the leaf nets' layers. One more round of group
# balancing and one trim round are made on a global route with the routing stage's settings, and the
# routing stage routes the block afresh.
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
dict for {input figures} [group_arrivals $groups] {
    puts [format "clock balance: %-50s median %.3f ns, %.3f to %.3f ns over %d sinks" \
        [[$input getInst] getName] {*}$figures]
}
balance_groups $groups 0.12 sg13g2_buf_4 1 -global_routing
estimate_parasitics -global_routing
trim_clock_tree cts_groute 1 0.2 -global_routing 0
detailed_placement

# Strengthen the scan-enable tree
# Placement buffered scan_en out to about 9,000 scan flops with sg13g2_buf_1, whose long branches broke
# the slew and capacitance limits once routed. Buffers that feed other buffers become sg13g2_buf_4 and
# the last level sg13g2_buf_2.
set nets [list [[$block findBTerm scan_en] getNet]]
set resized 0
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL"} continue
        lappend nets $output
        set feeds_buffers 0
        foreach load [$output getITerms] {
            if {![$load isOutputSignal] && [string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
                set feeds_buffers 1
            }
        }
        set strength [expr {$feeds_buffers ? "sg13g2_buf_4" : "sg13g2_buf_2"}]
        if {[[$inst getMaster] getName] eq "sg13g2_buf_1"} {
            replace_cell [$inst getName] $strength
            incr resized
        }
    }
}
puts "scan enable: $resized buffers resized"
detailed_placement

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -match_cell_footprint -repair_tns 100 -skip_buffering
detailed_placement

# Repair hold at both corners
# SRAM inputs need up to 1.4 ns of hold at the slow corner, which the delay cells give.
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 20
detailed_placement

# Pad the endpoints that hold repair left
# repair_timing can stop with RSZ-0064 while a few endpoints still miss hold. Each gets a delay
# cell of its own in front of the pin.
source flow/hold_leftovers.tcl
pad_hold_leftovers cts 3 -placement
detailed_placement

# Repair the shift mode
estimate_parasitics -placement
repair_shift_mode 0.03
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect the supplies of new cells
global_connect
save_stage 6_cts
report_stage 6_cts

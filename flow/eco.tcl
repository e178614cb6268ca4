# rxfec routed ECO
source flow/setup.tcl
source flow/lib.tcl
set threads [expr {[info exists ::env(BACK_END_THREADS)] ? $::env(BACK_END_THREADS) : 6}]
set_thread_count $threads
set ::clock_tree_built 1

# Pick the stages
# A later pass starts from the one before (ECO_INPUT=8_eco ECO_OUTPUT=8_eco_2).
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "8_route"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "8_eco"}]

# Hold floor
# Sign-off's fast-corner hold stood at +0.001 ns in signoff-7, and chip-level timing of a block with its
# neighbours can read a few picoseconds worse. Endpoints under 0.02 ns on the extraction count as misses.
set hold_floor 0.02

set start [clock seconds]
proc progress {text} {
    puts [format "eco: %s (%d s)" $text [expr {[clock seconds] - $::start}]]
}

# Read the summary of the input's extraction
# With ECO_ONLY_MISSES=1 the pass saves its input unchanged when the summary shows no setup miss, no hold
# under the floor and no pin over the slew, capacitance or fanout limit at either corner, and no antenna
# violation. A line that the pattern below does not read stops the pass, so that a count added to the
# summary is never passed over.
set only_misses [expr {[info exists ::env(ECO_ONLY_MISSES)] && $::env(ECO_ONLY_MISSES)}]
set misses {}
if {$only_misses} {
    set file $flow_dir/reports/${input}_summary.txt
    if {![file exists $file]} { error "no extraction summary $file" }
    set channel [open $file]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    set corners {}
    set antennas ""
    set number {-?[0-9]+\.[0-9]+}
    foreach line $lines {
        if {[regexp "^$input (slow|fast): setup wns ($number) ns, tns $number ns, (\\d+) endpoints; hold wns ($number) ns,\
                tns $number ns, (\\d+) endpoints; over the limit: (\\d+) slew, (\\d+) capacitance, (\\d+) fanout\$" $line \
                -> corner setup setup_ends hold hold_ends slew cap fanout]} {
            dict set corners $corner 1
            if {$setup < 0 || $setup_ends} { lappend misses "$corner setup $setup ns" }
            if {$hold < $hold_floor || $hold_ends} { lappend misses "$corner hold $hold ns" }
            if {$slew} { lappend misses "$corner $slew slew" }
            if {$cap} { lappend misses "$corner $cap capacitance" }
            if {$fanout} { lappend misses "$corner $fanout fanout" }
        } elseif {[regexp "^$input: (\\d+) antenna violations\$" $line -> antennas]} {
            if {$antennas} { lappend misses "$antennas antenna violations" }
        } elseif {![regexp "^$input: \\d+ cells without fillers\$" $line]} {
            error "unread line in $file: $line"
        }
    }
    if {[lsort [dict keys $corners]] ne {fast slow} || $antennas eq ""} { error "$file lacks a corner or the antenna count" }
    if {[llength $misses]} { progress "$input misses on its extraction: [join $misses {, }]" }
}

load_stage $input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count the clock trunk as the rule report does
source flow/trunk_count.tcl
lassign [trace_clock_trunk] trunk_nets
set trunk_wires {}
foreach net $trunk_nets { dict set trunk_wires [$net getName] [lsort [wire_boxes $net]] }
set trunk_before [dict get [count_trunk_shapes $trunk_nets 2.0] shapes]
progress "clock trunk of $input: [llength $trunk_nets] nets, $trunk_before shapes below Metal4 outside pin access"

# Read the shift mode on the extraction
# The summary covers the function mode only. A clean summary is checked again in the shift mode, with
# the same setup and hold floors, before the input is saved unchanged.
if {$only_misses && ![llength $misses]} {
    foreach corner {slow fast} {
        set spef $flow_dir/${input}_$corner.spef
        if {![file exists $spef]} { error "no extracted parasitics $spef" }
        read_spef -corner $corner $spef
    }
    use_mode shift
    progress "read: [mode_summary]"
    foreach {corner kind floor} [list slow max 0.0 fast max 0.0 slow min $hold_floor fast min $hold_floor] {
        set slack [sta::time_sta_ui [sta::worst_slack_scene $corner $kind]]
        if {$slack < $floor} { lappend misses [format "shift %s %s %.3f ns" $corner [expr {$kind eq "max" ? "setup" : "hold"}] $slack] }
    }
    use_mode func
    if {![llength $misses]} {
        progress "$input has nothing to repair on its extraction in either mode, saved unchanged as $output"
        save_stage $output
        exit
    }
    progress "$input misses on its extraction: [join $misses {, }]"
}

# Apply the routing and padding settings of the flow
set_placement_padding -masters [padded_masters] -left 1 -right 1
# Trunk nets that the ECO reroutes may use Metal3, as global routing may after an overflow, because
# an incremental route cannot fall back once it has failed.
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05

# Hold the clock network
# Walk from the clock ports through buffers, inverters, delay cells and clock gates, and mark every
# net and tree buffer on the way. The tree is owned by the clock tree stage and is never rebuilt here.
# The clock gates themselves stay free, because a held gate also holds its enable and test-enable
# nets, and repair_design stops on those (RSZ-3006). No gate has another size to take.
set nets {}
foreach port {core_clk ring_clk} { lappend nets [[$block findBTerm $port] getNet] }
set clock_nets {}
set clock_cells {}
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $clock_nets $net]} continue
    dict set clock_nets $net 1
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|dlygate|s?lgcp)} $master]} continue
        if {![string match *lgcp* $master]} {
            $inst setDoNotTouch 1
            dict set clock_cells $inst 1
        }
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend nets [$pin getNet] }
        }
    }
}
progress "[dict size $clock_nets] clock nets and [dict size $clock_cells] clock cells held"

# Record every cell and the pins of every net
# Both records are taken again before each round of edits. A net whose pins differ afterwards, or one of
# whose cells was added, resized or moved, loses its wires and is routed again.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
proc record_layout {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $::fill_cells} continue
        dict set cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $cells $nets]
}

# Legalize the new and resized cells only
# Cells that kept their master are locked for the placer and placed again after it.
proc place_new_cells {before} {
    set cells [lindex $before 0]
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
    filler_placement $::fill_cells
    global_connect
    progress "[llength $locked] cells held in place"
}

# Clear the wires of changed nets
proc clear_changed_wires {before} {
    lassign $before cells nets
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $::fill_cells} continue
        set name [$inst getName]
        set now [list $master {*}[$inst getLocation] [$inst getOrient]]
        if {![dict exists $cells $name] || [dict get $cells $name] ne $now} { dict set changed $name 1 }
    }
    set cleared 0
    set clock_cleared 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        set touched 0
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]
            lappend pins $name/[[$iterm getMTerm] getName]
            if {[dict exists $changed $name]} { set touched 1 }
        }
        set name [$net getName]
        if {!$touched && [dict exists $nets $name] && [dict get $nets $name] eq [lsort $pins]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        odb::dbWire_destroy $wire
        incr cleared
        if {[dict exists $::clock_nets $net]} {
            set kind [expr {[dict exists $::trunk_wires $name] ? "clock trunk net" : "clock net"}]
            puts "eco: $kind $name rerouted, its pins changed"
            incr clock_cleared
        }
    }
    progress "[dict size $changed] cells changed, wires of $cleared nets cleared ($clock_cleared clock nets)"
}

# Keep the trunk's wires
# The detailed router leaves the wire of a net without guides as it is (flow/route_trunk.tcl). Before
# each detailed route the guides of every trunk net that has its wire are cleared, so the router routes
# the other nets around the trunk. In signoff-13 and in runs route-6 and route-7, trunk nets that the
# pass had not changed lost their wires in its antenna round, got no guides, and were routed on Metal1
# to Metal3 by the step for nets without wire. With ECO_TRUNK_ALONE=1, a trial (run route-7), a trunk
# net without wire is routed alone first, on Metal4 and Metal5 as in the trunk step. It is guided over
# the box of its pins on Metal4 and Metal5, with a stack down to Metal1 at each pin, and a net that the
# route leaves in violation or without wire loses its wire again and goes to the main route.
source flow/route_trunk.tcl
set trunk_alone [expr {[info exists ::env(ECO_TRUNK_ALONE)] && $::env(ECO_TRUNK_ALONE)}]
proc keep_trunk_wires {} {
    lassign [trace_clock_trunk] trunk
    set cleared 0
    set open {}
    foreach net $trunk {
        if {[$net getWire] eq "NULL"} {
            lappend open $net
            continue
        }
        if {![llength [$net getGuides]]} continue
        $net clearGuides
        incr cleared
    }
    progress "[llength $trunk] trunk nets: guides of $cleared wired ones cleared, [llength $open] without wire"
    if {![llength $open] || !$::trunk_alone} return

    # Route the open trunk nets alone
    foreach net $open {
        $net clearGuides
        guide_trunk_net $net
    }
    set report $::flow_dir/reports/${::output}_trunk_drc.rpt
    try {
        route_trunk_alone $open $report
    } trap TRUNK_OPEN message {
        progress $message
    }
    set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
    set channel [open $report]
    set faulty {}
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $channel]] { dict set faulty $name 1 }
    close $channel
    set handed 0
    foreach net $open {
        if {[$net getWire] ne "NULL" && ![dict exists $faulty [$net getName]]} {
            $net clearGuides
            continue
        }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr handed
    }
    progress "[llength $open] trunk nets without wire routed alone on Metal4 and Metal5, $handed handed to the main route"
}

set before [record_layout]

# Start the incremental route
global_route -start_incremental
remove_fillers

# Split clock leaf nets whose sinks lie far apart
# Leaves that span more than 600 um are split, and registers on nets that also drive clock cells move
# behind buffers of their own (flow/clock_leaf_split.tcl). In signoff-10 two ring_clk leaves spanned 843
# and 1,480 um, and they and one such core_clk register held the three clock slew misses. core_clk leaves
# of up to 386 um are left whole, because a buffer on them would delay their sinks against the skew
# budget. The new buffers and nets join the held clock network.
source flow/fanout_tree.tcl
source flow/clock_leaf_split.tcl
foreach buffer [split_spread_clock_leaves 600 150 clock_leaf_$output] {
    $buffer setDoNotTouch 1
    dict set clock_cells $buffer 1
    set net [[signal_pin $buffer output] getNet]
    $net setDoNotTouch 1
    dict set clock_nets $net 1
}
progress "clock leaves split"

# Repair antennas on the routed wires
# The diodes go in with the other edits, so that one detailed route serves both. The clock nets are
# opened for it, since repair_antennas stops on a held net (ODB-0373), and a clock net rerouted by the
# pass can break the ratio.
proc repair_antennas_on_all_nets {} {
    foreach net [dict keys $::clock_nets] { $net setDoNotTouch 0 }
    repair_antennas_beside_trunk sg13g2_antennanp -iterations 1 -ratio_margin 10
    foreach net [dict keys $::clock_nets] { $net setDoNotTouch 1 }
}
repair_antennas_on_all_nets
progress "antennas repaired"

# Read the extracted parasitics of the routed block
# They come from a session of their own, because extraction rewrites the wires and drops the router's
# patches, which this session saves. Placement estimates are made first and then overwritten, so the
# resizer falls back on them for every net that it changes. Without them such a net kept only its pin
# loads (EST-0027). The resizer's own slack still reads better than the extracted one, so the result is
# judged only after a fresh extraction. The estimates are made after the antenna repair, whose diodes
# would leave them inconsistent (EST-0104).
estimate_parasitics -placement
foreach corner {slow fast} {
    set spef $flow_dir/${input}_$corner.spef
    if {![file exists $spef]} { error "no extracted parasitics $spef" }
    read_spef -corner $corner $spef
}
progress [format "read: slow setup wns %.3f ns, slow hold wns %.3f ns, fast hold wns %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_scene slow max]] [sta::time_sta_ui [sta::worst_slack_scene slow min]] \
    [sta::time_sta_ui [sta::worst_slack_scene fast min]]]

# Put a delay cell in front of hold endpoints
# The long delay cell goes where 1 ns of setup slack is left and the short one where 0.5 ns is. Where
# only 0.2 ns is left, as on carrier inputs whose outside budget takes most of the cycle, a small buffer
# adds the last tens of picoseconds. Pins are collected before any slack is queried, because a query
# frees the path ends.
proc hold_endpoints {low high} {
    set pins {}
    foreach scene {fast slow} {
        foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $high] {
            if {$low eq "" || [$end slack] >= $low} { lappend pins [$end pin] }
        }
    }
    return [lsort -unique $pins]
}
proc pad_hold_endpoints {pins tag} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set padded 0
    foreach pin $pins {
        set setup [get_property $pin slack_max]
        if {$setup ne "" && $setup < 0.2} {
            puts [format "eco: %s kept, setup slack %.3f ns" [get_full_name $pin] $setup]
            continue
        }
        if {$setup eq "" || $setup >= 1.0} {
            set cell sg13g2_dlygate4sd3_1
        } elseif {$setup >= 0.5} {
            set cell sg13g2_dlygate4sd1_1
        } else {
            set cell sg13g2_buf_1
        }
        set iterm [sta::sta_to_db_pin $pin]
        set box [$iterm getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]

        # Open a held net for the delay cell
        # A net that the limit repair holds still takes a delay cell in front of an endpoint, because the
        # cell leaves the repair's driver in place.
        set net [$iterm getNet]
        set held [$net isDoNotTouch]
        if {$held} { $net setDoNotTouch 0 }
        insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
            -location $location -buffer_name hold_${tag}_$padded -net_name holdnet_${tag}_$padded
        if {$held} { $net setDoNotTouch 1 }
        incr padded
    }
    return $padded
}

# Pad the endpoints that meet hold by less than the floor on the extraction
# The resizer misjudges some of them: in signoff-7 an SRAM data input read 0.001 ns of fast hold on the
# extraction before and after each pass, while the resizer reported every endpoint repaired to 0.05 ns
# and left that path as it was. Their delay cells go in first, on the extracted slack. After the first
# pass, endpoints that miss hold are padded too: in signoff-9 an SRAM data input read -0.003 ns on the
# extraction after the first and the second pass, while the resizer reported fast hold repaired to
# 0.051 ns. The first pass leaves its misses, up to 0.3 ns deep, to the resizer.
set thin [hold_endpoints [expr {$input eq "8_route" ? 0.0 : ""}] $hold_floor]
progress "[pad_hold_endpoints $thin ${output}_floor] delay cells on [llength $thin] endpoints under the hold floor"

# Repair slew, capacitance and fanout
# In signoff-9's fourth pass, repair_design after the shift-mode repair stopped the pass on RSZ-0074,
# a global route that reached 7 of a net's 8 pins, for a cause not found. That error alone is reported
# and the pass goes on without the rest of that repair, since the pass's extraction counts the limits
# again and a later pass or sign-off sees any net left over a limit. Any other error stops the pass.
proc repair_limits_by_design {} {
    if {[catch {repair_design -slew_margin 10 -cap_margin 10} message options]} {
        if {![string match "*RSZ-0074*" $message]} { return -options $options $message }
        return "design repair stopped on RSZ-0074, left to the extraction"
    }
    return "design repaired"
}
progress [repair_limits_by_design]

# Repair the limits that the extracted wires break
source flow/fanout_tree.tcl
source flow/limits.tcl
set limit_held {}
progress [repair_extracted_limits $clock_nets limit_$output limit_held]

# Repair setup at the slow corner
# Setup goes ahead of hold, because hold repair keeps the setup slack that it finds and setup repair
# does not look at hold. The margin of 0.05 ns covers the later edits of the pass and the fresh
# extraction: repaired to 0.002 ns with no margin, signoff-5 read -0.005 ns at sign-off.
repair_timing -setup -setup_margin 0.05 -repair_tns 100
progress [format "setup repaired: slow setup wns %.3f ns, tns %.2f ns" \
    [sta::time_sta_ui [sta::worst_slack_scene slow max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd slow max]]]

# Repair hold at both corners
# SRAM inputs need up to 1.4 ns of hold at the slow corner, which delay cells give. In signoff-14's first
# pass the resizer stopped on RSZ-3009, a buffer it could not insert because it found no loads on a
# register's output net. That error alone ends the repair, and the leftover padding below takes the
# endpoints that still miss.
if {[catch {repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10} message]} {
    if {![string match "*RSZ-3009*" $message]} { error $message }
    progress "hold repair stopped on RSZ-3009, its misses left to the leftover padding"
}
progress [format "hold repaired: slow hold wns %.3f ns, fast hold wns %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_scene slow min]] [sta::time_sta_ui [sta::worst_slack_scene fast min]]]

# Pad the hold leftovers
# repair_timing can stop with RSZ-0064 while a few endpoints still miss hold. Each gets a delay cell of
# its own in front of the pin.
set leftovers [hold_endpoints "" 0.0]
progress "[pad_hold_endpoints $leftovers ${output}_left] delay cells on [llength $leftovers] hold leftovers"

# Repair the shift mode
repair_shift_mode 0.05
progress "shift mode repaired"

# Repair the limits again
# The timing repairs can leave a net over the fanout, slew or capacitance limit, as at global route,
# where a register output kept 10 loads after every repair.
progress "[repair_limits_by_design] after the timing repairs"

# Release the limit repair's cells
# The marks come off once the timing repairs are done, because repair_antennas cannot connect a diode
# to a held net (ODB-0373 in a first pass on signoff-8's routed block).
set limit_cells [expr {[dict exists $limit_held cells] ? [dict size [dict get $limit_held cells]] : 0}]
foreach kind {cells nets} {
    if {[dict exists $limit_held $kind]} {
        foreach object [dict keys [dict get $limit_held $kind]] { $object setDoNotTouch 0 }
    }
}
progress "released the limit repair's $limit_cells cells and their nets"

# Legalize and clear the changed nets
place_new_cells $before
clear_changed_wires $before

# Route the changed nets
global_route -end_incremental -congestion_report_file $flow_dir/reports/${output}_congestion.rpt -verbose
progress "global route done"
keep_trunk_wires
detailed_route -output_drc $flow_dir/reports/${output}_drc.rpt -verbose 1
progress "detailed route done"

# Repair the antennas that the new wires break
# Up to three rounds, each a repair and an incremental route, while check_antennas finds a violation or
# a driver is over the fanout limit. One round left one net over the ratio in signoff-5. A round that
# finds no antenna violation and can split no driver ends them: in signoff-9's second pass, three rounds
# of 5 minutes each left one held clock driver as it was.
set violations [check_antennas -report_file $flow_dir/reports/${output}_antenna.rpt]
if {![string is integer -strict $violations]} { error "check_antennas gave no count" }
set over [llength [fanout_violators]]
progress "$violations antenna violations and $over drivers over the fanout limit after the route"
for {set round 1} {($violations || $over) && $round <= 3} {incr round} {
    set before [record_layout]
    global_route -start_incremental
    remove_fillers
    if {$violations} { repair_antennas_on_all_nets }
    set fanout_line [repair_fanout $clock_nets fanout_${output}_$round]
    progress $fanout_line
    if {![regexp {: (\d+) split, } $fanout_line -> split]} { error "unread fanout repair line: $fanout_line" }
    if {!$violations && !$split} {
        # Nothing changed: a held driver over the limit stays for the extraction to count
        filler_placement $fill_cells
        global_connect
        global_route -end_incremental
        progress "no antenna violation and no driver split in round $round, the rounds end"
        break
    }
    place_new_cells $before
    clear_changed_wires $before
    global_route -end_incremental -verbose
    keep_trunk_wires
    detailed_route -output_drc $flow_dir/reports/${output}_drc.rpt -verbose 1
    set violations [check_antennas -report_file $flow_dir/reports/${output}_antenna.rpt]
    if {![string is integer -strict $violations]} { error "check_antennas gave no count" }
    set over [llength [fanout_violators]]
    progress "$violations antenna violations and $over drivers over the fanout limit after antenna round $round"
}

# Route nets left without wire
source flow/unrouted.tcl
keep_trunk_wires
progress [route_unrouted_nets $flow_dir/reports/${output}_drc.rpt]

# Count the router's violations
set channel [open $flow_dir/reports/${output}_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
progress "$markers router violations"

# Compare the clock trunk with the input
# The trunk is traced again, since a leaf whose registers the pass moved behind buffers becomes a trunk
# net, and the rule report counts it on the final database (review finding 62).
lassign [trace_clock_trunk] trunk_now
set changed {}
set joined {}
foreach net $trunk_now {
    if {![dict exists $trunk_wires [$net getName]]} {
        lappend joined [$net getName]
    } elseif {[lsort [wire_boxes $net]] ne [dict get $trunk_wires [$net getName]]} {
        lappend changed [$net getName]
    }
}
foreach name [lrange $changed 0 9] { puts "eco: clock trunk net $name has new wires" }
foreach name [lrange $joined 0 9] { puts "eco: clock net $name joined the trunk in this pass" }
set trunk_after [dict get [count_trunk_shapes $trunk_now 2.0] shapes]
progress "clock trunk of $output: $trunk_after shapes below Metal4 outside pin access ($trunk_before before),\
    wires of [llength $changed] of [llength $trunk_nets] trunk nets changed, [llength $joined] nets joined the trunk"

# Release the clock network
# The marks are saved with the database, where they would stop later stages from working on the tree.
foreach net [dict keys $clock_nets] { $net setDoNotTouch 0 }
foreach inst [dict keys $clock_cells] { $inst setDoNotTouch 0 }

save_stage $output

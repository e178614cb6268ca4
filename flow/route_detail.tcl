# rxfec detailed route
source flow/setup.tcl
source flow/lib.tcl
set threads [expr {[info exists ::env(BACK_END_THREADS)] ? $::env(BACK_END_THREADS) : 6}]
set_thread_count $threads
set ::clock_tree_built 1
source flow/route_trunk.tcl

# Pick the step
# The build rules route the clock trunk alone first (ROUTE_STEP=trunk, 8_route_trunk) and the rest in a
# session of its own (ROUTE_STEP=rest), as in run route-5. With TRUNK_FIRST=0 one session routes every
# net from 7_groute (ROUTE_STEP=all).
set step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "all"}]
if {$step eq "trunk"} {
    load_stage 7_groute
    set_placement_padding -masters [padded_masters] -left 1 -right 1
    lassign [trace_clock_trunk] trunk
    clear_trunk_cells_of_straps $trunk

    # Fill the rows
    # Decap cells break the kit's M1.b rule, so only plain filler cells are used. Placed before detailed
    # routing, they leave the router's result clean.
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement

    # Route the trunk alone, and repair its antennas
    # The trunk's guides are cleared once it is routed, so that the route of the other nets, which
    # leaves the wire of a net without guides as it is, keeps the trunk as laid. Its antennas are
    # therefore repaired here, with the trunk alone.
    set markers [route_trunk_alone $trunk $flow_dir/reports/8_route_trunk_drc.rpt]

    # Route trunk nets in violation again over the box of their pins
    # A trunk net whose global route left Metal4 and Metal5 cannot be routed on them within its guides.
    # In signoff-14 clknet_3_3_0_ring_clk, whose driver sits below the channel between pm0 and pm1 and
    # whose loads sit above pm0, was guided round the west end of pm0 on Metal2 and Metal3, and its
    # trunk wire crossed pm0 with 33 shorts. Each net in the router's report loses its wire, keeps its
    # global-route guides aside and is guided over the box of its pins on Metal4 and Metal5, with a stack
    # at each pin, and routed alone again. The trunk is routed before every other net, so the box's tracks
    # are free but for the supply straps.
    set faulty [trunk_faults $flow_dir/reports/8_route_trunk_drc.rpt]
    set global_guides {}
    set retried {}
    foreach net $trunk {
        if {![dict exists $faulty [$net getName]]} continue
        dict set global_guides $net [lmap guide [$net getGuides] { guide_record $guide }]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        $net clearGuides
        guide_trunk_net $net
        lappend retried $net
    }
    if {[llength $retried]} {
        try {
            set markers [route_trunk_alone $retried $flow_dir/reports/8_route_trunk_drc.rpt]
        } trap TRUNK_OPEN {message options} {
            puts $message
            set markers [lindex [dict get $options -errorcode] 1]
        }
        set faulty [trunk_faults $flow_dir/reports/8_route_trunk_drc.rpt]
        set left [lmap net $retried {
            expr {[$net getWire] eq "NULL" || [dict exists $faulty [$net getName]] ? [$net getName] : [continue]}
        }]
        puts "route: [llength $retried] trunk nets in violation routed again over the box of their pins,\
            [llength $left] still in violation or without wire: [join [lrange $left 0 9] { }]"
    }

    # Hand trunk nets in violation to the main route
    # Such a net loses its wire and gets its global-route guides back, so the main route routes it with
    # the other nets, below Metal4 where its guides are.
    proc hand_over {nets faulty global_guides} {
        set handed {}
        foreach net $nets {
            if {[$net getWire] ne "NULL" && ![dict exists $faulty [$net getName]]} continue
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            if {[dict exists $global_guides $net]} {
                $net clearGuides
                restore_guides [dict create $net [dict get $global_guides $net]]
            }
            lappend handed $net
        }
        return $handed
    }
    set handed [hand_over $retried $faulty $global_guides]
    set routed [lmap net $trunk { expr {$net in $handed ? [continue] : $net} }]

    # Repair the trunk's antennas
    # Only the trunk has wire here, and the repair builds a wire from the guides of every other net, so
    # their guides stand aside for it (review finding 58). Later repairs set the trunk's wires aside, so
    # the step must end with no antenna violation on the trunk (finding 59).
    for {set round 1} {$round <= 3} {incr round} {
        set violations [check_antennas -report_file $flow_dir/reports/8_route_trunk_antenna_$round.rpt]
        if {![string is integer -strict $violations]} { error "check_antennas gave no count" }
        puts "antennas: $violations violations on the trunk after its route, round $round"
        if {!$violations} break
        if {$round == 3} { error "antennas: $violations violations left on the trunk after two repairs" }
        remove_fillers
        set aside [set_guides_aside $routed]
        set status [trunk_cell_status $trunk]
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
        puts "antennas: [restore_cell_status $status] trunk cells given back their status, [hold_spares] spares fixed again"
        restore_guides $aside
        detailed_placement
        filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
        global_connect
        set markers [route_trunk_alone $routed $flow_dir/reports/8_route_trunk_drc.rpt]
        lappend handed {*}[hand_over $routed [trunk_faults $flow_dir/reports/8_route_trunk_drc.rpt] $global_guides]
        set routed [lmap net $trunk { expr {$net in $handed ? [continue] : $net} }]
    }
    foreach net $routed { $net clearGuides }
    set handed [lmap net $handed { $net getName }]
    puts "route: [llength $handed] trunk nets with router violations handed to the main route: [join [lrange $handed 0 9] { }]"
    set count [count_trunk_shapes $trunk 2.0]
    puts "route: trunk alone, $markers router violations, [dict get $count shapes] trunk shapes below Metal4 outside pin access"
    save_stage 8_route_trunk
    exit
} elseif {$step eq "rest"} {
    # Route the other nets around the trunk, in a new session
    load_stage 8_route_trunk
    set_placement_padding -masters [padded_masters] -left 1 -right 1
    lassign [trace_clock_trunk] trunk
    set trunk_cells {}
    foreach net $trunk {
        foreach iterm [$net getITerms] { dict set trunk_cells [$iterm getInst] 1 }
    }
} elseif {$step eq "all"} {
    load_stage 7_groute
    set_placement_padding -masters [padded_masters] -left 1 -right 1
    set trunk {}
    set trunk_cells {}

    # Fill the rows
    # Decap cells break the kit's M1.b rule, so only plain filler cells are used. Placed before detailed
    # routing, they leave the router's result clean.
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
} else {
    error "ROUTE_STEP must be all, trunk or rest"
}

# Route
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
detailed_route \
    -output_drc $flow_dir/reports/8_route_drc.rpt -verbose 1

# Keep the routed block before antenna repair, so a failed repair costs no routing run
write_db $flow_dir/8_route_first.odb

# Repair remaining antennas on the routed wires
# Each round costs another pass of the detailed router, so it runs only while check_antennas finds one.
# Diodes need free sites, so the filler cells come out for the repair.
for {set round 1} {$round <= 2} {incr round} {
    set violations [check_antennas -report_file $flow_dir/reports/8_antenna_$round.rpt]
    if {![string is integer -strict $violations]} { error "check_antennas gave no count" }
    puts "antennas: $violations violations after routing round $round"
    if {!$violations} break
    remove_fillers
    # With the trunk routed in its own step, its wires are set aside for the repair, as in the ECO, so
    # that the repair cannot take a trunk net's wire away (run route-10).
    if {[llength $trunk]} {
        repair_antennas_beside_trunk sg13g2_antennanp -iterations 1 -ratio_margin 10
    } else {
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    }
    puts "antennas: [hold_spares] spares fixed again"
    detailed_placement
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route \
        -output_drc $flow_dir/reports/8_route_drc.rpt -verbose 1
}

# Count the router's violations
set channel [open $flow_dir/reports/8_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
if {![llength $trunk]} { lassign [trace_clock_trunk] trunk }
set count [count_trunk_shapes $trunk 2.0]
puts "route: $markers router violations, [check_antennas] antenna violations,\
    [dict get $count shapes] trunk shapes below Metal4 outside pin access"

# Release the trunk cells
foreach inst [dict keys $trunk_cells] { $inst setPlacementStatus PLACED }
save_stage 8_route

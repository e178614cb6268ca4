# rxfec detailed route
source flow/setup.tcl
source flow/lib.tcl
set threads [expr {[info exists ::env(BACK_END_THREADS)] ? $::env(BACK_END_THREADS) : 6}]
set_thread_count $threads
set ::clock_tree_built 1
source flow/route_trunk.tcl

# Pick the step
# ROUTE_STEP=trunk routes the clock trunk alone (8_route_trunk); the default step routes the rest.
set step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "rest"}]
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

    # Route the trunk alone
    set markers [route_trunk_alone $trunk $flow_dir/reports/8_route_trunk_drc.rpt]
    set count [count_trunk_shapes $trunk 2.0]
    puts "route: trunk alone, $markers router violations, [dict get $count shapes] trunk shapes below Metal4 outside pin access"
    save_stage 8_route_trunk
    exit
} elseif {$step ne "rest"} {
    error "ROUTE_STEP must be trunk or rest"
}

load_stage 8_route_trunk
set_placement_padding -masters [padded_masters] -left 1 -right 1
lassign [trace_clock_trunk] trunk
set trunk_cells {}
foreach net $trunk {
    foreach iterm [$net getITerms] { dict set trunk_cells [$iterm getInst] 1 }
}

# Route the other nets around the held trunk
set held [hold_trunk_wires $trunk]
if {[dict size $held] != [llength $trunk]} { error "route: [expr {[llength $trunk] - [dict size $held]}] trunk nets have no wire" }
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
detailed_route \
    -output_drc $flow_dir/reports/8_route_drc.rpt -verbose 1

# Repair remaining antennas on the routed wires
# Each round costs another pass of the detailed router, so it runs only while check_antennas finds one.
# Diodes need free sites, so the filler cells come out for the repair. The trunk stays held through the
# rounds, so check_antennas and repair_antennas see the other nets only; the trunk's antenna count comes
# after its release, and the ECO passes repair what it leaves.
for {set round 1} {$round <= 2} {incr round} {
    set violations [check_antennas -report_file $flow_dir/reports/8_antenna_$round.rpt]
    if {![string is integer -strict $violations]} { error "check_antennas gave no count" }
    puts "antennas: $violations violations after routing round $round"
    if {!$violations} break
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    detailed_placement
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route \
        -output_drc $flow_dir/reports/8_route_drc.rpt -verbose 1
}

# Count the router's violations
release_trunk_wires $held
set channel [open $flow_dir/reports/8_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set count [count_trunk_shapes $trunk 2.0]
puts "route: $markers router violations, [check_antennas] antenna violations,\
    [dict get $count shapes] trunk shapes below Metal4 outside pin access"

# Release the trunk cells
foreach inst [dict keys $trunk_cells] { $inst setPlacementStatus PLACED }
save_stage 8_route

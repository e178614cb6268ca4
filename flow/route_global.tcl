# rxfec global route
source flow/setup.tcl
source flow/lib.tcl
set threads [expr {[info exists ::env(BACK_END_THREADS)] ? $::env(BACK_END_THREADS) : 6}]
set_thread_count $threads
set ::clock_tree_built 1

# Run the trim, repair or limit step
# The trim step routes the tree stage's block, trims the clock tree on global-route parasitics and
# saves 7_groute_trim. The repair step starts a new session from there, because the repairs stopped
# with EST-0104 (inconsistent parasitics state) in the session that had trimmed, with incremental and
# with full routes after the trim alike (runs clock-3e and clock-4b). For the same reason the limit
# step, which repairs what the route after the repairs breaks, runs in a session of its own and saves
# 7_groute.
set step [expr {[info exists ::env(GROUTE_STEP)] ? $::env(GROUTE_STEP) : ""}]
set inputs {trim 6_cts repair 7_groute_trim limits 7_groute_repair}
if {![dict exists $inputs $step]} { error "GROUTE_STEP must be trim, repair or limits" }
load_stage [dict get $inputs $step]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_placement_padding -masters [padded_masters] -left 1 -right 1

# Check the floorplan's blockages
# Every reserved Metal5 track from the die's lower edge needs its blockage, and the keep-out needs
# its placement blockage and routing blockages on Metal1 to Metal3.
set die [$block getDieArea]
set pitch [expr {round(2.1 * $dbu)}]
set reserved [expr {[$die yMax] / $pitch + 1}]
set blocked {}
set keepout_layers {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {$layer eq "Metal5" && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
        dict set blocked [expr {round(([$box yMin] + [$box yMax]) / 2.0 / $pitch)}] 1
    }
    if {$layer in {Metal1 Metal2 Metal3}} { dict set keepout_layers $layer 1 }
}
set hard 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { incr hard }
}
puts "route check: [dict size $blocked] of $reserved reserved Metal5 tracks blocked, keep-out blocked on\
    [lsort [dict keys $keepout_layers]] with $hard hard placement blockage"
if {[dict size $blocked] != $reserved || [dict size $keepout_layers] != 3 || $hard < 1} {
    error "the floorplan's reserved-track or keep-out blockages are missing"
}

# Split spread clock leaves and take registers off the tree's nets
# The tree stage and the trim can leave a clock net that drives both clock cells and registers, and the
# sparse ring clock tree leaves leaves whose registers lie up to 1,480 um apart (signoff-10). Until
# signoff-13 the ECO passes split them after the detailed route, and the 11 nets whose registers moved
# then drove clock cells only. They had been routed as leaves, below Metal4, and so became trunk nets
# with 325 shapes under the trunk rule. The split (flow/clock_leaf_split.tcl) now runs here, after the
# last edit of the tree and before the route that puts the trunk on Metal4 and Metal5. The ECO passes
# keep it for the leaves that their own edits may spread.
if {$step eq "repair"} {
    source flow/fanout_tree.tcl
    source flow/clock_leaf_split.tcl
    set split [split_spread_clock_leaves 600 150 clock_leaf_groute]
    if {[llength $split]} {
        detailed_placement
        check_placement
    }
}

# Route globally
# Clock trunks stay on Metal4 and Metal5. Adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above
# left 437 tiles of overflow after the tree, and 0.6, 0.45 and 0.1 still left 54 in the channels
# beside the middle SRAM row.
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05

# Fall back to Metal3 for the trunks on overflow
# A trunk from the channel beside cm0 to a leaf buffer below it once found no Metal4 or Metal5
# capacity at the SRAM's corner (193 cells over), and the stage stopped. The fallback is reported,
# and the rule report counts the trunk wire that it brings.
set ::trunks_on_metal3 0
proc route_all {} {
    if {$::trunks_on_metal3} {
        set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
    } else {
        set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
    }
    set report $::flow_dir/reports/7_congestion.rpt
    if {[catch {global_route -congestion_iterations 30 -congestion_report_file $report -verbose} message]} {
        if {$::trunks_on_metal3} { error $message }
        puts "global route: trunks on Metal4 and Metal5 left overflow ($message), guided on Metal3 to Metal5 from here"
        set ::trunks_on_metal3 1
        set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
        global_route -congestion_iterations 30 -congestion_report_file $report -verbose
    }
    puts "global route: clock trunks on [expr {$::trunks_on_metal3 ? "Metal3 to Metal5" : "Metal4-Metal5"}]"
}
route_all

# Repair antennas with a margin
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
puts "antennas: [hold_spares] spares fixed again"

# Trim the tree on global-route parasitics
# Global-route arrivals rank the sinks far better than the tree stage's estimate (run clock-3). Each
# round delays the early leaf groups, and the block is routed afresh after it. Late groups stay where
# they are, since moving them up a level made the latest sinks later on the next route (runs clock-3b
# and clock-4b).
if {$step eq "trim"} {
    set trim_window [expr {[info exists ::env(GROUTE_TRIM_WINDOW)] ? $::env(GROUTE_TRIM_WINDOW) : 0.15}]
    source flow/fanout_tree.tcl
    source flow/clock_trim.tcl
    for {set round 1} {$round <= 3 && $trim_window > 0} {incr round} {
        estimate_parasitics -global_routing
        set changed [trim_clock_tree groute$round 1 $trim_window -global_routing 0]
        if {!$changed} break
        detailed_placement
        route_all
    }
    global_connect
    save_stage 7_groute_trim
    exit
}

# Repair slew and timing with global-route parasitics
# Long nets such as the scan enable's fanout tree only show their real load here. The repairs run
# outside incremental routing, which stopped with GRT-0232 once the hold buffers were in, and the
# limit step routes the block afresh after them. repair_design may change footprints here, because the
# scan-enable buffers that break the slew limit can only grow.
if {$step eq "repair"} {
    estimate_parasitics -global_routing
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    repair_design
    repair_timing -setup -match_cell_footprint -repair_tns 100 -skip_buffering
    repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
    source flow/hold_leftovers.tcl
    pad_hold_leftovers groute 1 -global_routing
    repair_shift_mode 0.05
    detailed_placement
    global_connect
    save_stage 7_groute_repair
    exit
}

# Repair the limits that the route after the repairs breaks
# That route can detour a net that the repairs found within its limits. In a trial of the leaf split
# above, a nor2_1 then drove 0.33 pF at 4.2 ns of slew, and the stage ended 2.7 ns short on global-route
# parasitics. The block is routed again when the design repair changes a cell.
proc cell_masters {} {
    return [lmap inst [[ord::get_db_block] getInsts] { list [$inst getName] [[$inst getMaster] getName] }]
}
estimate_parasitics -global_routing
set masters [cell_masters]
repair_design
if {[cell_masters] ne $masters} {
    detailed_placement
    route_all
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
    puts "antennas: [hold_spares] spares fixed again"
    puts "global route: routed again after the design repair"
} else {
    puts "global route: the design repair changed no cell"
}

# Connect the supplies of new cells
global_connect
save_stage 7_groute

# Write the global-route parasitics
# The clock report reads the slow corner's file (CLOCK_SPEF).
estimate_parasitics -global_routing -spef_file $flow_dir/reports/7_groute.spef
puts [format "7_groute on global-route parasitics: slow setup wns %.3f ns, tns %.2f ns, fast hold wns %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_scene slow max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd slow max]] \
    [sta::time_sta_ui [sta::worst_slack_scene fast min]]]

# Count trunk guides below Metal4
source flow/trunk_guides.tcl
report_trunk_guides

# Report timing
report_stage 7_groute

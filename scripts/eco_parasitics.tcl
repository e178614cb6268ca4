# Extracted checks of a routed stage
source flow/setup.tcl
source flow/lib.tcl
set threads [expr {[info exists ::env(BACK_END_THREADS)] ? $::env(BACK_END_THREADS) : 6}]
set_thread_count $threads
set ::clock_tree_built 1
set stage $::env(ECO_STAGE)
load_stage $stage
set report $flow_dir/reports/${stage}_checks.rpt
file mkdir $flow_dir/reports

# Count antenna violations
# This runs ahead of extraction, which rewrites the wires.
set antennas [check_antennas -report_file $flow_dir/reports/${stage}_antenna.rpt]
puts "$stage: $antennas antenna violations"

# Extract parasitics
# Same rules and corner scaling as the final database: nominal extraction, with 12% more capacitance
# at the slow corner and 12% less at the fast one.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $flow_dir/${stage}_nominal.spef
set channel [open $flow_dir/${stage}_nominal.spef]
set nominal [read $channel]
close $channel
foreach {corner scale} {slow 1.12 fast 0.88} {
    set text $nominal
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} { error "no capacitance unit in the SPEF" }
    set channel [open $flow_dir/${stage}_$corner.spef w]
    puts -nonewline $channel $text
    close $channel
    read_spef -corner $corner $flow_dir/${stage}_$corner.spef
    puts "$stage: wrote $flow_dir/${stage}_$corner.spef"
}
file delete $flow_dir/${stage}_nominal.spef

# Write the worst paths
set fields {slew capacitance fanout input_pin}
report_checks -scenes slow -path_delay max -group_path_count 20 -format full_clock_expanded -fields $fields \
    -digits 3 > $report
report_checks -scenes slow -path_delay min -group_path_count 5 -format full_clock_expanded -fields $fields \
    -digits 3 >> $report
report_checks -scenes fast -path_delay min -group_path_count 10 -format full_clock_expanded -fields $fields \
    -digits 3 >> $report

# Count electrical violations for each corner
# Fanout is counted without antenna diodes, as sign-off counts it (flow/limits.tcl).
source flow/limits.tcl
proc count_violators {file} {
    set counts {slew 0 capacitance 0 fanout 0}
    set kind ""
    set fanout_lines {}
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} continue
        if {$kind eq "fanout" && [string match "*VIOLATED*" $line]} {
            lappend fanout_lines $line
        } elseif {$kind ne "" && [string match "*VIOLATED*" $line]} {
            dict incr counts $kind
        }
    }
    close $channel
    dict set counts fanout [llength [signal_fanout_rows [join $fanout_lines "\n"]]]
    return $counts
}
set summary {}
foreach scene {slow fast} {
    set file $flow_dir/reports/${stage}_electrical_$scene.rpt
    report_check_types -scenes $scene -max_slew -max_capacitance -max_fanout -violators -digits 3 > $file
    set counts [count_violators $file]
    set setup_ends [llength [find_timing_paths -path_delay max -scenes $scene -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0.0]]
    set hold_ends [llength [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0.0]]
    lappend summary [format "%s %s: setup wns %.3f ns, tns %.2f ns, %d endpoints; hold wns %.3f ns, tns %.2f ns,\
        %d endpoints; over the limit: %d slew, %d capacitance, %d fanout" $stage $scene \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        $setup_ends [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]] $hold_ends \
        [dict get $counts slew] [dict get $counts capacitance] [dict get $counts fanout]]
}
lappend summary "$stage: $antennas antenna violations"

# Count cells without fillers
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} { incr cells }
}
lappend summary "$stage: $cells cells without fillers"

set channel [open $flow_dir/reports/${stage}_summary.txt w]
foreach line $summary {
    puts $line
    puts $channel $line
}
close $channel
report_design_area

# rxfec final database and hand-off views
# FINISH_STEP=final writes the database, DEF, netlist, abstract, SDC and SPEF. FINISH_STEP=liberty
# with FINISH_CORNER writes one corner's timing model.
set step $::env(FINISH_STEP)
set threads [expr {[info exists ::env(BACK_END_THREADS)] ? $::env(BACK_END_THREADS) : 6}]
set views_dir $::env(FLOW_DIR)/views
file mkdir $views_dir
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

if {$step eq "final"} {
    source flow/setup.tcl
    source flow/lib.tcl
    set_thread_count $threads
    set ::clock_tree_built 1
    load_stage 8_eco_4
    global_connect
    check_placement

    # Save the database and DEF
    # Both are written before extraction, which drops the router's patches.
    save_stage 9_final
    write_def $flow_dir/9_final.def

    # Write the netlist, abstract and constraints
    write_verilog -remove_cells $fill_cells $views_dir/rxfec.v
    write_abstract_lef -bloat_occupied_layers $views_dir/rxfec.lef
    write_sdc $views_dir/rxfec.sdc

    # Extract parasitics
    # The kit's rules are nominal. The slow corner gets 12% more capacitance and the fast corner 12%
    # less, which is the spread of the kit's other extraction sets.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef $views_dir/rxfec_nominal.spef
    set channel [open $views_dir/rxfec_nominal.spef]
    set nominal [read $channel]
    close $channel
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set text $nominal
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} { error "no capacitance unit in the SPEF" }
        set channel [open $views_dir/rxfec_$corner.spef w]
        puts -nonewline $channel $text
        close $channel
        read_spef -corner $corner $views_dir/rxfec_$corner.spef
    }
    file delete $views_dir/rxfec_nominal.spef
} elseif {$step eq "report"} {
    # Report extracted timing in a session of its own, so that a report fault keeps the database
    source flow/setup.tcl
    source flow/lib.tcl
    set_thread_count $threads
    set ::clock_tree_built 1
    load_stage 9_final
    foreach corner {slow fast} {
        read_spef -corner $corner $views_dir/rxfec_$corner.spef
    }
    set fields {slew capacitance fanout input_pin}
    report_checks -scenes slow -path_delay max -group_path_count 20 -format full_clock_expanded -fields $fields \
        -digits 3 > $flow_dir/reports/9_final.rpt
    report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded -fields $fields \
        -digits 3 >> $flow_dir/reports/9_final.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $flow_dir/reports/9_final.rpt
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $fill_cells} { incr cells }
    }
    puts [format "9_final: slow setup wns %.3f ns, tns %.2f ns, slow hold wns %.3f ns, fast hold wns %.3f ns, %d cells" \
        [sta::time_sta_ui [sta::worst_slack_scene slow max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd slow max]] \
        [sta::time_sta_ui [sta::worst_slack_scene slow min]] [sta::time_sta_ui [sta::worst_slack_scene fast min]] $cells]
    report_design_area
} elseif {$step eq "liberty"} {
    # Read one corner only
    # With both corners loaded, the fast model took the slow clock-to-output and hid hold misses at the
    # top, so this session leaves out flow/setup.tcl and reads the one corner's views.
    set corner $::env(FINISH_CORNER)
    set flow_dir $::env(FLOW_DIR)
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
    set corners {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
    lassign [dict get $corners $corner] cell_corner sram_corner
    set_thread_count $threads
    read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
    foreach master {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
        set file $sram_dir/lib/${master}_$sram_corner.lib
        if {![file exists $file]} { set file $platform/lib/${master}_$sram_corner.lib }
        read_liberty $file
    }
    read_db $flow_dir/9_final.odb

    # Read the constraints without their driving cell
    # The model would count the clock port's driving cell into every arc.
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {}
    set ::clock_tree_built 1
    read_sdc constraints/rxfec_func.sdc
    read_spef $views_dir/rxfec_$corner.spef

    write_timing_model -library_name rxfec_$corner -cell_name rxfec $views_dir/rxfec_$corner.lib
    puts "timing model: $views_dir/rxfec_$corner.lib"
} else {
    error "FINISH_STEP must be final, report or liberty"
}

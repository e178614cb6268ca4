# Flow procedures

# Read a saved stage with its constraints
proc load_stage {name} {
    read_db $::flow_dir/$name.odb
    source $::rc_file
    set_dont_use $::dont_use_cells
    read_sdc $::sdc_file
}

# Save a stage
proc save_stage {name} {
    write_db $::flow_dir/$name.odb
    puts "saved $::flow_dir/$name.odb"
}

# Switch the constraints between the function and shift modes
# The flow leaves scan_en and the resets free in function mode, so the shift mode's case analysis on
# them is taken off again.
set ::mode func
proc use_mode {mode} {
    if {$mode eq $::mode} return
    if {$mode eq "shift"} {
        read_sdc constraints/rxfec_shift.sdc
    } else {
        unset_case_analysis [get_ports {scan_en core_rst_n ring_rst_n}]
        read_sdc $::sdc_file
    }
    set ::mode $mode
}

proc mode_summary {} {
    return [format "%s mode: slow setup wns %.3f ns, tns %.2f ns, slow hold wns %.3f ns, fast hold wns %.3f ns" \
        $::mode [sta::time_sta_ui [sta::worst_slack_scene slow max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd slow max]] \
        [sta::time_sta_ui [sta::worst_slack_scene slow min]] [sta::time_sta_ui [sta::worst_slack_scene fast min]]]
}

# Repair the shift mode, then check that the function mode kept its slack
proc repair_shift_mode {hold_margin} {
    set before [mode_summary]
    set setup_before [sta::time_sta_ui [sta::worst_slack_scene slow max]]
    use_mode shift
    puts "mode repair: [mode_summary]"
    if {[sta::worst_slack_scene slow max] < 0} {
        repair_timing -setup -match_cell_footprint -repair_tns 100 -skip_buffering
    }
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
    puts "mode repair: [mode_summary]"
    use_mode func
    set setup_after [sta::time_sta_ui [sta::worst_slack_scene slow max]]
    puts "mode repair: before $before"
    puts "mode repair: after  [mode_summary]"
    if {$setup_after < min(0.0, $setup_before) - 0.005} {
        puts [format "mode repair: function mode lost %.3f ns of setup in the shift repair" \
            [expr {$setup_before - $setup_after}]]
    }
}

# Report timing and size of a stage in both modes, setup at the slow corner and hold at the fast one
proc report_stage {name} {
    estimate_parasitics -placement
    set file $::flow_dir/reports/$name.rpt
    set fields {slew capacitance fanout input_pin}
    set channel [open $file w]
    close $channel
    foreach mode {func shift} {
        use_mode $mode
        set channel [open $file a]
        puts $channel "\n==== $mode mode ====\n"
        close $channel
        report_checks -scenes slow -path_delay max -group_path_count 20 -format full_clock_expanded \
            -fields $fields -digits 3 >> $file
        report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded \
            -fields $fields -digits 3 >> $file
        puts "$name: [mode_summary], paths in $file"
    }
    use_mode func
    report_design_area
}

# Masters on the generated padding list
proc padded_masters {} {
    set channel [open $::flow_dir/padding.txt]
    set masters {}
    foreach line [split [read $channel] "\n"] {
        set line [string trim $line]
        if {$line ne "" && ![string match "#*" $line]} { lappend masters $line }
    }
    close $channel
    if {![llength $masters]} { error "the padding list $::flow_dir/padding.txt is empty" }
    puts "padding: [llength $masters] masters get one site on each side"
    return $masters
}

# SRAM instances by role, found by master and by the last part of their wrapper's name
proc find_macros {} {
    set roles {
        bat RM_IHPSG13_1P_512x32_c2_bm_bist
        cb0 RM_IHPSG13_1P_512x64_c2_bm_bist cb1 RM_IHPSG13_1P_512x64_c2_bm_bist
        pm0 RM_IHPSG13_2P_512x32_c2_bm_bist pm1 RM_IHPSG13_2P_512x32_c2_bm_bist
        pm2 RM_IHPSG13_2P_512x32_c2_bm_bist pm3 RM_IHPSG13_2P_512x32_c2_bm_bist
        cm0 RM_IHPSG13_1P_512x64_c2_bm_bist cm1 RM_IHPSG13_1P_512x64_c2_bm_bist
        cm2 RM_IHPSG13_1P_512x64_c2_bm_bist
    }
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set matches {}
        foreach part [split $name "/."] {
            foreach role [dict keys $roles] {
                if {[regexp "(^|_)$role\$" $part]} { lappend matches $role }
            }
        }
        if {[llength [lsort -unique $matches]] != 1} { error "macro $name matches roles {$matches}" }
        set role [lindex $matches 0]
        if {[[$inst getMaster] getName] ne [dict get $roles $role]} {
            error "macro $name ($role) is a [[$inst getMaster] getName], not a [dict get $roles $role]"
        }
        if {[dict exists $found $role]} { error "two macros for $role: [[dict get $found $role] getName] and $name" }
        dict set found $role $inst
    }
    foreach role [dict keys $roles] {
        if {![dict exists $found $role]} { error "no macro found for $role" }
    }
    return $found
}

# Fix the spares again after an antenna repair
# repair_antennas leaves each cell whose gate it protects PLACED, and a spare left so could be moved
# by the next legalization. Returns the number set back.
proc hold_spares {} {
    set held 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]] || [$inst getPlacementStatus] eq "FIRM"} continue
        $inst setPlacementStatus FIRM
        incr held
    }
    return $held
}

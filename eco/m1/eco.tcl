# rxfec metal revision 1
source flow/setup.tcl
source flow/lib.tcl
source flow/trunk_count.tcl
source eco/m1/wires.tcl
set threads [expr {[info exists ::env(BACK_END_THREADS)] ? $::env(BACK_END_THREADS) : 4}]
set_thread_count $threads
set ::clock_tree_built 1
file mkdir $flow_dir/reports $flow_dir/views

set start [clock seconds]
proc progress {text} {
    puts [format "eco: %s (%d s)" $text [expr {[clock seconds] - $::start}]]
}

# Check the archive against its recorded checksum
# The recorded sha256 is that of the decompressed database, so that it does not depend on the
# compressor or its settings. The archive may be a plain .odb or one compressed by gzip, xz or zstd.
set archive $::env(M1_BASE)
set checksum_file $::env(M1_BASE_SHA256)
foreach file [list $archive $checksum_file $::env(M1_CHANGES)] {
    if {![file exists $file]} { error "eco: no file $file" }
}
set base $flow_dir/base.odb
switch -glob -- $archive {
    *.odb.gz { exec gzip -dc $archive > $base }
    *.odb.xz { exec xz -dc $archive > $base }
    *.odb.zst { exec zstd -q -dc $archive > $base }
    *.odb { file copy -force $archive $base }
    default { error "eco: $archive is neither an .odb nor an .odb.gz, .odb.xz or .odb.zst" }
}
set channel [open $checksum_file]
set recorded [lindex [read $channel] 0]
close $channel
if {![regexp {^[0-9a-f]{64}$} $recorded]} { error "eco: $checksum_file holds no sha256 checksum" }
set actual [lindex [exec sha256sum $base] 0]
if {$actual ne $recorded} {
    error "eco: checksum mismatch: $archive gives sha256 $actual, the archive's record $checksum_file says $recorded"
}
progress "$archive matches its recorded sha256 $recorded"

read_db $base
source $rc_file
read_sdc $sdc_file
set block [ord::get_db_block]

# Read the connection list
# One change a line: connect INSTANCE PIN NET, disconnect INSTANCE PIN, create_net NET or reroute NET.
# A rerouted net keeps its pins and loses its wire, to give the changed nets access to pins that its
# wire blocks. Words are
# split at white space only, so names are written as the database spells them, escapes included. A
# connect moves a pin that is on another net. Every line is checked before anything changes.
lassign [trace_clock_trunk] trunk
set trunk_names {}
foreach net $trunk { dict set trunk_names [$net getName] 1 }
set channel [open $::env(M1_CHANGES)]
set lines [split [read $channel] "\n"]
close $channel
set changes {}
set faults 0
set created {}
proc fault {number text} {
    puts "eco: line $number: $text"
    incr ::faults
}
proc net_fault {number name} {
    if {[dict exists $::created $name]} return
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        fault $number "no net $name"
    } elseif {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        fault $number "net $name is a supply net"
    } elseif {[dict exists $::trunk_names $name]} {
        fault $number "net $name is a clock trunk net, whose wires stay as they are"
    }
}
proc pin_fault {number instance pin} {
    set inst [$::block findInst $instance]
    if {$inst eq "NULL"} {
        fault $number "no cell $instance"
        return
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fault $number "cell $instance ([[$inst getMaster] getName]) has no pin $pin"
        return
    }
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        fault $number "pin $instance/$pin is a supply pin"
    } elseif {[$iterm getNet] ne "NULL" && [dict exists $::trunk_names [[$iterm getNet] getName]]} {
        fault $number "pin $instance/$pin is on the clock trunk net [[$iterm getNet] getName]"
    }
}
set number 0
foreach line $lines {
    incr number
    set words [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
    if {![llength $words]} continue
    switch -- [lindex $words 0]/[llength $words] {
        connect/4 {
            pin_fault $number [lindex $words 1] [lindex $words 2]
            net_fault $number [lindex $words 3]
        }
        disconnect/3 { pin_fault $number [lindex $words 1] [lindex $words 2] }
        reroute/2 { net_fault $number [lindex $words 1] }
        create_net/2 {
            set name [lindex $words 1]
            if {[$block findNet $name] ne "NULL" || [dict exists $created $name]} {
                fault $number "net $name exists already"
            }
            dict set created $name 1
        }
        default {
            fault $number "unread change: [string trim $line]"
            continue
        }
    }
    lappend changes [list $number {*}$words]
}
if {$faults} { error "eco: $faults faults in the connection list $::env(M1_CHANGES), nothing was changed" }
if {![llength $changes]} { error "eco: the connection list $::env(M1_CHANGES) holds no change" }
progress "[llength $changes] changes read from $::env(M1_CHANGES)"

# Record the base's wires and cells
progress "[dump_wires $flow_dir/wires_before.txt] nets' wires recorded"
progress "[dump_cells $flow_dir/cells_before.txt] cells recorded, fillers included"

# Release the spares that the changes use
# Spare cells and their tie nets are dont_touch in the base, which bars every connection to them.
set released 0
foreach change $changes {
    lassign $change number command first second third
    if {$command ni {connect disconnect}} continue
    set inst [$block findInst $first]
    set nets [list [[$inst findITerm $second] getNet]]
    if {$command eq "connect"} { lappend nets [$block findNet $third] }
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        incr released
    }
    foreach net $nets {
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            incr released
        }
    }
}
progress "$released spare cells and tie nets released from dont_touch"

# Apply the changes
set changed {}
foreach change $changes {
    lassign $change number command first second third
    switch -- $command {
        create_net {
            dict set changed [odb::dbNet_create $block $first] 1
            puts "eco: net $first created"
            continue
        }
        reroute {
            dict set changed [$block findNet $first] 1
            puts "eco: net $first rerouted beside the change"
            continue
        }
        connect -
        disconnect {
            set iterm [[$block findInst $first] findITerm $second]
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                $iterm disconnect
                dict set changed $old 1
            }
            set new "open"
            if {$command eq "connect"} {
                set net [$block findNet $third]
                $iterm connect $net
                dict set changed $net 1
                set new $third
            }
            puts "eco: pin $first/$second: [expr {$old eq "NULL" ? "open" : [$old getName]}] -> $new"
        }
    }
}

# Clear the changed nets' wires and guides
set names {}
foreach net [dict keys $changed] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    $net clearGuides
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    puts "eco: net [$net getName]: [llength $pins] pins: [join [lsort $pins] { }]"
    lappend names [$net getName]
}
set channel [open $flow_dir/eco_nets.txt w]
puts $channel [join $names "\n"]
close $channel
progress "[llength $names] changed nets lose their wires"

# Route the changed nets in a scratch session
# The detailed router moves the wires of neighbours and of the clock trunk even when they are FIXED or
# dont_touch. The scratch session reads this design as DEF, holds every other net as special wiring
# and routes the changed nets alone. Their wires are then built here from its DEF, and this session
# runs no router, so no other wire can change.
write_def $flow_dir/eco_patched.def
set env(M1_PATCHED_DEF) $flow_dir/eco_patched.def
set env(M1_ROUTED_DEF) $flow_dir/eco_routed.def
set env(M1_NETS) $flow_dir/eco_nets.txt
file delete $flow_dir/eco_routed.def
if {[catch {exec openroad -no_init -exit -threads $threads eco/m1/route_changed.tcl >@ stdout 2>@ stderr} message]} {
    error "eco: the scratch route failed: $message"
}
if {![file exists $flow_dir/eco_routed.def]} { error "eco: the scratch route wrote no $flow_dir/eco_routed.def" }
set routes [read_def_routes $flow_dir/eco_routed.def $names]
set wired 0
foreach name $names {
    set paths [dict get $routes $name]
    if {![llength $paths]} continue
    build_wire [$block findNet $name] $paths
    incr wired
}
progress "wires of $wired changed nets taken from the scratch route"

# Spare cells of one kind nearest a pin, for the stops' advice
# A spare counts as free while its output drives nothing.
proc nearest_spares {master iterm count} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set found {}
    foreach inst [$::block getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} continue
        set free 1
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [llength [[$pin getNet] getITerms]] > 1} { set free 0 }
        }
        if {!$free} continue
        lassign [$inst getLocation] cx cy
        lappend found [list [expr {abs($cx - $x) + abs($cy - $y)}] [$inst getName]]
    }
    set dbu [$::block getDbUnitsPerMicron]
    set names [lmap entry [lrange [lsort -integer -index 0 $found] 0 [expr {$count - 1}]] {
        format "%s (%.0f um)" [lindex $entry 1] [expr {[lindex $entry 0] / double($dbu)}]
    }]
    return [expr {[llength $names] ? [join $names {, }] : "none free"}]
}

# Plant a fault for the fault demonstrations
if {[info exists ::env(M1_FAULT_TCL)] && $::env(M1_FAULT_TCL) ne ""} {
    puts "eco: sourcing $::env(M1_FAULT_TCL) to plant a fault"
    source $::env(M1_FAULT_TCL)
}

# Compare every other net's wires with the base
dump_wires $flow_dir/wires_after.txt
set skip {}
foreach name $names { dict set skip $name 1 }
set differ [compare_dumps $flow_dir/wires_before.txt $flow_dir/wires_after.txt $skip]
foreach name [lrange $differ 0 9] { puts "eco: wire changed on unchanged net $name" }
if {[llength $differ]} {
    error "eco: wires of [llength $differ] unchanged nets differ from the base ($flow_dir/wires_before.txt, wires_after.txt)"
}
progress "wires of every unchanged net equal the base's, [llength $trunk] clock trunk nets among them"

# Compare every cell with the base
dump_cells $flow_dir/cells_after.txt
set differ [compare_dumps $flow_dir/cells_before.txt $flow_dir/cells_after.txt {}]
foreach name [lrange $differ 0 9] { puts "eco: cell $name added, removed, resized or moved" }
if {[llength $differ]} { error "eco: [llength $differ] cells differ from the base" }
progress "every cell, filler cells included, equals the base's"

# Check the antennas
set violations [check_antennas -report_file $flow_dir/reports/9_final_antenna.rpt]
if {![string is integer -strict $violations]} { error "eco: check_antennas gave no count" }
if {$violations} {
    set channel [open $flow_dir/reports/9_final_antenna.rpt]
    foreach {match name} [regexp -all -line -inline {^Net: (\S+)} [read $channel]] {
        puts "eco: antenna violation left on [expr {[dict exists $skip $name] ? "changed" : "unchanged"}] net $name"
        set net [$block findNet $name]
        if {$net ne "NULL" && [llength [$net getITerms]]} {
            puts "eco:   nearest spare diodes: [nearest_spares sg13g2_antennanp [lindex [$net getITerms] 0] 3]"
        }
    }
    close $channel
    error "eco: $violations antenna violations left; jumpers did not clear them, so rewire a spare diode (sg13g2_antennanp named spare_*) to each net"
}
progress "no antenna violation"

# Save the revised database and DEF
# Both are written before extraction, which drops the router's patches.
write_db $flow_dir/9_final.odb
write_def $flow_dir/9_final.def
progress "saved $flow_dir/9_final.odb and 9_final.def"

# Extract parasitics
# Same rules and corner scaling as the final database of the flow: 12% more capacitance at the slow
# corner and 12% less at the fast one.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $flow_dir/views/rxfec_nominal.spef
set channel [open $flow_dir/views/rxfec_nominal.spef]
set nominal [read $channel]
close $channel
foreach {corner scale} {slow 1.12 fast 0.88} {
    set text $nominal
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} { error "eco: no capacitance unit in the SPEF" }
    set channel [open $flow_dir/views/rxfec_$corner.spef w]
    puts -nonewline $channel $text
    close $channel
    read_spef -corner $corner $flow_dir/views/rxfec_$corner.spef
}
file delete $flow_dir/views/rxfec_nominal.spef
progress "extracted"

# Check timing in both modes
# Hold may only be mended with a spare delay cell, rewired in the connection list, so a miss stops here
# with the endpoints to mend.
set misses {}
set fields {slew capacitance fanout input_pin}
# The loop variable must not be mode, which use_mode keeps in the global namespace.
foreach timing_mode {func shift} {
    use_mode $timing_mode
    progress "extracted [mode_summary]"
    report_checks -scenes slow -path_delay max -group_path_count 10 -fields $fields -digits 3 \
        > $flow_dir/reports/9_final_${timing_mode}_setup.rpt
    report_checks -scenes fast -path_delay min -group_path_count 10 -fields $fields -digits 3 \
        > $flow_dir/reports/9_final_${timing_mode}_hold.rpt
    foreach {scene kind} {slow max fast max slow min fast min} {
        set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $kind]]
        if {$slack >= 0} continue
        set what [expr {$kind eq "max" ? "setup" : "hold"}]
        foreach path [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 5 -endpoint_path_count 1 -slack_max 0] {
            puts [format "eco: %s %s miss at %s, %.3f ns at %s" $timing_mode $what [get_full_name [$path pin]] \
                [sta::time_sta_ui [$path slack]] $scene]
            set db_pin [sta::sta_to_db_pin [$path pin]]
            if {$kind eq "min" && $db_pin ne "NULL" && $db_pin ne ""} {
                puts "eco:   nearest spare delay cells: [nearest_spares sg13g2_dlygate4sd3_1 $db_pin 3]"
            }
        }
        lappend misses [format "%s %s %.3f ns at %s" $timing_mode $what $slack $scene]
    }
}
use_mode func
if {[llength $misses]} {
    error "eco: timing misses after the revision: [join $misses {, }]; mend hold with a spare delay cell (sg13g2_dlygate4sd3_1 named spare_*)"
}
progress "setup and hold met at both corners in both modes"

# Clock insertion and skew
# Run in openroad with CLOCK_DB (a database after the tree). Optional: CLOCK_SPEF (the corner's
# parasitics), CLOCK_CORNER (slow or fast, slow by default), CLOCK_INSERTION_LIMIT and CLOCK_SKEW_LIMIT
# in ns, CLOCK_REPORT (the report file), CLOCK_ARRIVALS (a file for every sink's arrival).
source flow/setup.tcl
set_thread_count [expr {[info exists ::env(BACK_END_THREADS)] ? $::env(BACK_END_THREADS) : 6}]
set clock_name core_clk
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
if {$corner ni {slow fast}} { error "unknown corner $corner" }
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_LIMIT)] ? $::env(CLOCK_INSERTION_LIMIT) : 3.0}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 0.6}]
set report_file [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "$flow_dir/reports/clock.rpt"}]

# Read the database with the tree in place
read_db $::env(CLOCK_DB)
source $rc_file
set ::clock_tree_built 1
read_sdc $sdc_file
set block [ord::get_db_block]
puts "clock report: $::env(CLOCK_DB)"

# Annotate parasitics
# A routed block without a SPEF is extracted here, with the slow corner's 12% more capacitance.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef -corner $corner $::env(CLOCK_SPEF)
    set parasitics "SPEF $::env(CLOCK_SPEF)"
} elseif {$routed} {
    if {$corner ne "slow"} { error "a routed block without CLOCK_SPEF is extracted at the slow corner only" }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    set spef [file join [file dirname $report_file] clock_slow.spef]
    write_spef $spef
    set channel [open $spef]
    set text [read $channel]
    close $channel
    if {![regsub {\*C_UNIT 1 PF} $text {*C_UNIT 1.12 PF} text]} { error "no capacitance unit in $spef" }
    set channel [open $spef w]
    puts -nonewline $channel $text
    close $channel
    read_spef -corner slow $spef
    set parasitics "extracted, capacitance x 1.12"
} else {
    set_wire_rc -clock -layers {Metal5 Metal4}
    estimate_parasitics -placement
    set parasitics "placement estimate, clock trunks on Metal4 and Metal5"
}

# Collect the sinks
# Sinks are every register clock pin that core_clk reaches, through clock gates too, and every SRAM
# clock pin that is not tied off (the BIST clocks). Clock gates are part of the tree, not sinks.
set clock [sta::find_clock $clock_name]
if {$clock eq "NULL" || $clock eq ""} { error "no clock $clock_name" }
if {![$clock is_propagated]} { error "$clock_name is not propagated" }
sta::worst_slack_cmd max
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master isBlock] || [string match sg13g2_*lgcp* [$master getName]]} continue
    lappend sinks $pin
}
set macros 0
set macro_names {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq "" || ![get_property $pin is_clock]} continue
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            set tied 0
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { set tied 1 }
            }
            if {$tied} continue
        }
        lappend sinks $pin
        lappend macro_names [get_full_name $pin]
        incr macros
    }
}
if {![llength $sinks] || !$macros} { error "no sinks found ([llength $sinks] register and SRAM clock pins, $macros SRAM pins)" }

# Measure each sink's latest rising arrival at the corner
# A register that core_clk doesn't reach belongs to another clock, but every SRAM clock pin and every
# spare flop (spare_*), which hangs on a core_clk leaf, must be reached.
set arrivals {}
set unclocked {}
set spare_sinks 0
set unclocked_spares {}
foreach pin $sinks {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "^\\S+ $corner \\S+ $clock_name \\^ \\(clock prop" [$path tag]]} {
            set arrival [expr {[$path arrival] * 1e9}]
            if {$latest eq "" || $arrival > $latest} { set latest $arrival }
        }
    }
    $paths finish
    set name [get_full_name $pin]
    set spare [string match spare_* $name]
    if {$latest ne ""} {
        lappend arrivals [list $latest $name]
        incr spare_sinks $spare
    } elseif {[lsearch -exact $macro_names $name] >= 0} {
        lappend unclocked $name
    } elseif {$spare} {
        lappend unclocked_spares $name
    }
}
set arrivals [lsort -real -index 0 $arrivals]

# Write every sink's arrival when asked
if {[info exists ::env(CLOCK_ARRIVALS)]} {
    set channel [open $::env(CLOCK_ARRIVALS) w]
    foreach entry $arrivals { puts $channel [format "%.4f %s" {*}$entry] }
    close $channel
}

# Report
set channel [open $report_file w]
proc line {text} {
    puts $::channel $text
    puts "clock report: $text"
}
line "database $::env(CLOCK_DB), $corner corner, parasitics from $parasitics"
set registers [expr {[llength $arrivals] - $macros + [llength $unclocked]}]
line "$clock_name sinks: $registers register clock pins ($spare_sinks of spare flops), $macros SRAM clock pins,\
    [llength $unclocked] SRAM pins and [llength $unclocked_spares] spare flops without a propagated arrival"
foreach name [lrange [concat $unclocked $unclocked_spares] 0 9] { line "  unclocked $name" }
set failed [expr {[llength $unclocked] > 0 || ![llength $arrivals]}]
if {[llength $unclocked_spares]} { set failed 1; line "FAIL spare flops without a $clock_name arrival" }
if {[llength $arrivals]} {
    set earliest [lindex $arrivals 0 0]
    set latest [lindex $arrivals end 0]
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals { lindex $entry 0 }]] / [llength $arrivals]}]
    set skew [expr {$latest - $earliest}]
    line [format "insertion delay %.3f ns (limit %.3f), mean %.3f ns, earliest %.3f ns" $latest $insertion_limit $mean $earliest]
    line [format "skew %.3f ns (limit %.3f)" $skew $skew_limit]
    foreach entry [lrange $arrivals 0 2] { line [format "  early %.3f ns %s" {*}$entry] }
    foreach entry [lrange $arrivals end-2 end] { line [format "  late  %.3f ns %s" {*}$entry] }
    foreach entry $arrivals {
        if {[lsearch -exact $macro_names [lindex $entry 1]] >= 0} { line [format "  SRAM  %.3f ns %s" {*}$entry] }
    }
    if {$latest > $insertion_limit} { set failed 1; line "FAIL insertion delay over the limit" }
    if {$skew > $skew_limit} { set failed 1; line "FAIL skew over the limit" }
}

# List each clock gate's sinks with their extent and arrivals
# A gate is marked when its sinks lie on both sides of an SRAM or span more than 300 um.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
set arrival_of {}
foreach entry $arrivals { dict set arrival_of [lindex $entry 1] [lindex $entry 0] }
set sink_of {}
foreach pin $sinks { dict set sink_of [sta::sta_to_db_pin $pin] [get_full_name $pin] }
set dbu [$block getDbUnitsPerMicron]
set marked 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set xs {}
    set ys {}
    set times {}
    set stack [list $net]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
                set output [$load findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend stack [$output getNet] }
                continue
            }
            if {[string match sg13g2_antennanp $master]} continue
            set box [$load getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            if {[dict exists $sink_of $iterm] && [dict exists $arrival_of [dict get $sink_of $iterm]]} {
                lappend times [dict get $arrival_of [dict get $sink_of $iterm]]
            }
        }
    }
    if {![llength $xs]} continue
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set times [lsort -real $times]
    set crossed 0
    foreach box $macro_boxes {
        if {[lindex $ys 0] < [$box yMin] / double($dbu) && [lindex $ys end] > [$box yMax] / double($dbu)
                && [lindex $xs 0] < [$box xMax] / double($dbu) && [lindex $xs end] > [$box xMin] / double($dbu)} {
            set crossed 1
        }
    }
    set span [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])}]
    set mark [expr {$crossed ? "across an SRAM" : ($span > 300 ? "over 300 um" : "")}]
    if {$mark ne ""} { incr marked }
    set timing [expr {[llength $times] ? [format "%.3f to %.3f ns, median %.3f ns" [lindex $times 0] [lindex $times end] \
        [lindex $times [expr {[llength $times] / 2}]]] : "no arrivals"}]
    line [format "  gate %s: %d sinks, x %.0f to %.0f um, y %.0f to %.0f um, %s%s" [$inst getName] [llength $xs] \
        [lindex $xs 0] [lindex $xs end] [lindex $ys 0] [lindex $ys end] $timing [expr {$mark eq "" ? "" : ", $mark"}]]
}
line "$marked clock gates with sinks across an SRAM or over 300 um apart"
line [expr {$failed ? "FAIL" : "PASS"}]
close $channel
exit $failed

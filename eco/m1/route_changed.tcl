# Metal revision scratch route
source flow/setup.tcl
source eco/m1/wires.tcl
set threads [expr {[info exists ::env(BACK_END_THREADS)] ? $::env(BACK_END_THREADS) : 4}]
set_thread_count $threads
set patched_def $::env(M1_PATCHED_DEF)
set routed_def $::env(M1_ROUTED_DEF)
set start [clock seconds]
proc progress {text} {
    puts [format "eco scratch: %s (%d s)" $text [expr {[clock seconds] - $::start}]]
}

# Read the patched design
# The session starts from the DEF, because the router crashed on special wiring in a session read
# from the database (run route-5).
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters { read_lef [kit_view lef $master.lef] }
read_def $patched_def
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Read the changed nets
set channel [open $::env(M1_NETS)]
set changed {}
foreach name [split [string trim [read $channel]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco scratch: no net $name in $patched_def" }
    if {[$net getWire] ne "NULL"} { error "eco scratch: changed net $name still has a wire" }
    dict set changed $net 1
}
close $channel
progress "[dict size $changed] changed nets to route"

# Hold every other net as special wiring
set patches [read_def_patches $patched_def]
set held 0
set held_patches 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed $net]} continue
    set name [$net getName]
    set own [expr {[dict exists $patches $name] ? [dict get $patches $name] : {}}]
    hold_as_special $net $own
    incr held
    incr held_patches [llength $own]
}
set patch_count 0
dict for {name list} $patches { incr patch_count [llength $list] }
if {$held_patches != $patch_count} { error "eco scratch: $patch_count patches in the DEF, $held_patches held" }
progress "$held nets held as special wiring with $held_patches patches"

# Keep the changed nets off the tracks beside clock wires
# A changed net beside an unchanged clock wire couples onto it and delays its sinks (review finding 82), so
# each clock wire on Metal3 to Metal5 gets an obstruction one track to either side while the changed nets
# are routed, and four tracks on Metal4. On Metal4 a changed net's 15 um two tracks from ring_clk's leaf
# spine in the register block added 0.27 fF to the leaf net, and with two tracks closed the same net's
# 15.7 um three tracks away still added 0.13 fF, since the closed tracks leave nothing between. With four
# closed the leaf net carried 0.12 fF more than in the archive, against 0.36 fF with one, and ring_clk's
# spread 0.26 ps more, against 0.63 ps (extraction of trial routes with and without each net's wires, with
# the spares taken by side of the spine). Metal2 is left open, because obstructions there left shorts
# that the router did not clear. The obstructions go before the DEF is written.
set obstructions {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [dict exists $changed $net]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            set level [$layer getRoutingLevel]
            if {$level < 3 || $level > 5} continue
            set reach [expr {[$layer getPitch] * ($level == 4 ? 4 : 1)}]
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set y0 [expr {$y0 - $reach}]
                set y1 [expr {$y1 + $reach}]
            } else {
                set x0 [expr {$x0 - $reach}]
                set x1 [expr {$x1 + $reach}]
            }
            lappend obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
        }
    }
}
progress "[llength $obstructions] obstructions beside clock wires"

# Route the changed nets
# Only the changed nets are regular nets, so the global route guides them alone. Antennas that the
# global route shows are repaired by jumpers to a higher layer only, since the revision adds no cell.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
global_route -verbose
repair_antennas sg13g2_antennanp -jumper_only
if {[llength [$block getInsts]] != $cells_before} { error "eco scratch: the antenna repair added cells" }
detailed_route -output_drc $flow_dir/reports/eco_scratch_drc.rpt -verbose 1
set channel [open $flow_dir/reports/eco_scratch_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
progress "$markers router violations"
if {$markers} { error "eco scratch: $markers router violations on the changed nets, see $flow_dir/reports/eco_scratch_drc.rpt" }

# Repair antennas of the routed wires by jumpers
# The global route's own check can miss what the routed wire breaks, so up to two rounds of jumpers
# follow the detailed route, each routed again. A violation left is for eco.tcl to report.
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $flow_dir/reports/eco_scratch_antenna.rpt]
    if {![string is integer -strict $violations]} { error "eco scratch: check_antennas gave no count" }
    progress "$violations antenna violations on the changed nets after route $round"
    if {!$violations || $round == 3} break
    repair_antennas sg13g2_antennanp -jumper_only -iterations 1
    if {[llength [$block getInsts]] != $cells_before} { error "eco scratch: the antenna repair added cells" }
    detailed_route -output_drc $flow_dir/reports/eco_scratch_drc.rpt -verbose 1
    set channel [open $flow_dir/reports/eco_scratch_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    if {$markers} { error "eco scratch: $markers router violations after the jumper repair, see $flow_dir/reports/eco_scratch_drc.rpt" }
}

# Check the open nets
# A jumper repair takes the wire of the net that it mends, and the next route lays it again.
set open {}
dict for {net flag} $changed {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} { lappend open [$net getName] }
}
if {[llength $open]} { error "eco scratch: changed nets left without wire: [join $open { }]" }

foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
write_def $routed_def
progress "wrote $routed_def"

# rxfec clock tree
source flow/setup.tcl
source flow/lib.tcl
set threads [expr {[info exists ::env(BACK_END_THREADS)] ? $::env(BACK_END_THREADS) : 6}]
set_thread_count $threads
load_stage 5_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_placement_padding -masters [padded_masters] -left 1 -right 1

# Keep the trunks on Metal4 and Metal5
# The global router applies the clock range to nets that reach no register clock pin, which are
# exactly the trunk nets from the root to the last buffer level. Leaf nets route like signals.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_wire_rc -clock -layers {Metal5 Metal4}

# Take the SRAM clock pins off the clock
# The tree builder puts macro sinks on a tree of their own, which clocked them 0.5 to 0.8 ns ahead of
# the registers. They are hung on the register tree once it is built.
set clock_net [[$block findBTerm core_clk] getNet]
set sram_clocks {}
foreach {role inst} [find_macros] {
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $clock_net} {
            lappend sram_clocks $iterm
            $iterm disconnect
            incr count
        }
    }
    if {!$count} { error "SRAM $role ([$inst getName]) has no pin on core_clk" }
}
puts "clock tree: [llength $sram_clocks] SRAM clock pins taken off core_clk"

# Build the trees
# The kit's fanout limit of 8 holds on clock nets too, so clusters take at most 8 sinks. Buffers
# stand 400 um apart on the trunk, because at 100 um the trunk across the die took 22 levels.
# The tree builder's own long-wire repair is left out, since its buffers left whole leaf groups
# 0.4 ns late.
# The clock gates are the macro sinks of core_clk. Left to automatic clustering, four gates up to
# 1,569 um apart shared one leaf buffer, and the far gate's input slew added 1 ns to its branch once
# extracted. Gate clusters are held to 4 gates within 100 um.
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -tree_buf sg13g2_buf_16 -sink_clustering_buffer sg13g2_buf_8 \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -macro_clustering_size 4 -macro_clustering_max_diameter 100 \
    -distance_between_buffers 400 -apply_ndr none
report_cts

# Drive the root from the clock pin
# The root buffer stands at the centre of the sinks, so the port's own driver charged about 1 mm of
# wire (0.28 pF, 0.44 ns slew). A buffer at the pin takes that load.
foreach port {core_clk ring_clk} {
    set bterm [$block findBTerm $port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {max([$box xMin], [[$block getCoreArea] xMin]) / double($dbu) + 4.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set y [expr {max($y, [[$block getCoreArea] yMin] / double($dbu) + 4.0)}]
    insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [[$bterm getNet] getName]] \
        -location [list $x $y] -buffer_name clkroot_$port -net_name clknet_root_$port
    puts [format "clock tree: root buffer for %s at (%.1f %.1f)" $port $x $y]
}

# Find the leaf nets of the ungated register tree
# Walk from the clock port through buffers only, so that no leaf behind a clock gate is taken.
set register_clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
    dict set register_clock_pins [sta::sta_to_db_pin $pin] 1
}
set leaves {}
set nets [list $clock_net]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        if {[dict exists $register_clock_pins $iterm]} { incr sinks }
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [[$inst findITerm X] getNet] ne "NULL"} {
            lappend nets [[$inst findITerm X] getNet]
        }
    }
    if {$sinks} { dict set leaves $net $loads }
}
puts "clock tree: [dict size $leaves] leaf nets on the ungated core_clk tree"

# Hang each SRAM clock pin on the nearest leaf net with room under the fanout limit
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
foreach iterm $sram_clocks {
    lassign [pin_centre $iterm] x y
    set best ""
    set best_distance 1e30
    dict for {net loads} $leaves {
        if {$loads >= 8} continue
        lassign [pin_centre [net_driver $net]] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no leaf net with room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    $iterm connect $best
    dict incr leaves $best
    puts [format "clock tree: %s/%s on %s, %.1f um from its buffer" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}

# Split clock buffers over the fanout limit
# The tree builder left single buffers with 32 sinks under some clock gates. A new level below each
# takes the sinks in groups of 8.
source flow/fanout_tree.tcl
puts "clock fanout: [split_clock_buffers 8] buffers split"

# Bring the leaf buffers to their sinks
source flow/clock_leaves.tcl
regroup_clock_leaves 150 8

# Legalize the tree
detailed_placement
check_placement

# Read the constraints again with the tree in place
# Port budgets now count from the registers' mean clock arrival, and every clock is propagated.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# Trim the tree's outliers
# A few leaf groups sit far from the rest of their gated branch and arrive up to 0.45 ns off the
# median. The window is 0.25 ns each side of the median arrival at the slow corner, which leaves
# 0.1 ns of the 0.6 ns skew limit for routing.
source flow/clock_trim.tcl
trim_clock_tree cts 4 0.25 -placement

# Strengthen the scan-enable tree
# Placement buffered scan_en out to about 9,000 scan flops with sg13g2_buf_1, whose long branches broke
# the slew and capacitance limits once routed. Buffers that feed other buffers become sg13g2_buf_4 and
# the last level sg13g2_buf_2.
set nets [list [[$block findBTerm scan_en] getNet]]
set resized 0
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL"} continue
        lappend nets $output
        set feeds_buffers 0
        foreach load [$output getITerms] {
            if {![$load isOutputSignal] && [string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
                set feeds_buffers 1
            }
        }
        set strength [expr {$feeds_buffers ? "sg13g2_buf_4" : "sg13g2_buf_2"}]
        if {[[$inst getMaster] getName] eq "sg13g2_buf_1"} {
            replace_cell [$inst getName] $strength
            incr resized
        }
    }
}
puts "scan enable: $resized buffers resized"
detailed_placement

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -match_cell_footprint -repair_tns 100 -skip_buffering
detailed_placement

# Repair hold at both corners
# SRAM inputs need up to 1.4 ns of hold at the slow corner, which the delay cells give.
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 20
detailed_placement

# Pad the endpoints that hold repair left
# repair_timing can stop with RSZ-0064 while a few endpoints still miss hold. Each gets a delay
# cell of its own in front of the pin.
source flow/hold_leftovers.tcl
pad_hold_leftovers cts 3 -placement
detailed_placement

# Repair the shift mode
estimate_parasitics -placement
repair_shift_mode 0.03
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect the supplies of new cells
global_connect
save_stage 6_cts
report_stage 6_cts

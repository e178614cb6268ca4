# Placed cells by class
# Reads CLASS_DB (a database of the flow) and counts its placed cells by class, fillers and SRAMs
# apart. The classes are taken in this order: spare tie cells (spare_tie_*), spare cells (other spare_*),
# antenna diodes (sg13g2_antennanp), clock gates (*lgcp*), scan flops, tie cells, clock buffers (buffers,
# inverters and delay cells on the clock network, traced from the clock ports through them and through
# the gates), hold delay cells (other sg13g2_dlygate*), buffers (other sg13g2_buf_*) and logic (the rest).
# The spares come first, so the other classes count as they did before the base had spares.
# Usage: CLASS_DB=build/flow/9_final.odb openroad -no_init -exit scripts/cell_classes.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_db $::env(CLASS_DB)
set block [ord::get_db_block]
set nets {}
foreach port {core_clk ring_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "cell classes: no port $port" }
    lappend nets [$bterm getNet]
}
set seen {}
set clock_cells {}
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|dlygate|s?lgcp)} $master]} continue
        if {![string match *lgcp* $master]} { dict set clock_cells $inst 1 }
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend nets [$pin getNet] }
        }
    }
}
set counts [dict create logic 0 flops 0 gates 0 tie 0 buffers 0 hold 0 clock 0 antenna 0 {spare cells} 0 {spare tie cells} 0]
set fillers 0
set srams 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} { incr srams; continue }
    if {[string match sg13g2_fill_* $master]} { incr fillers; continue }
    if {[string match spare_tie_* [$inst getName]]} {
        dict incr counts {spare tie cells}
    } elseif {[string match spare_* [$inst getName]]} {
        dict incr counts {spare cells}
    } elseif {$master eq "sg13g2_antennanp"} {
        dict incr counts antenna
    } elseif {[string match *lgcp* $master]} {
        dict incr counts gates
    } elseif {[regexp {^sg13g2_s?dfrbp} $master]} {
        dict incr counts flops
    } elseif {[string match sg13g2_tie* $master]} {
        dict incr counts tie
    } elseif {[dict exists $clock_cells $inst]} {
        dict incr counts clock
    } elseif {[string match sg13g2_dlygate* $master]} {
        dict incr counts hold
    } elseif {[string match sg13g2_buf_* $master]} {
        dict incr counts buffers
    } else {
        dict incr counts logic
    }
}
set placed [tcl::mathop::+ {*}[dict values $counts]]
set spares [expr {[dict get $counts {spare cells}] + [dict get $counts {spare tie cells}]}]
puts "cell classes: $::env(CLASS_DB)"
dict for {class count} $counts { puts [format "cell classes: %-15s %6d" $class $count] }
puts [format "cell classes: placed          %6d (%d SRAMs and %d fillers apart)" $placed $srams $fillers]
puts [format "cell classes: without spares  %6d" [expr {$placed - $spares}]]

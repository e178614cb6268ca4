# Scan chain procedures

# The stitcher and the floorplan check share these, so that both judge chains alike.
namespace eval scan_chains {
    # Ports whose inputs are asynchronous to both clocks
    variable async_ports {core_rst_n ring_rst_n}
}

# Scan flops and their clock, as {instance clock} pairs
# Spare flops (spare_*) belong to no chain. They are skipped by name and counted.
proc scan_chains::flops {} {
    set found {}
    set spares {}
    foreach clock {core_clk ring_clk} {
        foreach cell [all_registers -clock $clock -edge_triggered] {
            set inst [sta::sta_to_db_inst $cell]
            if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
            if {[string match spare_* [$inst getName]]} {
                dict set spares $inst 1
                continue
            }
            if {[dict exists $found $inst]} { error "[$inst getName] is clocked by two clocks" }
            dict set found $inst $clock
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        if {[string match spare_* [$inst getName]]} {
            dict set spares $inst 1
        } elseif {![dict exists $found $inst]} {
            error "scan flop [$inst getName] is clocked by neither core_clk nor ring_clk"
        }
    }
    puts "scan chains: [dict size $spares] spare flops skipped by name"
    return $found
}

# Where the logic in front of a pin starts: flops, ports and tie cells, through up to depth gates
proc scan_chains::sources {iterm depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*df* $master]} {
            lappend found [list flop $inst]
        } elseif {[string match sg13g2_tie* $master]} {
            lappend found [list constant $master]
        } elseif {$depth > 0} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} { lappend found {*}[sources $input [expr {$depth - 1}]] }
            }
        }
    }
    return [lsort -unique $found]
}

# Whether a flop is the first stage of a synchronizer: its data comes from the other clock,
# from an asynchronous port, or from a constant (a reset synchronizer)
proc scan_chains::first_stage {inst clocks} {
    variable async_ports
    set clock [dict get $clocks $inst]
    foreach source [sources [$inst findITerm D] 6] {
        lassign $source kind what
        switch $kind {
            constant { return 1 }
            port { if {$what in $async_ports} { return 1 } }
            flop {
                if {[dict exists $clocks $what] && [dict get $clocks $what] ne $clock} { return 1 }
            }
        }
    }
    return 0
}

# The scan data and scan enable loads behind a net, through buffers and delay cells
proc scan_chains::loads {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match sg13g2_sdf* $master] && $pin in {SCD SCE}} {
                lappend found [list $pin $inst]
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $found
}

# Trace every chain from its scan_in port; returns {index {flop ...}}
proc scan_chains::trace {} {
    set block [ord::get_db_block]
    set chains {}
    for {set index 0} {$index < 9} {incr index} {
        set bterm [$block findBTerm "scan_in\[$index\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "scan_in\[$index\] is not connected" }
        set net [$bterm getNet]
        set chain {}
        while 1 {
            set next [lsearch -all -inline -index 0 [loads $net] SCD]
            set out [lsearch -all -inline -index 0 [loads $net] port]
            set out [lsearch -all -inline -index 1 $out "scan_out*"]
            if {[llength $next] + [llength $out] != 1} {
                error "chain $index: after [llength $chain] flops the scan data reaches [llength $next] flops and [llength $out] scan outputs"
            }
            if {[llength $out]} {
                if {[lindex $out 0 1] ne "scan_out\[$index\]"} { error "chain $index ends on [lindex $out 0 1]" }
                break
            }
            set inst [lindex $next 0 1]
            if {$inst in $chain} { error "chain $index loops at [$inst getName]" }
            lappend chain $inst
            set net [[$inst findITerm Q] getNet]
            if {$net eq "NULL"} { error "chain $index: [$inst getName] has no Q net" }
        }
        dict set chains $index $chain
    }
    return $chains
}

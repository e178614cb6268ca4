# Metal revision 1 connection list
# Writes eco/m1/changes.txt from release 1.3's archived database. The logic below is derived by hand
# from the revision's RTL change. This script only finds the base's nets by the cells that drive or
# read them and takes the nearest free spare of each kind.
read_db $::env(M1_BASE_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set lines {}
set created {}

proc inst {name} {
    set found [$::block findInst $name]
    if {$found eq "NULL"} { error "changes: no cell $name in the base" }
    return $found
}

# Net on a pin of a base cell
proc pin_net {name pin} {
    set iterm [[inst $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "changes: $name/$pin has no net" }
    return [[$iterm getNet] getName]
}

proc place_of {name} {
    set box [[inst $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc connect {name pin net} {
    lappend ::lines "connect $name $pin $net"
}

proc new_net {net} {
    if {[$::block findNet $net] ne "NULL"} { error "changes: net $net exists in the base" }
    lappend ::lines "create_net $net"
    return $net
}

# Free spares by kind, with their places
set free {}
foreach cell [$block getInsts] {
    if {![regexp {^spare_g\d+_([a-z0-9]+)$} [$cell getName] -> kind]} continue
    dict lappend free $kind [list [$cell getName] {*}[place_of [$cell getName]]]
}

# ring_clk's leaf spine over the register block
# Leaf net clknet_4_13__leaf_ring_clk reaches the register block after about 2.4 mm of wire from its
# driver, by way of the core's west edge, and ends in a Metal4 wire at x = 706.08 um, from y = 1112.9
# to 1382.7 um, which feeds clock_leaf_groute_buf_1 at its south end. A wire that crosses that end,
# or the leaf buffer's output net, loads the whole length of the net, so it adds to the latest
# ring_clk sink's delay. In run signoff-26 the leaf net's wires were crossed in 24 more places than
# in the archive, nearly all at the spine, and the leaf buffer's output net in 5 more, and
# ring_clk's spread grew 0.9 ps past the archive's. So each new gate is taken on the side of the
# spine where the pins that it serves lie, and none is taken beside the leaf buffer.
set spine_x 706.08
set spine_band {1090 1400}
set leaf_buffer clock_leaf_groute_buf_1
set leaf_place [place_of $leaf_buffer]
set leaf_keepout 25
proc side_of {x y} {
    lassign $::spine_band low high
    if {$y < $low || $y > $high} { return "" }
    return [expr {$x < $::spine_x ? "west" : "east"}]
}

# Spares that a gate at (x y) may take: on its side of the spine, and clear of the leaf buffer
proc allowed {entry x y} {
    lassign $entry name spare_x spare_y
    lassign $::leaf_place leaf_x leaf_y
    if {abs($spare_x - $leaf_x) + abs($spare_y - $leaf_y) < $::leaf_keepout} { return 0 }
    set side [side_of $x $y]
    set spare_side [side_of $spare_x $spare_y]
    return [expr {$side eq "" || $spare_side eq "" || $side eq $spare_side}]
}

# Take the nearest free spare of a kind
proc take {kind x y} {
    set best ""
    set best_distance 1e30
    foreach entry [dict get $::free $kind] {
        lassign $entry name spare_x spare_y
        if {![allowed $entry $x $y]} continue
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance < $best_distance} {
            set best $entry
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "changes: no free spare $kind for a cell at ($x $y)" }
    dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $best]
    lappend ::lines [format "# %s for a cell at (%.0f %.0f), %.0f um away" [lindex $best 0] $x $y $best_distance]
    return [lindex $best 0]
}

proc distance_to {kind x y} {
    set best 1e30
    foreach entry [dict get $::free $kind] {
        lassign $entry name spare_x spare_y
        if {![allowed $entry $x $y]} continue
        set best [expr {min($best, abs($spare_x - $x) + abs($spare_y - $y))}]
    }
    return $best
}

# Drive a net's new loads through a spare buf_8 beside the point given
# The base's decode gates and the spares' one-strength gates are too weak for the new wires (run metal-1).
proc buffered {net x y name} {
    set cell [take buf $x $y]
    connect $cell A $net
    connect $cell X [new_net $name]
    return $name
}

# Base nets of the register block
set address0 [pin_net {u_registers.address\[0\]$_DFFE_PN0P_} Q]
set address0_n [pin_net _50861_ Y]
set address1 [pin_net {u_registers.address\[1\]$_DFFE_PN0P_} Q]
set address1_n [pin_net _47664_ Y]
set address2 [pin_net {u_registers.address\[2\]$_DFFE_PN0P_} Q]
set address3 [pin_net {u_registers.address\[3\]$_DFFE_PN0P_} Q]
set upper8_zero [pin_net _51321_ Y]
set upper4_zero [pin_net _51327_ Y]
set execute_write [pin_net _51326_ Y]
set respond [pin_net {u_registers.state\[1\]$_DFF_PN0_} Q]
set fails_event [pin_net _51442_ Y]
set drop_pulse [pin_net {u_input_path.u_writer.drop_pulse$_DFF_PN0_} Q]
lassign [place_of {u_registers.write$_DFFE_PN0P_}] decode_x decode_y
set upper8_zero [buffered $upper8_zero $decode_x $decode_y eco_upper8_zero]
set upper4_zero [buffered $upper4_zero $decode_x $decode_y eco_upper4_zero]

# Keep the base's address nets within the fanout limit of 8
# The base's inverse of address bit 0 already drives eight loads, and bit 3 four, so the revision
# makes its own inverse of bit 0 and drives bit 3's new loads through a buffer. The first list hung
# three loads on the inverse and five on bit 3, and the sign-off command failed their fanout (run metal-1).
set cell [take inv $decode_x $decode_y]
connect $cell A $address0
connect $cell Y [new_net eco_address0_n]
set address0_n eco_address0_n
set address3 [buffered $address3 $decode_x $decode_y eco_address3]

# Node identifier 0x16
# The header compare's four-input NOR reads ring_in_data[10], [9], [15] and the inverse of [8]. For
# 0x16 it reads the inverses of [10] and [9], and [8] itself, all of which the base already has.
lappend lines "# node identifier 0x16"
connect _64210_ A [pin_net _50915_ Y]
connect _64210_ B [pin_net _50920_ Y]
connect _64210_ D [pin_net _50925_ A]

# ID 0x52F1
# Bit 0 of the read-back register also rises for address 0 in the respond state. The decode stands
# by the address and state registers, west of the spine, and only its result crosses to the
# register's OR, east of it.
lappend lines "# ID 0x52F1"
lassign [place_of {u_registers.access_read_data\[0\]$_DFFE_PP_}] x y
set cell [take nand4 $decode_x $decode_y]
connect $cell A $upper8_zero
connect $cell B $upper4_zero
connect $cell C $respond
connect $cell D $address0_n
connect $cell Y [new_net eco_id_read_n]
set cell [take nor4 $decode_x $decode_y]
connect $cell A eco_id_read_n
connect $cell B $address3
connect $cell C $address2
connect $cell D $address1
connect $cell Y [new_net eco_id_read]
set old [pin_net {u_registers.access_read_data\[0\]$_DFFE_PP_} D]
set cell [take or2 $x $y]
set id_or $cell
connect $cell A $old
connect $cell B eco_id_read
connect $cell X [new_net eco_id_read_data0]
connect {u_registers.access_read_data\[0\]$_DFFE_PP_} D eco_id_read_data0

# Clearing writes
# Address 5 or 6 with bit 2 set, bits 15 to 4 clear, in the execute state of a write.
lappend lines "# clearing writes of FAILS (5) and DROPS (6)"
set cell [take nand4 $decode_x $decode_y]
connect $cell A $upper8_zero
connect $cell B $upper4_zero
connect $cell C $address2
connect $cell D $execute_write
connect $cell Y [new_net eco_clear_n]

# Saturating, clearing counter
# The base's next count is the flop's D net, an increment whose carry chain starts from the event net.
# The chain's start reads the event only while the count is below 65,535. A clearing write loads the
# event into bit 0 and clears the others. Clear nets and their inverses are driven by spare buf_8
# cells, eight loads at most.
proc counter {name event event_gate event_loads clear_inputs} {
    lappend ::lines "# $name: saturation at 65,535 and clearing write"
    set flops {}
    for {set bit 0} {$bit < 16} {incr bit} { lappend flops "u_registers.$name\\\[$bit\\\]\$_DFFE_PN0P_" }
    set xs [lmap flop $flops { lindex [place_of $flop] 0 }]
    set ys [lmap flop $flops { lindex [place_of $flop] 1 }]
    set x [expr {[tcl::mathop::+ {*}$xs] / 16.0}]
    set y [expr {[tcl::mathop::+ {*}$ys] / 16.0}]

    # Count at 65,535
    set nands {}
    for {set quarter 0} {$quarter < 4} {incr quarter} {
        set group [lrange $flops [expr {4 * $quarter}] [expr {4 * $quarter + 3}]]
        lassign [place_of [lindex $group 1]] group_x group_y
        set cell [take nand4 $group_x $group_y]
        foreach pin {A B C D} flop $group { connect $cell $pin [pin_net $flop Q] }
        connect $cell Y [new_net eco_${name}_not_full$quarter]
        lappend nands eco_${name}_not_full$quarter
    }
    set cell [take nor4 $x $y]
    foreach pin {A B C D} net $nands { connect $cell $pin $net }
    connect $cell Y [new_net eco_${name}_full]

    # Event held off at 65,535
    # Where the event comes from a two-input NOR, a spare three-input NOR of its inputs and the full
    # count takes its place on the chain, which keeps a mux stage off the carry chain. FAILS missed
    # setup by 0.090 ns with the mux (run metal-1).
    # The NOR stands by the chain's first cell and drives the chain through a spare buf_8, since the
    # one-strength NOR alone gave the chain's start a slew of 0.72 ns.
    # Either gate stands by the chain's first cell, so that only the full count crosses to it.
    lassign $event_gate gate_kind gate_cell
    lassign [place_of [lindex $event_loads 0 0]] chain_x chain_y
    if {$gate_kind eq "nor2"} {
        set cell [take nor3 $chain_x $chain_y]
        connect $cell A [pin_net $gate_cell A]
        connect $cell B [pin_net $gate_cell B]
        connect $cell C eco_${name}_full
        connect $cell Y [new_net eco_${name}_count_gate]
        buffered eco_${name}_count_gate $chain_x $chain_y eco_${name}_count
    } else {
        set cell [take mux2 $chain_x $chain_y]
        connect $cell A0 $event
        connect $cell S eco_${name}_full
        connect $cell X [new_net eco_${name}_count]
    }
    foreach load $event_loads {
        lassign $load load_cell load_pin
        connect $load_cell $load_pin eco_${name}_count
    }

    # Clear nets
    # The nets are driven from west of the spine. clear_sides notes the sides that each reaches.
    set clears {}
    set clear_sides {}
    foreach copy {0 1} {
        set cell [take nor4 $::decode_x $::decode_y]
        foreach pin {A B C D} net $clear_inputs { connect $cell $pin $net }
        connect $cell Y [new_net eco_${name}_clear${copy}_gate]
        buffered eco_${name}_clear${copy}_gate $x $y eco_${name}_clear$copy
        dict set clears eco_${name}_clear$copy 0
        dict set clear_sides eco_${name}_clear$copy {}
    }
    set inverses {}

    # Bit 0 takes the event in a clearing write
    set flop [lindex $flops 0]
    lassign [place_of $flop] flop_x flop_y
    set old [pin_net $flop D]
    set cell [take mux2 $flop_x $flop_y]
    connect $cell A0 $old
    connect $cell A1 $event
    connect $cell S eco_${name}_clear0
    connect $cell X [new_net eco_${name}_next0]
    connect $flop D eco_${name}_next0
    dict incr clears eco_${name}_clear0
    dict lappend clear_sides eco_${name}_clear0 [side_of $flop_x $flop_y]

    # Bits 1 to 15 are cleared, by the nearest and2, mux2 (A1 tied low) or nand2 with an inverter
    # A flop across the spine from the decode takes a mux2 on a clear net that already reaches its
    # side, so that no inverse net crosses the spine as well.
    set decode_side [side_of $::decode_x $::decode_y]
    for {set bit 1} {$bit < 16} {incr bit} {
        set flop [lindex $flops $bit]
        lassign [place_of $flop] flop_x flop_y
        set flop_side [side_of $flop_x $flop_y]
        set old [pin_net $flop D]
        set next [new_net eco_${name}_next$bit]
        if {$flop_side ne "" && $flop_side ne $decode_side} {
            set kind mux2
            set clear ""
            dict for {net sides} $clear_sides {
                if {$clear eq "" && $flop_side in $sides && [dict get $clears $net] < 8} { set clear $net }
            }
            if {$clear eq ""} { set clear [lindex [lsort -integer -stride 2 -index 1 $clears] 0] }
        } else {
            set options [list [list [distance_to and2 $flop_x $flop_y] and2] [list [distance_to mux2 $flop_x $flop_y] mux2] \
                [list [expr {[distance_to nand2 $flop_x $flop_y] + 80}] nand2]]
            set kind [lindex [lsort -real -index 0 $options] 0 1]
            if {$kind eq "mux2"} {
                set clear [lindex [lsort -integer -stride 2 -index 1 $clears] 0]
                if {[dict get $clears $clear] >= 8} { set kind and2 }
            }
        }
        if {$kind ne "mux2"} {
            set inverse ""
            dict for {net loads} $inverses { if {$loads < 8} { set inverse $net } }
            if {$inverse eq ""} {
                set clear [lindex [lsort -integer -stride 2 -index 1 $clears] 0]
                set cell [take inv $x $y]
                set index [dict size $inverses]
                connect $cell A $clear
                connect $cell Y [new_net eco_${name}_keep${index}_gate]
                set inverse [buffered eco_${name}_keep${index}_gate $x $y eco_${name}_keep$index]
                dict incr clears $clear
                dict set inverses $inverse 0
            }
        }
        switch $kind {
            mux2 {
                set cell [take mux2 $flop_x $flop_y]
                connect $cell A0 $old
                connect $cell S $clear
                connect $cell X $next
                dict incr clears $clear
                dict lappend clear_sides $clear $flop_side
            }
            and2 {
                set cell [take and2 $flop_x $flop_y]
                connect $cell A $old
                connect $cell B $inverse
                connect $cell X $next
                dict incr inverses $inverse
            }
            nand2 {
                set cell [take nand2 $flop_x $flop_y]
                connect $cell A $old
                connect $cell B $inverse
                connect $cell Y [new_net eco_${name}_next${bit}_n]
                set cell [take inv $flop_x $flop_y]
                connect $cell A eco_${name}_next${bit}_n
                connect $cell Y $next
                dict incr inverses $inverse
            }
        }
        connect $flop D $next
    }
    dict for {net loads} [dict merge $clears $inverses] {
        if {$loads > 8} { error "changes: $net drives $loads loads" }
    }
}

counter fails $fails_event {nor2 _51442_} {{_51445_ A} {_51489_ B}} [list eco_clear_n $address3 $address1 $address0_n]
counter drops $drop_pulse {flop {}} {{_51492_ B} {_51544_ B}} [list eco_clear_n $address3 $address1_n $address0]

# Nets rerouted beside the change
# A trial route of the changed nets alone, with every other wire held, left router violations against
# these nets' wires at the pins that the change joins (run metal-1, and net13958 once the spares were
# taken by side of the spine). They keep their pins and are routed again with the changed nets.
set beside {
    {_00345_}
    {_00364_}
    {_00388_}
    {_02171_}
    {_20356_}
    {_20370_}
    {_20389_}
    {_20400_}
    {_20405_}
    {_20505_}
    {_20524_}
    {_20551_}
    {_20578_}
    {_20581_}
    {_20745_}
    {_20762_}
    {access_data\[6\]}
    {bat_write_data\[14\]}
    {bat_write_data\[17\]}
    {net10491}
    {net10551}
    {net13889}
    {net13892}
    {net13951}
    {net13958}
    {net16065}
    {net16069}
    {net9983}
    {u_input_path.u_demapper.bat.write_data\[19\]}
    {u_registers.blocks\[13\]}
    {u_registers.blocks\[15\]}
    {u_registers.blocks\[2\]}
    {u_registers.blocks\[8\]}
}
lappend lines "# nets rerouted beside the change"
foreach net $beside {
    if {[$block findNet $net] eq "NULL"} { error "changes: no net $net in the base" }
    lappend lines "reroute $net"
}

# Antenna diodes
# The routed revision left these nets over the antenna ratio after the router's jumpers, so each
# gets the nearest spare diode: a base net's by its loads (run metal-1), and eco_id_read's, about
# 190 um from the decode to the read-back OR, by that OR (after the spares were taken by side of
# the spine).
set diodes [list net16065 [list eco_id_read {*}[place_of $id_or]]]
lappend lines "# spare diodes on nets over the antenna ratio"
foreach entry $diodes {
    lassign $entry name x y
    if {$x eq ""} {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "changes: no net $name in the base" }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [place_of [[$iterm getInst] getName]] x y
            lappend xs $x
            lappend ys $y
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    } elseif {[lsearch -exact $lines "create_net $name"] < 0} {
        error "changes: $name is not a new net of the list"
    }
    set cell [take diode $x $y]
    connect $cell A $name
}

# Write the list
set channel [open $::env(M1_CHANGES_OUT) w]
puts $channel "# Metal revision 1: changed connections of release 1.3's archived database"
puts $channel "# Generated by eco/m1/make_changes.tcl from the archive; the logic is derived by hand there."
puts $channel [join $lines "\n"]
close $channel
puts "changes: [llength [lsearch -all $lines connect*]] connections and [llength [lsearch -all $lines create_net*]] new nets in $::env(M1_CHANGES_OUT)"

# Hand-off views
# Run in openroad with HANDOFF_STEP (abstract, sdc or liberty), HANDOFF_DIR and HANDOFF_WORK. The
# sdc step takes HANDOFF_MODE and the liberty step HANDOFF_CORNER. Every view is made from the
# database and SPEF already copied into the hand-off folder.
set step $::env(HANDOFF_STEP)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set threads [expr {[info exists ::env(HANDOFF_THREADS)] ? $::env(HANDOFF_THREADS) : 2}]
set database $handoff_dir/9_final.odb
file mkdir $handoff_dir $work_dir

# Rectangles of an area less a set of holes, as {x0 y0 x1 y1} in database units
# The area is cut into horizontal bands at every hole edge, and bands of equal span are joined again.
proc cut_out {area holes} {
    lassign $area ax0 ay0 ax1 ay1
    set edges [list $ay0 $ay1]
    set inside {}
    foreach hole $holes {
        lassign $hole x0 y0 x1 y1
        if {$x1 <= $ax0 || $x0 >= $ax1 || $y1 <= $ay0 || $y0 >= $ay1} continue
        set hole [list [expr {max($x0, $ax0)}] [expr {max($y0, $ay0)}] [expr {min($x1, $ax1)}] [expr {min($y1, $ay1)}]]
        lappend inside $hole
        lappend edges [lindex $hole 1] [lindex $hole 3]
    }
    set inside [lsort -integer -index 1 $inside]
    set edges [lsort -integer -unique $edges]
    set open {}
    set rects {}
    foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
        set spans {}
        foreach hole $inside {
            lassign $hole x0 y0 x1 y1
            if {$y0 >= $high} break
            if {$y1 >= $high} { lappend spans [list $x0 $x1] }
        }
        set x $ax0
        set band {}
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span x0 x1
            if {$x0 > $x} { lappend band [list $x $x0] }
            set x [expr {max($x, $x1)}]
        }
        if {$x < $ax1} { lappend band [list $x $ax1] }
        set next {}
        foreach span $band {
            if {[dict exists $open $span] && [lindex [dict get $open $span] 3] == $low} {
                dict set next $span [lreplace [dict get $open $span] 3 3 $high]
                dict unset open $span
            } else {
                dict set next $span [list [lindex $span 0] $low [lindex $span 1] $high]
            }
        }
        dict for {span rect} $open { lappend rects $rect }
        set open $next
    }
    dict for {span rect} $open { lappend rects $rect }
    return $rects
}

# Shapes of a net on the given layers as {layer x0 y0 x1 y1}, via cuts and enclosures included
proc net_shapes {net layers} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                set layer [[$sbox getTechLayer] getName]
                if {$layer in $layers} { lappend shapes [list $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] }
                continue
            }
            set via [$sbox getTechVia]
            if {$via eq "NULL"} { set via [$sbox getBlockVia] }
            lassign [$sbox getViaXY] x y
            foreach box [$via getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ni $layers} continue
                lappend shapes [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $shapes }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia]} {
                set layer [[$shape getTechLayer] getName]
                if {$layer in $layers} { lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] }
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
            set y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
            foreach box [$via getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ni $layers} continue
                lappend shapes [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        }
    }
    return $shapes
}

# Hard placement blockage that marks the keep-out
proc find_keepout {block} {
    set found {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} { lappend found $blockage }
    }
    if {[llength $found] != 1} { error "expected one hard placement blockage for the keep-out, found [llength $found]" }
    set box [[lindex $found 0] getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

if {$step eq "abstract"} {
    set_thread_count $threads
    read_db $database
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set die_box [$block getDieArea]
    set die_x [$die_box xMin]
    set die_y [$die_box yMin]
    set die [list 0 0 [expr {[$die_box xMax] - $die_x}] [expr {[$die_box yMax] - $die_y}]]
    set keepout [find_keepout $block]
    set keepout [list [expr {[lindex $keepout 0] - $die_x}] [expr {[lindex $keepout 1] - $die_y}] \
        [expr {[lindex $keepout 2] - $die_x}] [expr {[lindex $keepout 3] - $die_y}]]
    proc um {value} { return [format %.3f [expr {$value / double($::dbu)}]] }
    proc rect_text {rect} { return "RECT [join [lmap value $rect { um $value }]] ;" }
    puts "abstract: $database, die [um [lindex $die 2]] x [um [lindex $die 3]] um"

    # Collect the pins in die coordinates
    set pins {}
    set pin_holes {}
    foreach bterm [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getBTerms]] {
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                set rect [list [expr {[$box xMin] - $die_x}] [expr {[$box yMin] - $die_y}] \
                    [expr {[$box xMax] - $die_x}] [expr {[$box yMax] - $die_y}]]
                lappend boxes [list [$layer getName] $rect]
                set space [$layer getSpacing]
                dict lappend pin_holes [$layer getName] [list [expr {[lindex $rect 0] - $space}] [expr {[lindex $rect 1] - $space}] \
                    [expr {[lindex $rect 2] + $space}] [expr {[lindex $rect 3] + $space}]]
            }
        }
        if {![llength $boxes]} { error "port [$bterm getName] has no pin shape" }
        lappend pins [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] $boxes]
    }

    # Antenna areas of each pin
    # The chip's antenna check sees the block only through its abstract. Each pin carries the gate and
    # diffusion areas that its net reaches inside the block, summed from the kit's cell and SRAM views,
    # and the block's own metal area on the net for each layer, counted over its wire and via pad
    # shapes, overlaps included.
    set kit_lefs [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef]
    foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
        if {![string match RM_IHPSG13_* $master]} continue
        set file $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$master.lef
        if {![file exists $file]} { set file $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/$master.lef }
        lappend kit_lefs $file
    }
    set pin_areas {}
    foreach file $kit_lefs {
        set channel [open $file]
        set macro ""
        set pin ""
        foreach line [split [read $channel] "\n"] {
            if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
                set pin ""
            } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
                set pin ""
            } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+(\S+)} $line -> kind value]} {
                dict set pin_areas $macro/$pin $kind [expr {([dict exists $pin_areas $macro/$pin $kind] ? \
                    [dict get $pin_areas $macro/$pin $kind] : 0.0) + $value}]
            }
        }
        close $channel
    }
    if {![dict size $pin_areas]} { error "no antenna areas read from $kit_lefs" }
    set metal_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
    set antennas {}
    set gated 0
    set diffused 0
    foreach pin $pins {
        set bterm [$block findBTerm [lindex $pin 0]]
        set net [$bterm getNet]
        if {$net eq "NULL" || [lindex $pin 2] ne "SIGNAL"} continue
        set gate 0.0
        set diff 0.0
        foreach iterm [$net getITerms] {
            set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
            if {![dict exists $pin_areas $key]} continue
            if {[dict exists $pin_areas $key GATE]} { set gate [expr {$gate + [dict get $pin_areas $key GATE]}] }
            if {[dict exists $pin_areas $key DIFF]} { set diff [expr {$diff + [dict get $pin_areas $key DIFF]}] }
        }
        set metal {}
        foreach shape [net_shapes $net $metal_layers] {
            lassign $shape layer x0 y0 x1 y1
            dict set metal $layer [expr {([dict exists $metal $layer] ? [dict get $metal $layer] : 0.0) + \
                double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
        }
        dict set antennas [lindex $pin 0] [list $gate $diff $metal]
        if {$gate > 0} { incr gated }
        if {$diff > 0} { incr diffused }
    }
    puts "abstract: antenna areas on [dict size $antennas] signal pins, $gated with gate area and $diffused with diffusion area"

    # Leave the reserved Metal5 tracks free
    # A feedthrough of minimum width on a reserved track must keep the minimum spacing to the block,
    # and the rule report holds every block shape at least that far off. The obstruction around the
    # corridors therefore carries DESIGNRULEWIDTH of one minimum wire, so that a router asks the
    # minimum spacing of it and the corridor stays usable.
    set metal5 [$tech findLayer Metal5]
    set pitch [expr {round(2.1 * $dbu)}]
    set clearance [expr {[$metal5 getWidth] / 2 + [$metal5 getSpacing]}]
    set corridors {}
    for {set y 0} {$y <= [lindex $die 3]} {incr y $pitch} {
        lappend corridors [list 0 [expr {$y - $clearance}] [lindex $die 2] [expr {$y + $clearance}]]
    }
    puts "abstract: [llength $corridors] reserved Metal5 tracks left free, [um [expr {2 * $clearance}]] um corridors"

    # Obstruct each layer
    # Metal1 to Metal3 are obstructed over the whole die, keep-out included, apart from the pin
    # openings. Metal4 and Metal5 are free over the keep-out, where only the block's own shapes
    # are obstructed, so the chip can route over it. TopMetal1 holds the supply pins.
    set rule_width {}
    set obstructions {}
    dict set obstructions Metal1 [list $die]
    foreach layer {Metal2 Metal3} {
        dict set obstructions $layer [cut_out $die [expr {[dict exists $pin_holes $layer] ? [dict get $pin_holes $layer] : {}}]]
        dict set rule_width $layer [[$tech findLayer $layer] getWidth]
    }
    dict set obstructions Metal4 [cut_out $die [list $keepout]]
    dict set obstructions Metal5 [cut_out $die [concat $corridors [list $keepout]]]
    dict set rule_width Metal5 [$metal5 getWidth]
    foreach layer {Metal4 Metal5} {
        if {[dict exists $pin_holes $layer]} { error "pins on $layer are not opened in the abstract" }
    }

    # Obstruct the block's own shapes over the keep-out
    # TopMetal1 shapes outside the supply pins are obstructed too, less any part that lies on a pin.
    lassign $keepout kx0 ky0 kx1 ky1
    set upper_layers {Metal4 Via4 Metal5 TopVia1}
    set top_pins {}
    foreach pin $pins {
        foreach box [lindex $pin 3] {
            if {[lindex $box 0] eq "TopMetal1"} { lappend top_pins [lindex $box 1] }
        }
    }
    set own {}
    foreach net [$block getNets] {
        foreach shape [net_shapes $net [concat $upper_layers TopMetal1]] {
            lassign $shape layer x0 y0 x1 y1
            set rect [list [expr {$x0 - $die_x}] [expr {$y0 - $die_y}] [expr {$x1 - $die_x}] [expr {$y1 - $die_y}]]
            if {$layer eq "TopMetal1"} {
                foreach piece [cut_out $rect $top_pins] { dict set own [list $layer {*}$piece] 1 }
                continue
            }
            lassign $rect x0 y0 x1 y1
            set x0 [expr {max($x0, $kx0)}]
            set y0 [expr {max($y0, $ky0)}]
            set x1 [expr {min($x1, $kx1)}]
            set y1 [expr {min($y1, $ky1)}]
            if {$x0 < $x1 && $y0 < $y1} { dict set own [list $layer $x0 $y0 $x1 $y1] 1 }
        }
    }
    lappend upper_layers TopMetal1
    set own_shapes {}
    foreach shape [dict keys $own] { dict lappend own_shapes [lindex $shape 0] [lrange $shape 1 end] }
    foreach layer $upper_layers {
        set count [expr {[dict exists $own_shapes $layer] ? [llength [dict get $own_shapes $layer]] : 0}]
        puts "abstract: $count block shapes obstructed on $layer [expr {$layer eq "TopMetal1" ? "outside the pins" : "over the keep-out"}]"
    }

    # Write the abstract
    set lef_file $handoff_dir/rxfec.lef
    set channel [open $lef_file w]
    puts $channel "VERSION 5.8 ;"
    puts $channel "BUSBITCHARS \"\[\]\" ;"
    puts $channel "DIVIDERCHAR \"/\" ;"
    puts $channel "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
    puts $channel "MACRO rxfec"
    puts $channel "  CLASS BLOCK ;"
    puts $channel "  ORIGIN 0 0 ;"
    puts $channel "  FOREIGN rxfec 0 0 ;"
    puts $channel "  SIZE [um [lindex $die 2]] BY [um [lindex $die 3]] ;"
    foreach pin $pins {
        lassign $pin name direction use boxes
        puts $channel "  PIN $name"
        puts $channel "    DIRECTION $direction ;"
        puts $channel "    USE $use ;"
        if {[dict exists $antennas $name]} {
            lassign [dict get $antennas $name] gate diff metal
            set pin_layer [lindex $boxes 0 0]
            foreach layer $metal_layers {
                if {[dict exists $metal $layer]} {
                    puts $channel "    ANTENNAPARTIALMETALAREA [format %.4f [dict get $metal $layer]] LAYER $layer ;"
                }
            }
            if {$diff > 0} { puts $channel "    ANTENNADIFFAREA [format %.4f $diff] LAYER $pin_layer ;" }
            if {$gate > 0} {
                puts $channel "    ANTENNAMODEL OXIDE1 ;"
                puts $channel "      ANTENNAGATEAREA [format %.4f $gate] LAYER $pin_layer ;"
            }
        }
        puts $channel "    PORT"
        foreach box $boxes {
            lassign $box layer rect
            puts $channel "      LAYER $layer ;"
            puts $channel "        [rect_text $rect]"
        }
        puts $channel "    END"
        puts $channel "  END $name"
    }
    puts $channel "  OBS"
    set count 0
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        set width [expr {[dict exists $rule_width $layer] ? " DESIGNRULEWIDTH [um [dict get $rule_width $layer]]" : ""}]
        puts $channel "    LAYER $layer$width ;"
        foreach rect [dict get $obstructions $layer] {
            puts $channel "      [rect_text $rect]"
            incr count
        }
    }
    foreach layer $upper_layers {
        if {![dict exists $own_shapes $layer]} continue
        puts $channel "    LAYER $layer ;"
        foreach rect [dict get $own_shapes $layer] {
            puts $channel "      [rect_text $rect]"
            incr count
        }
    }
    puts $channel "  END"
    puts $channel "END rxfec\n\nEND LIBRARY"
    close $channel
    puts "abstract: [llength $pins] pins and $count obstruction rectangles written to $lef_file"

    # Collect the track blockages as the flow placed them
    set routing {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        lappend routing [list [[$box getTechLayer] getName] [expr {[$box xMin] - $die_x}] [expr {[$box yMin] - $die_y}] \
            [expr {[$box xMax] - $die_x}] [expr {[$box yMax] - $die_y}]]
    }
    set routing [lsort -integer -index 2 [lsort -index 0 $routing]]
    set reserved [llength [lsearch -all -index 0 $routing Metal5]]
    if {$reserved != [llength $corridors]} {
        error "the database blocks $reserved Metal5 tracks, but the die has [llength $corridors] reserved tracks"
    }
    foreach layer {Metal1 Metal2 Metal3} {
        if {[lsearch -exact $routing [list $layer {*}$keepout]] < 0} { error "the keep-out has no $layer blockage" }
    }

    # Write the blockages as DEF
    set def_file $handoff_dir/rxfec_blockages.def
    set channel [open $def_file w]
    puts $channel "VERSION 5.8 ;"
    puts $channel "DIVIDERCHAR \"/\" ;"
    puts $channel "BUSBITCHARS \"\[\]\" ;"
    puts $channel "DESIGN rxfec ;"
    puts $channel "UNITS DISTANCE MICRONS $dbu ;"
    puts $channel "DIEAREA ( 0 0 ) ( [lindex $die 2] [lindex $die 3] ) ;\n"
    puts $channel "BLOCKAGES [expr {[llength $routing] + 1}] ;"
    puts $channel "  - PLACEMENT RECT ( [lindex $keepout 0] [lindex $keepout 1] ) ( [lindex $keepout 2] [lindex $keepout 3] ) ;"
    foreach blockage $routing {
        lassign $blockage layer x0 y0 x1 y1
        puts $channel "  - LAYER $layer RECT ( $x0 $y0 ) ( $x1 $y1 ) ;"
    }
    puts $channel "END BLOCKAGES\n\nEND DESIGN"
    close $channel

    # Write the blockages as OpenROAD commands
    set tcl_file $handoff_dir/rxfec_blockages.tcl
    set channel [open $tcl_file w]
    puts $channel "# rxfec keep-out and reserved Metal5 tracks"
    puts $channel "# Coordinates are in um from the die's lower left corner."
    puts $channel "\n# Keep-out"
    puts $channel "create_blockage -region {[join [lmap value $keepout { um $value }]]}"
    foreach blockage $routing {
        lassign $blockage layer x0 y0 x1 y1
        if {$layer eq "Metal5"} continue
        puts $channel "create_obstruction -layer $layer -region {[um $x0] [um $y0] [um $x1] [um $y1]}"
    }
    puts $channel "\n# Reserved Metal5 tracks"
    foreach blockage $routing {
        lassign $blockage layer x0 y0 x1 y1
        if {$layer ne "Metal5"} continue
        puts $channel "create_obstruction -layer $layer -region {[um $x0] [um $y0] [um $x1] [um $y1]}"
    }
    close $channel
    puts "blockages: keep-out and [llength $routing] routing blockages ($reserved reserved Metal5 tracks) written to $def_file and $tcl_file"

} elseif {$step eq "sdc"} {
    # Read the mode's constraints as sign-off reads them, after the parasitics
    set mode $::env(HANDOFF_MODE)
    source flow/setup.tcl
    set_thread_count $threads
    read_db $database
    foreach corner {slow fast} {
        read_spef -corner $corner $handoff_dir/rxfec_$corner.spef
    }
    set ::clock_tree_built 1
    set ::SIGNOFF_MODE $mode
    read_sdc constraints/rxfec_$mode.sdc
    write_sdc -no_timestamp -digits 4 $handoff_dir/rxfec_$mode.sdc
    puts "sdc: $mode mode written to $handoff_dir/rxfec_$mode.sdc"

} elseif {$step eq "liberty"} {
    # Read one corner only
    # With both corners loaded, the fast model took the slow clock-to-output, so the session reads
    # the one corner's cell and SRAM views and its own SPEF.
    set corner $::env(HANDOFF_CORNER)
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
    read_db $database

    # Read the hand-off's function-mode constraints without their driving cells
    # OpenSTA can't remove a driving cell once it is set, and the model counts the driver's delay into
    # every input arc. The session therefore reads the written function-mode SDC less its
    # set_driving_cell lines, and the constraints as read are checked to hold no driving cell.
    set channel [open $handoff_dir/rxfec_func.sdc]
    set lines [split [read $channel] "\n"]
    close $channel
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
    set dropped [expr {[llength $lines] - [llength $kept]}]
    set model_sdc $work_dir/rxfec_func_${corner}_model.sdc
    set channel [open $model_sdc w]
    puts -nonewline $channel [join $kept "\n"]
    close $channel
    read_sdc $model_sdc
    write_sdc -no_timestamp $work_dir/rxfec_func_${corner}_model_read.sdc
    set channel [open $work_dir/rxfec_func_${corner}_model_read.sdc]
    set read_back [read $channel]
    close $channel
    if {[regexp -line {^\s*set_driving_cell\s.*$} $read_back line]} { error "the model's constraints still set a driving cell: $line" }
    puts "liberty: $corner corner, $dropped set_driving_cell lines left out of the function-mode constraints"
    read_spef $handoff_dir/rxfec_$corner.spef

    write_timing_model -library_name rxfec_$corner -cell_name rxfec $handoff_dir/rxfec_$corner.lib
    puts "liberty: timing model written to $handoff_dir/rxfec_$corner.lib"

    # Record the registers' mean clock arrival
    # The port budgets count from this arrival, while the model's arcs count from its clock pins.
    source /opt/signoff/sdc.tcl
    set channel [open $handoff_dir/rxfec_${corner}_arrival.txt w]
    puts $channel "# rxfec mean clock arrival at the registers, $corner corner (ns)"
    foreach clock {core_clk ring_clk} {
        set arrival [mean_clock_arrival $clock]
        puts $channel [format "%s %.4f" $clock $arrival]
        puts [format "liberty: %s mean arrival %.3f ns at the %s corner" $clock $arrival $corner]
    }
    close $channel

} else {
    error "HANDOFF_STEP must be abstract, sdc or liberty"
}

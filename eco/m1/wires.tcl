# Metal revision wire helpers

# Write every net's wire, one line a net, sorted by name
# Each line holds the net's routed shapes as the path iterator gives them (layer and box of a segment,
# name and box of a via), then the wire's encoding word by word. The iterator leaves out the router's
# patches (RECT in the DEF), which the encoding keeps, so two equal dumps mean bit-equal wires. Supply
# nets are written by their special boxes.
proc dump_wires {file} {
    set lines {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [[ord::get_db_block] getNets] {
        set shapes {}
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                    lappend shapes "[$via getName] [$sbox getViaXY]"
                } else {
                    lappend shapes "[[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]"
                }
            }
        }
        set wire [$net getWire]
        set words {}
        if {$wire ne "NULL"} {
            $paths begin $wire
            while {[$paths getNextPath $path]} {
                while {[$paths getNextShape $path_shape]} {
                    set shape [$path_shape cget -shape]
                    if {[$shape isVia]} {
                        set via [$shape getTechVia]
                        if {$via eq "NULL"} { set via [$shape getVia] }
                        lappend shapes "[$via getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
                    } else {
                        lappend shapes "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
                    }
                }
            }
            set length [$wire length]
            for {set i 0} {$i < $length} {incr i} { lappend words [$wire getOpcode $i]:[$wire getData $i] }
        }
        lappend lines [list [$net getName] [lsort $shapes] $words]
    }
    set channel [open $file w]
    foreach line [lsort -index 0 $lines] { puts $channel $line }
    close $channel
    return [llength $lines]
}

# Write every cell's master, place, orientation and status, fillers included
proc dump_cells {file} {
    set lines {}
    foreach inst [[ord::get_db_block] getInsts] {
        lappend lines [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    set channel [open $file w]
    foreach line [lsort -index 0 $lines] { puts $channel $line }
    close $channel
    return [llength $lines]
}

# Compare two dumps, leaving out the named lines
# Returns the names whose lines differ or are missing on one side.
proc compare_dumps {before after skip} {
    set table {}
    foreach {file side} [list $before 0 $after 1] {
        set channel [open $file]
        while {[gets $channel line] >= 0} {
            set name [lindex $line 0]
            if {[dict exists $skip $name]} continue
            dict set table $name $side $line
        }
        close $channel
    }
    set differ {}
    dict for {name sides} $table {
        if {![dict exists $sides 0] || ![dict exists $sides 1] || [dict get $sides 0] ne [dict get $sides 1]} {
            lappend differ $name
        }
    }
    return $differ
}

# Hold a net as special wiring
# The net's segments, vias and patches become special boxes, and its wire is destroyed. The router
# treats special wiring as fixed and routes no special net. The patches come from read_def_patches,
# since the path iterator does not give them.
proc hold_as_special {net patches} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {![$shape isVia]} {
                    odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                    continue
                }
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
                set y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
                odb::dbSBox_create $swire $via $x $y NONE
            }
        }
        set tech [ord::get_db_tech]
        foreach patch $patches {
            lassign $patch layer x0 y0 x1 y1
            odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    foreach iterm [$net getITerms] { $iterm setSpecial }
}

# Read the router's routes of some nets from a DEF
# Returns a dictionary from net name to a list of paths. A path is its layer followed by items:
# {point x y}, {point x y extension}, {via name} and {rect dx1 dy1 dx2 dy2}. Any other word in a
# route stops the reader.
proc read_def_routes {file names} {
    set wanted {}
    foreach name $names { dict set wanted $name 1 }
    set routes {}
    set channel [open $file]
    set section ""
    set current ""
    set text ""
    while {[gets $channel line] >= 0} {
        if {$section eq ""} {
            if {[regexp {^NETS \d+ ;} $line]} { set section nets }
            continue
        }
        if {[regexp {^END NETS} $line]} break
        if {$current eq ""} {
            if {![regexp {^\s*- (\S+)} $line -> name]} continue
            if {![dict exists $wanted $name]} continue
            set current $name
            set text ""
        }
        append text " " $line
        if {[regexp {;\s*$} $line]} {
            dict set routes $current [parse_def_route $current $text]
            set current ""
        }
    }
    close $channel
    if {$section eq ""} { error "eco: no NETS section in $file" }
    foreach name $names {
        if {![dict exists $routes $name]} { error "eco: net $name is not in $file" }
    }
    return $routes
}

proc parse_def_route {name text} {
    if {![regexp {\+ ROUTED (.*);\s*$} $text -> route]} { return {} }
    set words [regexp -all -inline {\S+} $route]
    set paths {}
    set path {}
    set x ""
    set y ""
    set count [llength $words]
    for {set i 0} {$i < $count} {incr i} {
        set word [lindex $words $i]
        if {$word eq "NEW"} {
            if {[llength $path]} { lappend paths $path }
            set path [list [lindex $words [incr i]]]
        } elseif {![llength $path]} {
            set path [list $word]
        } elseif {$word eq "("} {
            set end [lsearch -start $i $words ")"]
            set values [lrange $words [expr {$i + 1}] [expr {$end - 1}]]
            set i $end
            if {[lindex $values 0] ne "*"} { set x [lindex $values 0] }
            if {[lindex $values 1] ne "*"} { set y [lindex $values 1] }
            lappend path [list point $x $y {*}[lrange $values 2 end]]
        } elseif {$word eq "RECT"} {
            if {[lindex $words [expr {$i + 1}]] ne "(" || [lindex $words [expr {$i + 6}]] ne ")"} {
                error "eco: unread RECT in the route of $name"
            }
            lappend path [list rect {*}[lrange $words [expr {$i + 2}] [expr {$i + 5}]]]
            incr i 6
        } elseif {[regexp {^[A-Za-z]\w*$} $word] && ![regexp {^(TAPER|TAPERRULE|STYLE|MASK|VIRTUAL|SHAPE|FIXED|COVER|NOSHIELD)$} $word]} {
            lappend path [list via $word]
        } else {
            error "eco: unread word $word in the route of $name"
        }
    }
    if {[llength $path]} { lappend paths $path }
    return $paths
}

# Read the router's patches of every net from a DEF
# Returns a dictionary from net name to patches {layer x0 y0 x1 y1}. A
# patch is placed relative to the last point of its path.
proc read_def_patches {file} {
    set patches {}
    set channel [open $file]
    set section ""
    set name ""
    set text ""
    while {[gets $channel line] >= 0} {
        if {$section eq ""} {
            if {[regexp {^NETS \d+ ;} $line]} { set section nets }
            continue
        }
        if {[regexp {^END NETS} $line]} break
        if {$name eq "" && [regexp {^\s*- (\S+)} $line -> name]} { set text "" }
        append text " " $line
        if {![regexp {;\s*$} $line]} continue
        if {[string first " RECT " $text] >= 0} {
            foreach path [parse_def_route $name $text] {
                set x ""
                set y ""
                foreach item [lrange $path 1 end] {
                    switch [lindex $item 0] {
                        point { lassign $item kind x y }
                        rect {
                            lassign $item kind dx0 dy0 dx1 dy1
                            dict lappend patches $name \
                                [list [lindex $path 0] [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
                        }
                    }
                }
            }
        }
        set name ""
    }
    close $channel
    if {$section eq ""} { error "eco: no NETS section in $file" }
    return $patches
}

# Build a net's wire from routes read by read_def_routes
# Vias are looked up in the technology and then among the block's own vias by name. A via that the
# scratch session's router made and that this database lacks stops the splice.
proc build_wire {net paths} {
    set tech [ord::get_db_tech]
    set block [ord::get_db_block]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach path $paths {
        set layer [$tech findLayer [lindex $path 0]]
        if {$layer eq "NULL"} { error "eco: no layer [lindex $path 0] for the route of [$net getName]" }
        $encoder newPath $layer ROUTED
        foreach item [lrange $path 1 end] {
            switch [lindex $item 0] {
                point { $encoder addPoint {*}[lrange $item 1 end] }
                rect { $encoder addRect {*}[lrange $item 1 end] }
                via {
                    set name [lindex $item 1]
                    set via [$tech findVia $name]
                    if {$via ne "NULL"} {
                        $encoder addTechVia $via
                    } elseif {[set via [$block findVia $name]] ne "NULL"} {
                        $encoder addVia $via
                    } else {
                        error "eco: the route of [$net getName] uses via $name, which the database lacks"
                    }
                }
            }
        }
    }
    $encoder end
    return $wire
}

# Routed layout picture shapes

# Write die, SRAMs, cells, keep-out and the clock nets' wires as rectangles in um for
# scripts/layout_image.py. Clock wire is split by layer, so the picture shows the trunk's layers.
read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc rectangle {channel kind x0 y0 x1 y1} {
    puts $channel [format "%s %.2f %.2f %.2f %.2f" $kind [expr {$x0 / $::dbu}] [expr {$y0 / $::dbu}] \
        [expr {$x1 / $::dbu}] [expr {$y1 / $::dbu}]]
}
proc box_rectangle {channel kind box} {
    rectangle $channel $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set channel [open $::env(IMAGE_SHAPES) w]
box_rectangle $channel die [$block getDieArea]
foreach blockage [$block getBlockages] { box_rectangle $channel keepout [$blockage getBBox] }
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        box_rectangle $channel macro [$inst getBBox]
    } elseif {![string match sg13g2_fill* [$master getName]]} {
        box_rectangle $channel cell [$inst getBBox]
    }
}

# Draw the clock nets' wire segments, without vias
# With IMAGE_NETS, a file of net names, those nets are drawn instead, as a revision's nets.
set marked {}
if {[info exists ::env(IMAGE_NETS)]} {
    set names [open $::env(IMAGE_NETS)]
    foreach name [split [string trim [read $names]] "\n"] { dict set marked $name 1 }
    close $names
}
set segments 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[dict size $marked]} {
        if {![dict exists $marked [$net getName]]} continue
    } elseif {[$net getSigType] ne "CLOCK"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} continue
            set layer [[$shape getTechLayer] getName]
            set kind [expr {$layer in {Metal4 Metal5} ? "clock_[string tolower $layer]" : "clock_low"}]
            if {[dict size $marked]} { set kind revision }
            rectangle $channel $kind [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            incr segments
        }
    }
}
close $channel
if {!$segments} { error "no routed wire to draw in $::env(IMAGE_DB)" }
puts "routed picture: $segments wire segments written to $::env(IMAGE_SHAPES)"

# Layout picture shapes

# Write die, SRAMs, cells, spare cells, keep-out and pins as rectangles in um for scripts/layout_image.py.
read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc rectangle {channel kind box} {
    puts $channel [format "%s %.2f %.2f %.2f %.2f" $kind [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] \
        [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]]
}
set channel [open $::env(IMAGE_SHAPES) w]
rectangle $channel die [$block getDieArea]
foreach blockage [$block getBlockages] { rectangle $channel keepout [$blockage getBBox] }
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match spare_* [$inst getName]]} {
        set kind spare
    } elseif {[string match sg13g2_*df* [$master getName]]} {
        set kind flop
    } else {
        set kind cell
    }
    rectangle $channel $kind [$inst getBBox]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] { rectangle $channel pin [$pin getBBox] }
}
close $channel
puts "layout picture: shapes written to $::env(IMAGE_SHAPES)"

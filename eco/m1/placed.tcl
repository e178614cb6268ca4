# Placed view of metal revision 1
# The floorplan check reads placed databases only, so a copy of the revision is written without its
# wires and filler cells. Every other cell keeps its place.
read_db $::env(M1_ROUTED_DB)
set block [ord::get_db_block]

# Drop the wires
set wired 0
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr wired
}

# Drop the filler cells
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}} continue
    odb::dbInst_destroy $inst
    incr fillers
}

write_db $::env(M1_PLACED_DB)
puts "placed view: wires of $wired nets and $fillers filler cells left out of $::env(M1_PLACED_DB)"

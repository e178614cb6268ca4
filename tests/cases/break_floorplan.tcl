# Deliberately broken floorplan for the floorplan check
source flow/setup.tcl
source flow/lib.tcl
read_db $flow_dir/4_stitch.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Turn an SRAM by 90 degrees
set bat [dict get [find_macros] bat]
$bat setPlacementStatus PLACED
$bat setOrient R90
$bat setPlacementStatus FIRM

# Move a standard cell into the keep-out
# Spares are passed over here and below, since they are fixed and their tie nets held.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]} break
}
$inst setLocation [expr {[$die xMax] - 50 * $dbu}] [expr {[$die yMax] - 50 * $dbu}]
puts "fault: [$inst getName] moved into the keep-out"

# Move dec_valid to the west edge
place_pin -pin_name dec_valid -layer Metal3 -location {0 420.0} -pin_size {1.0 0.2} -force_to_die_boundary

# Unblock one reserved Metal5 track
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "Metal5"} {
        odb::dbObstruction_destroy $obstruction
        break
    }
}

# Cut a scan chain
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data ne "NULL" && [$scan_data getNet] ne "NULL" && ![string match spare_* [$inst getName]]} break
}
$scan_data disconnect
puts "fault: scan data of [$inst getName] cut"

# Unhook a supply pin
[$inst findITerm VDD] disconnect

file mkdir $flow_dir/faults
write_db $flow_dir/faults/broken.odb

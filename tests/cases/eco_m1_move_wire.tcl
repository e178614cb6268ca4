# Planted fault for the metal revision's script
# Sourced by eco/m1/eco.tcl through M1_FAULT_TCL once the changed nets are wired. One clock trunk net,
# which no change names, gets its first segment 0.1 um longer, so the comparison with the base must stop.
lassign [trace_clock_trunk] fault_trunk
set fault_net [lindex $fault_trunk 0]
set fault_name [$fault_net getName]
set fault_paths [dict get [read_def_routes $flow_dir/eco_patched.def [list $fault_name]] $fault_name]
set fault_path [lindex $fault_paths 0]
set fault_first [lindex $fault_path 1]
set fault_last [lindex $fault_path end]
if {[lindex $fault_first 0] ne "point" || [lindex $fault_last 0] ne "point" || [llength $fault_path] != 3} {
    error "fault: the first path of $fault_name is not one segment"
}
set fault_axis [expr {[lindex $fault_first 1] != [lindex $fault_last 1] ? 1 : 2}]
set fault_step [expr {[lindex $fault_last $fault_axis] > [lindex $fault_first $fault_axis] ? 100 : -100}]
lset fault_path end $fault_axis [expr {[lindex $fault_last $fault_axis] + $fault_step}]
lset fault_paths 0 $fault_path
odb::dbWire_destroy [$fault_net getWire]
build_wire $fault_net $fault_paths
puts "fault: first segment of clock trunk net $fault_name made 0.1 um longer"

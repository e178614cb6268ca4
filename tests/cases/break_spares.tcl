# Spares moved, resized, unclocked and removed for the spare and clock reports
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set site [[[lindex [$block getRows] 0] getSite] getWidth]

# Find the ring node's flops' median and the groups within 150 um of it
set unit u_ring_node
set xs {}
set ys {}
set members {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[regexp {^spare_(?:tie_)?(g\d+)_} $name -> group]} {
        dict lappend members $group $inst
    } elseif {[string match $unit.* $name] && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}
if {![llength $xs]} { error "break spares: no $unit flops in $::env(SPARE_DB)" }
set ux [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
set uy [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
set reach [expr {150 * [$block getDbUnitsPerMicron]}]
set removed {}
dict for {group insts} $members {
    set boxes [lmap inst $insts { $inst getBBox }]
    set gx [expr {([tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] + [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]) / 2}]
    set gy [expr {([tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] + [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]) / 2}]
    if {hypot($gx - $ux, $gy - $uy) <= $reach} { lappend removed $group }
}
if {![llength $removed]} { error "break spares: no group within 150 um of $unit" }

# Take the inverter, NAND2 and flop of the first group that stays
set groups [lsort [lmap inst [$block getInsts] {
    expr {[regexp {^spare_(g\d+)_inv$} [$inst getName] -> group] && $group ni $removed ? $group : [continue]}
}]]
if {![llength $groups]} { error "break spares: no spare inverter in $::env(SPARE_DB)" }
set group [lindex $groups 0]
set inverter [$block findInst spare_${group}_inv]
set nand [$block findInst spare_${group}_nand2]
set flop [$block findInst spare_${group}_flop]
if {$nand eq "NULL" || $flop eq "NULL"} { error "break spares: no spare_${group}_nand2 or spare_${group}_flop" }

# Move the inverter two sites east
# Its status and mark are lifted for the edit, as a careless script would, and put back.
$inverter setDoNotTouch 0
$inverter setPlacementStatus PLACED
lassign [$inverter getLocation] x y
$inverter setLocation [expr {$x + 2 * $site}] $y
$inverter setPlacementStatus FIRM
$inverter setDoNotTouch 1
puts "fault: [$inverter getName] moved"

# Resize the NAND2
set bigger [[ord::get_db] findMaster sg13g2_nand2_2]
$nand setDoNotTouch 0
if {![$nand swapMaster $bigger]} { error "break spares: [$nand getName] could not take sg13g2_nand2_2" }
$nand setDoNotTouch 1
puts "fault: [$nand getName] resized"

# Take the flop off its clock leaf
[$flop findITerm CLK] disconnect
puts "fault: [$flop getName] unclocked"

# Remove the groups round the ring node with their tie cells and tie nets
# Cells and nets under dont_touch cannot be destroyed or disconnected, so the marks are lifted first.
set tie_nets [lmap net [$block getNets] {
    expr {[regexp {^spare_tienet_(g\d+)_} [$net getName] -> group] && $group in $removed ? $net : [continue]}
}]
foreach net $tie_nets { $net setDoNotTouch 0 }
set cells 0
foreach group $removed {
    foreach inst [dict get $members $group] {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr cells
    }
}
foreach net $tie_nets { odb::dbNet_destroy $net }
puts "fault: $unit groups [join [lsort $removed] ,] removed ($cells cells)"

file mkdir [file dirname $::env(SPARE_BROKEN)]
write_db $::env(SPARE_BROKEN)
puts "break spares: wrote $::env(SPARE_BROKEN)"

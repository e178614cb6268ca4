# Spares moved, resized and unclocked for the spare and clock reports
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set site [[[lindex [$block getRows] 0] getSite] getWidth]

# Take the first group's inverter, NAND2 and flop
set groups [lsort [lmap inst [$block getInsts] {
    expr {[regexp {^spare_(g\d+)_inv$} [$inst getName] -> group] ? $group : [continue]}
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

file mkdir [file dirname $::env(SPARE_BROKEN)]
write_db $::env(SPARE_BROKEN)
puts "break spares: wrote $::env(SPARE_BROKEN)"

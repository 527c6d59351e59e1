# West tile left unmirrored

source [file join [file dirname [info script]] floorplan_damage_common.tcl]

# Turn u_tile0 from MY to R0 in place
set tile [$block findInst u_tile0]
if {$tile eq "NULL" || [$tile getOrient] ne "MY"} {
  error "damage: no mirrored u_tile0"
}
set box [$tile getBBox]
set x [$box xMin]
set y [$box yMin]
set status [$tile getPlacementStatus]
$tile setPlacementStatus PLACED
$tile setOrient R0
$tile setLocation $x $y
set box [$tile getBBox]
if {[$box xMin] != $x || [$box yMin] != $y} {
  $tile setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
}
$tile setPlacementStatus $status
puts "damage: u_tile0 turned from MY to R0"
puts "expect: ^floorplan check: FAIL tile rows: .*u_tile0 is R0, not MY"
save_damage

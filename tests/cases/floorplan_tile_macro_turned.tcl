# Tile macro turned away from its logic column

source [file join [file dirname [info script]] floorplan_damage_common.tcl]

# Unmirror the first mirrored line macro in place, so that its pins face
# away from the column
set victim ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [$inst getOrient] eq "MY"} {
    set victim $inst
    break
  }
}
if {$victim eq ""} {
  error "damage: no mirrored line macro to turn"
}
set box [$victim getBBox]
set x [$box xMin]
set y [$box yMin]
set status [$victim getPlacementStatus]
$victim setPlacementStatus PLACED
$victim setOrient R0
$victim setLocation $x $y
set box [$victim getBBox]
if {[$box xMin] != $x || [$box yMin] != $y} {
  $victim setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
}
$victim setPlacementStatus $status
set name [$victim getName]
puts "damage: $name turned from MY to R0"
puts "expect: ^floorplan check: FAIL macro pins face logic columns: .*[regex_quote [string map {\\ {}} $name]] "
save_damage

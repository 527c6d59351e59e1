# Tile spine port moved to the outer edge

source [file join [file dirname [info script]] floorplan_damage_common.tcl]

# Move ing_valid to the same height on the east edge
set port [$block findBTerm ing_valid]
if {$port eq "NULL" || [llength [$port getBPins]] == 0} {
  error "damage: no placed port ing_valid"
}
set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set layer [[$box getTechLayer] getName]
set width [expr {double([$box xMax] - [$box xMin]) / $dbu}]
set height [expr {double([$box yMax] - [$box yMin]) / $dbu}]
set y [expr {double([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
set die_right [expr {double([[$block getDieArea] xMax]) / $dbu}]
place_pin -pin_name ing_valid -layer $layer -location [list [expr {$die_right - $width / 2.0}] $y] \
  -pin_size [list $width $height] -force_to_die_boundary
puts "damage: ing_valid moved to the east edge at y = $y um on $layer"
puts "expect: ^floorplan check: FAIL pin sides: 1 on the wrong edge: ing_valid on east \\(wants west\\)"
save_damage

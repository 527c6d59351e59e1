# Tile supply strap on M7

source [file join [file dirname [info script]] floorplan_damage_common.tcl]

# Lay a VDD strap on M7 up the middle of the tile
set net [$block findNet VDD]
if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
  error "damage: no special wiring on VDD"
}
set die [$block getDieArea]
set half_width [expr {round(0.272 * $dbu)}]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbSBox_create [lindex [$net getSWires] 0] [[ord::get_db_tech] findLayer M7] \
  [expr {$centre - $half_width}] [$die yMin] [expr {$centre + $half_width}] [$die yMax] STRIPE
set length [expr {double([$die yMax] - [$die yMin]) / $dbu}]
puts [format "damage: VDD strap on M7, 0.544 um wide and %.1f um long, at x = %.3f um" $length [expr {double($centre) / $dbu}]]
puts [format "expect: ^floorplan check: FAIL supply layers: on layers not given to supply here: M7 1 strap, %.1f um \\(stash_tile 1\\)$" $length]
save_damage

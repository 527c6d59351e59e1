# Top supply strap on M6 in the spine

source [file join [file dirname [info script]] floorplan_damage_common.tcl]

# Lay a VSS strap on M6 across the spine at the height of the first row
set west [$block findInst u_tile0]
set east [$block findInst u_tile1]
set net [$block findNet VSS]
if {$west eq "NULL" || $east eq "NULL" || $net eq "NULL" || [llength [$net getSWires]] == 0} {
  error "damage: no u_tile0, u_tile1 or VSS wiring"
}
set x0 [[$west getBBox] xMax]
set x1 [[$east getBBox] xMin]
set y [expr {([[$west getBBox] yMin] + [[$west getBBox] yMax]) / 2}]
set half_width [expr {round(0.144 * $dbu)}]
odb::dbSBox_create [lindex [$net getSWires] 0] [[ord::get_db_tech] findLayer M6] \
  $x0 [expr {$y - $half_width}] $x1 [expr {$y + $half_width}] STRIPE
set length [expr {double($x1 - $x0) / $dbu}]
puts [format "damage: VSS strap on M6 across the spine, %.1f um long, at y = %.3f um" $length [expr {double($y) / $dbu}]]

# Judge it without the listed miss, which would hold the item back
puts "pending: without supply_layers"
puts [format "expect: ^floorplan check: FAIL supply layers: on layers not given to supply here: M6 1 strap, %.1f um \\(spine 1\\); M7 " $length]
save_damage

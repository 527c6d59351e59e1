# PLL keep-out without its placement blockage

source [file join [file dirname [info script]] floorplan_damage_common.tcl]

# Remove every hard placement blockage that touches the PLL's ring
set pll [$block findInst u_pll]
if {$pll eq "NULL"} {
  error "damage: no u_pll"
}
set ring [expr {round(6.0 * $dbu)}]
set pll_box [$pll getBBox]
set removed 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] < [$pll_box xMax] + $ring && [$box xMax] > [$pll_box xMin] - $ring &&
      [$box yMin] < [$pll_box yMax] + $ring && [$box yMax] > [$pll_box yMin] - $ring} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
if {$removed == 0} {
  error "damage: no placement blockage near the PLL"
}
puts "damage: $removed placement blockages removed around u_pll"
puts "expect: ^floorplan check: FAIL PLL placement blockage: "
save_damage

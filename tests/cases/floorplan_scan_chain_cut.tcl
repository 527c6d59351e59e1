# Scan chain cut open

source [file join [file dirname [info script]] floorplan_damage_common.tcl]

# Open the scan input of the first scan flop whose SI is driven
set victim ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  set net [$si getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    set victim $inst
    break
  }
}
if {$victim eq ""} {
  error "damage: no stitched scan flop"
}
[$victim findITerm SI] disconnect
puts "damage: SI of [$victim getName] left open"
puts "expect: ^floorplan check: FAIL scan chains: "
puts "expect: ^floorplan check: FAIL scan flops on chains: "
save_damage

# Scan chain ending on a synchronizer's first stage

source [file join [file dirname [info script]] floorplan_damage_common.tcl]

# Find the flop that drives a scan_out port through buffers and inverters
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set victim ""
foreach port [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {![string match scan_out* [$port getName]] || [$port getNet] eq "NULL"} {
    continue
  }
  set driver [driver_of [$port getNet]]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
      set victim $inst
      break
    }
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
      break
    }
    set next NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [driver_of [$iterm getNet]]
      }
    }
    set driver $next
  }
  if {$victim ne ""} {
    break
  }
}
if {$victim eq ""} {
  error "damage: no scan_out port driven by a scan flop"
}

# Give it the name of a first synchronizer stage
set old_name [$victim getName]
set new_name "u_damage_sync.stage1\$_DFF_P_"
$victim rename $new_name
puts "damage: $old_name renamed $new_name"
puts "expect: ^floorplan check: FAIL scan chain ends: .*u_damage_sync.stage1"
save_damage

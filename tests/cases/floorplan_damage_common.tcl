# Damaged floorplan copy

# Read the good layout
foreach lef $::env(FLOORPLAN_LEFS) {
  read_lef $lef
}
read_def $::env(DAMAGE_IN)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc regex_quote {text} {
  return [regsub -all {[\[\].*+?^$(){}|\\]} $text {\\&}]
}

proc save_damage {} {
  write_def $::env(DAMAGE_OUT)
  puts "damage: wrote $::env(DAMAGE_OUT)"
}

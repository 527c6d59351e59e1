# Tile abstract

source [file join [file dirname [info script]] .. lib views.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
read_db $::env(TILE_DB)

# Block every layer that the tile uses, so that the top routes over it on M7
# only and reaches its pins from the side
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
puts "abstract: $::env(ABSTRACT_LEF) from $::env(TILE_DB)"

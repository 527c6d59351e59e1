# Layout picture

source [file join [file dirname [info script]] views.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
foreach lef [split [string trim [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw the cells and macros with the power grid left out, at 0.1 um a
# pixel unless PICTURE_RESOLUTION names another (the README's picture of
# the top takes 1.5)
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.1}]
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
puts "picture: $::env(PICTURE_PNG)"

# Block views

source [file join [file dirname [info script]] common.tcl]
source [file join $block_dir setup.tcl]

# One corner a session: with several loaded, every view takes the slow
# corner's clock-to-output
set corner $::env(VIEW_CORNER)
read_views $corner
load_stage final
set dir [stage_dir views]
file mkdir $dir

# Constraints without the input drivers, which the model would otherwise
# count into every input arc. The copies go to the views' folder and are
# read in place of the project's files.
proc copy_without_drivers {source target replacements} {
  set handle [open $source]
  set lines [split [read $handle] "\n"]
  close $handle
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      continue
    }
    lappend kept [string map $replacements $line]
  }
  set handle [open $target w]
  puts -nonewline $handle [join $kept "\n"]
  close $handle
}
# Copy each file that a copy sources too, deepest first
proc copy_sdc_tree {source target dir} {
  set replacements {}
  foreach line [split [exec cat $source] "\n"] {
    if {[regexp {^\s*source\s+(\S+\.sdc)\s*$} $line -> included]} {
      set copy [file join $dir [file tail $included]]
      copy_sdc_tree $included $copy $dir
      lappend replacements $included $copy
    }
  }
  copy_without_drivers $source $target $replacements
}
set view_sdc [file join $dir $design_name.sdc]
copy_sdc_tree $flow_sdc $view_sdc $dir
set ::clock_tree_built 1
read_sdc $view_sdc
source $rc_tcl

# Time the extracted wires and write the timing view
extract_parasitics -ext_model_file $rcx_rules -for_timing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set lib [file join $dir ${design_name}_$corner.lib]
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $lib
puts "views: wrote $lib"

# The abstract blocks every layer that the tile uses, so that the top
# routes over it on higher layers only and reaches its pins from the side
if {$corner eq "slow"} {
  set lef [file join $dir $design_name.lef]
  write_abstract_lef -bloat_occupied_layers $lef
  puts "views: wrote $lef"
}

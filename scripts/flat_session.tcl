# Flat session of both levels

# Read a setting from the environment
proc flat_setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  flat_error "environment variable $name is not set"
}

proc flat_error {message} {
  puts "$::flat_name: ERROR $message"
  exit 2
}

proc flat_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    flat_error "cannot read $path (missing or empty)"
  }
  return $path
}

set flat_name [flat_setting FLAT_NAME "flat session"]

if {[catch {
  set flat_corner [flat_setting FLAT_CORNER]
  set flat_top_run [flat_setting FLAT_TOP_RUN]
  set flat_tile_run [flat_setting FLAT_TILE_RUN]
  set flat_work [flat_setting FLAT_WORK]
  set flat_tiles [flat_setting FLAT_TILES 8]
  file mkdir $flat_work

  # Libraries of the corner
  set corner_suffix [dict get {SS SS FF FF TT TT} $flat_corner]
  set pll_view [dict get {SS ss FF ff TT tt} $flat_corner]
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set liberty_files {}
  foreach flavor {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend liberty_files [flat_file $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner_suffix}_nldm_$date.lib.gz]
    }

    # Drop the condition on the clock gates' clock arcs in a run-time copy.
    # OpenSTA passes no rising edge through an ICG whose ENA or SE is held at
    # 1, which would leave every tile register untimed in shift mode.
    set source [flat_file $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner_suffix}_nldm_220123.lib]
    set stream [open $source]
    set text [read $stream]
    close $stream
    set removed [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
    if {$removed == 0} {
      flat_error "no ICG clock arc condition found in $source"
    }
    set copy $flat_work/[file tail $source]
    set stream [open $copy w]
    puts -nonewline $stream $text
    close $stream
    lappend liberty_files $copy
  }
  lappend liberty_files [flat_file $lib_dir/fakeram7_64x256.lib] [flat_file $lib_dir/fakeram7_256x34.lib]
  lappend liberty_files [flat_file [file normalize views/cluster_pll/cluster_pll_$pll_view.lib]]

  # Netlists and parasitics of both levels
  set top_netlist [flat_file $flat_top_run/layout/final.v]
  set tile_netlist [flat_file $flat_tile_run/layout/final.v]
  set top_spef [flat_file [flat_setting FLAT_TOP_SPEF $flat_top_run/parasitics/$flat_corner.spef]]
  set tile_spef [flat_file [flat_setting FLAT_TILE_SPEF $flat_tile_run/parasitics/$flat_corner.spef]]

  set flat_start [clock seconds]
  proc flat_elapsed {} {
    return "[expr {[clock seconds] - $::flat_start}] s"
  }

  puts "$flat_name: corner $flat_corner, [llength $liberty_files] Liberty files"
  suppress_msg 1212
  foreach file $liberty_files {
    read_liberty $file
  }
  puts "$flat_name: top netlist $top_netlist"
  read_verilog $top_netlist
  puts "$flat_name: tile netlist $tile_netlist"
  read_verilog $tile_netlist
  if {![link_design stash_cluster]} {
    flat_error "cannot link stash_cluster"
  }
  puts "$flat_name: linked, [llength [get_cells -hierarchical *]] instances ([flat_elapsed])"

  # Find the tile instances
  set tile_instances [lsort [lmap cell [get_cells -filter "ref_name == stash_tile" *] {get_full_name $cell}]]
  if {[llength $tile_instances] != $flat_tiles} {
    flat_error "found [llength $tile_instances] stash_tile instances ([join $tile_instances {, }]), $flat_tiles expected"
  }

  # Read the parasitics, each tile's under its instance
  puts "$flat_name: top parasitics $top_spef"
  read_spef $top_spef
  foreach instance $tile_instances {
    puts "$flat_name: tile parasitics $tile_spef for $instance"
    read_spef -path $instance $tile_spef
  }
  puts "$flat_name: parasitics read ([flat_elapsed])"
} message]} {
  flat_error "cannot load the design: $message"
}

# Constrain one mode with the top's SDC
proc flat_constrain {mode} {
  set sdc [flat_file constraints/stash_cluster/$mode.sdc]
  set ::clock_tree_built 1
  if {[catch {uplevel #0 [list source $sdc]} message]} {
    flat_error "$sdc: $message"
  }
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  puts "$::flat_name: mode $mode constrained from $sdc ([flat_elapsed])"
}

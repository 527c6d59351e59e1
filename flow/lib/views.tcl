# ASAP7 views

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set tech_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
set tracks_tcl [file join $platform_dir openRoad make_tracks.tcl]
set rc_tcl [file join $platform_dir setRC.tcl]
set rcx_rules [file join $platform_dir rcx_patterns.rules]
set place_site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R

# Cell views of every threshold flavour
set vt_flavors {RVT LVT SLVT}
set cell_lefs {}
foreach flavor {R L SL} {
  lappend cell_lefs [file join $platform_dir lef asap7sc7p5t_28_${flavor}_1x_220121a.lef]
}

# Liberty files of one corner: SS, TT or FF
proc kit_libs {corner} {
  global platform_dir vt_flavors
  set files {}
  foreach group {AO INVBUF OA SIMPLE SEQ} date {211120 220122 211120 211120 220123} {
    foreach flavor $vt_flavors {
      set name asap7sc7p5t_${group}_${flavor}_${corner}_nldm_${date}.lib
      if {$group ne "SEQ"} {
        append name .gz
      }
      lappend files [file join $platform_dir lib NLDM $name]
    }
  }
  return $files
}
set slow_libs [kit_libs SS]
set typical_libs [kit_libs TT]
set fast_libs [kit_libs FF]

# SRAM macros, which have a typical view only
set sram_masters {fakeram7_64x256 fakeram7_256x34}
set sram_lefs {}
set sram_libs {}
foreach master $sram_masters {
  lappend sram_lefs [file join $platform_dir lef $master.lef]
  lappend sram_libs [file join $platform_dir lib NLDM $master.lib]
}

# Cells kept out of every netlist. Fractional-drive cells crowd pin access.
# Flops are limited to the DFFHQN family, whose SDFH twins take their place
# in the scan swap; the Q-output, negative-edge, asynchronous and latch cells
# have no such twin, and the scan cells themselves come only from the swap.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*
}

# Flops and their scan twins, pins D and QN alike
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

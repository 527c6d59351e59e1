# Scan flop swap

# Replace each flop that has a scan twin by that twin under the same name,
# with its scan enable on the named port. The scan inputs stay open until
# the chains are stitched by location after global placement.
proc swap_scan_flops {enable_port} {
  global scan_twins
  set db [ord::get_db]
  set block [ord::get_db_block]
  set port [$block findBTerm $enable_port]
  if {$port eq "NULL"} {
    error "scan: no port $enable_port"
  }
  set enable_net [$port getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $enable_port]
    $port connect $enable_net
  }

  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^([A-Z]+x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> base suffix]} {
      continue
    }
    if {![dict exists $scan_twins $base]} {
      if {[string match DFF* $base]} {
        incr kept
      }
      continue
    }
    set twin [$db findMaster "[dict get $scan_twins $base]_$suffix"]
    if {$twin eq "NULL"} {
      error "scan: no scan twin of $master_name"
    }

    # Note the nets, then rebuild the flop under its own name
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    set name [$inst getName]
    $inst rename "${name}__plain"
    set scan_inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops, $kept other flops without a twin"
}

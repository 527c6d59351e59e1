# Tile floorplan

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width 0.054

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# Zones across the tile, west to east in R0: the spine-edge zone, macro
# columns one and two around logic column A, columns three and four around
# logic column B, and the outer-edge zone. Columns two and three stand back
# to back. The logic columns take what the outline leaves: the bank
# crossbar, the read muxes and most of the response FIFO settle there, while
# the edge zones hold little beyond the port registers and the slot map.
set sram_width 33.25
set spine_zone 20.0
set outer_zone 16.0
set back_gap 1.08
set core_left [lindex $core_area 0]
set core_right [lindex $core_area 2]
set logic_column [expr {($core_right - $core_left - $spine_zone - $outer_zone - 4 * $sram_width - $back_gap) / 2.0}]
set column_x [list [snap [expr {$core_left + $spine_zone}] $site_width]]
lappend column_x [snap [expr {[lindex $column_x 0] + $sram_width + $logic_column}] $site_width]
lappend column_x [snap [expr {[lindex $column_x 1] + $sram_width + $back_gap}] $site_width]
lappend column_x [snap [expr {[lindex $column_x 2] + $sram_width + $logic_column}] $site_width]
puts [format "floorplan: logic columns %.2f um wide, columns at %s um" $logic_column [lmap x $column_x {format %.3f $x}]]

# Macro rows from south to north on a 2.16 um grid, so that the rows of
# cells and the M4 tracks meet the macro pins alike, 0.72 um apart
set row_pitch 47.52
set row_y {}
for {set row 0} {$row < 4} {incr row} {
  lappend row_y [expr {2.16 + $row * $row_pitch}]
}

# Place each line bank by its instance name: banks 0 to 3 (scratchpad) in
# columns one and two, banks 4 to 7 (L2) in columns three and four, one
# bank to a macro row. The low half (bits 255:0) stands west of its logic
# column and is mirrored so that its pins, all on one edge, face the column.
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {u_bank([0-7])\W+u_(low|high)\W} $name -> bank half]} {
    error "floorplan: line macro $name is not in a bank of the tile"
  }
  set column [expr {2 * ($bank / 4) + ($half eq "high")}]
  set orient [expr {$half eq "low" ? "MY" : "R0"}]
  place_macro -macro_name $name -orientation $orient \
    -location [list [lindex $column_x $column] [lindex $row_y [expr {$bank % 4}]]]
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 16} {
  error "floorplan: found $placed line macros, not 16"
}

# Stand the slot map in the spine-edge zone against column one, at mid
# height, with its pins facing the allocator to the west
set slot_maps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x34" && [string match *u_slot_map* [$inst getName]]} {
    lappend slot_maps [$inst getName]
  }
}
if {[llength $slot_maps] != 1} {
  error "floorplan: found [llength $slot_maps] slot map macros, not 1"
}
set slot_map [lindex $slot_maps 0]
set slot_master [[$block findInst $slot_map] getMaster]
set slot_width [expr {double([$slot_master getWidth]) / $dbu}]
set slot_height [expr {double([$slot_master getHeight]) / $dbu}]
set slot_x [snap [expr {[lindex $column_x 0] - 2 * [lindex $macro_halo 0] - $slot_width}] $site_width]
set slot_y [snap [expr {($die_height - $slot_height) / 2.0}] 2.16]
place_macro -macro_name $slot_map -orientation R0 -location [list $slot_x $slot_y]
[$block findInst $slot_map] setPlacementStatus FIRM

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "floorplan: %-40s %s (%.3f %.3f) (%.3f %.3f)" [$inst getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -power VDD -ground VSS

# Power grid: M1 and M2 rails, M5 and M6 straps, pins on M6 for the top.
# The M6 straps are twice as far apart as the M5 ones to leave M6 tracks for
# the buses that cross the macro columns.
set m5_strap {0.12 0.072 5.4 2.7}
set m6_strap {0.288 0.096 10.8 5.4}
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
lassign $m5_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $m6_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Pitch the V5 cuts of the strap crossings as the wide via rule does, 72 nm
# apart. Left to itself pdngen spaces cuts by the LEF's 34 nm, which the
# deck refuses (45 nm) between M6 and M7.
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch {0.096 0.382}

# Join the macros' M4 supply pins to the M5 straps that cross them
define_pdn_grid -name sram -macro -cells {fakeram7_.*} -halo [concat $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

# M6 tracks under the straps, which no pin may take
set strap_band {}
set core_bottom [lindex $core_area 1]
for {set y [expr {$core_bottom + $offset}]} {$y < $die_height} {set y [expr {$y + $pitch}]} {
  lappend strap_band [list [expr {$y - 0.1}] [expr {$y + 2 * $width + $spacing + 0.1}]]
}

# Pins. The top mirrors the west tiles about their y axis (MY), which keeps
# every y, so one order from south to north serves both orientations: the
# spine-edge pins of a mirrored pair meet at equal heights across the spine,
# and the core pins line up with the top's own pins beside each tile. No pin
# stands on the north or south edge, whose order would turn round under MX.
proc interleave {first second} {
  set names {}
  foreach a $first b $second {
    lappend names $a $b
  }
  return $names
}

# Spine edge (west): the ingress and egress data bits side by side, low
# half south and high half north, and between them the narrow ports with
# the clock at mid height
set spine_pins [interleave [lrange [bus_bits ing_data 512] 0 255] [lrange [bus_bits egr_rsp_data 512] 0 255]]
lappend spine_pins cmp_lane0_valid {*}[bus_bits cmp_lane0_handle 32]
lappend spine_pins ing_valid ing_stash {*}[bus_bits ing_handle 32]
lappend spine_pins egr_req_valid egr_req_array {*}[bus_bits egr_req_index 8] egr_rsp_valid
lappend spine_pins rst link_up pm_sleep clk pm_idle rst_done stat_rel_ignored
lappend spine_pins scan_en {*}[bus_bits scan_in 4] {*}[bus_bits scan_out 4]
lappend spine_pins cmp_lane1_valid cmp_lane1_ready {*}[bus_bits cmp_lane1_handle 32]
lappend spine_pins {*}[interleave [lrange [bus_bits ing_data 512] 256 511] [lrange [bus_bits egr_rsp_data 512] 256 511]]

# Outer edge (east): the response data, low half south and high half
# north, with the narrow core ports between them
set outer_pins [lrange [bus_bits core_rsp_data 512] 0 255]
lappend outer_pins core_up core_desc_valid core_desc_ready {*}[bus_bits core_desc_slot 8] {*}[bus_bits core_desc_handle 32]
lappend outer_pins core_fill_valid {*}[bus_bits core_fill_index 8] {*}[bus_bits core_fill_handle 32]
lappend outer_pins core_rd_valid core_rd_ready core_rd_array {*}[bus_bits core_rd_index 8]
lappend outer_pins core_rsp_valid core_rsp_ready
lappend outer_pins core_rel_valid core_rel_ready {*}[bus_bits core_rel_slot 8]
lappend outer_pins {*}[lrange [bus_bits core_rsp_data 512] 256 511]

set pin_low 2.16
set pin_high [expr {$die_height - 2.16}]
place_edge_pins west $spine_pins $pin_low $pin_high {M4 M6} [dict create M6 $strap_band]
place_edge_pins east $outer_pins $pin_low $pin_high {M4 M6} [dict create M6 $strap_band]

# Every signal port must have found its place in the two lists
set listed [concat $spine_pins $outer_pins]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $listed [$bterm getName]] < 0} {
    error "floorplan: port [$bterm getName] has no place on an edge"
  }
}

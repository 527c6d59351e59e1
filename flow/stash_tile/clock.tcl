# Tile clock tree

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Price clock wires as M5, where the tree is routed; the platform's figure
# (51 ohm/um) is nearly three times M5's and overbuilds the tree
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net. Left on it, the tree builder
# would put the macros on a tree of its own making, which it does not time
# against the registers.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_pins $pin
    $pin disconnect
  }
}
puts "clock: [llength $sram_pins] SRAM clock pins held off the register tree"

# Build the register tree within the tile's 40 ps share of the skew budget,
# from SLVT buffers, whose shorter insertion leaves less to the derates
set clock_buffers [lmap name {BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24} {string cat $name _ASAP7_75t_SL}]
clock_tree_synthesis -max_skew 40 -sink_clustering_max_diameter 30 -buf_list $clock_buffers

# Give the SRAMs a balanced tree of their own from a buffer beside the clock
# pin. Its insertion is shorter than the register tree's, so the SRAMs are
# clocked ahead of the registers that drive them, and the 50 ps of hold at
# their 4,200 inputs is met by the tree and not by a hold buffer on each
# input. The write paths give up that lead at the slow corner, which they
# can spare, and the read paths gain it.
set clock_port [$block findBTerm clk]
set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL] sram_clock_root]
set sram_net [odb::dbNet_create $block sram_clock]
[$root findITerm A] connect [$clock_port getNet]
[$root findITerm Y] connect $sram_net
set box [$clock_port getBBox]
$root setLocation [expr {[$box xMax] + round(2.0 * $dbu)}] [$box yMin]
$root setPlacementStatus PLACED
foreach pin $sram_pins {
  $pin connect $sram_net
}
clock_tree_synthesis -clk_nets sram_clock -buf_list $clock_buffers
estimate_parasitics -placement

# Mean arrival at the fast corner, where hold binds, over pins of a kind
proc mean_arrival {pins} {
  set times {}
  foreach pin $pins {
    set time [clock_arrival [get_pins $pin] fast]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set register_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && [$inst findITerm CLK] ne "NULL"} {
    lappend register_pins "[$inst getName]/CLK"
  }
}
set sram_pin_names [lmap pin $sram_pins {string cat [[$pin getInst] getName] /clk}]

# Pad the SRAM tree's root with buffers while the SRAMs lead the registers
# by more than the lead that hold needs, so that the write paths keep the
# rest of the period
set sram_clock_lead 40
for {set pad 0} {$pad < 8} {incr pad} {
  set lead [expr {[mean_arrival $register_pins] - [mean_arrival $sram_pin_names]}]
  if {$lead < $sram_clock_lead + 10} {
    break
  }
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -net sram_clock -buffer_name sram_clock_pad \
    -net_name sram_clock_pad
  estimate_parasitics -placement
}
puts [format "clock: the SRAMs lead the registers by %.1f ps at the fast corner, %d pad buffers" \
  [expr {[mean_arrival $register_pins] - [mean_arrival $sram_pin_names]}] $pad]

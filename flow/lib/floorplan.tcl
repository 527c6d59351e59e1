# Floorplan stage

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join $block_dir setup.tcl]

# Read the views and the netlist
read_views slow
read_verilog $::env(NETLIST)
link_design $design_name

# Make the outline, its rows and tracks
initialize_floorplan -die_area $die_area -core_area $core_area -site $place_site
source $tracks_tcl
read_constraints

# Place macros and pins and define the grid
source [file join $block_dir floorplan.tcl]

# Swap the flops for their scan twins
swap_scan_flops $scan_enable_port

# Insert taps, cutting the rows around the macros
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x [lindex $macro_halo 0] \
  -halo_width_y [lindex $macro_halo 1]

# Build the power grid
global_connect
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Keep each port's register beside its pin
fence_port_registers {*}$port_register_box

report_stage floorplan
save_stage floorplan

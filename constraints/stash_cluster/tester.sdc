# Cluster test-mode port timing

# Needs interfaces.sdc first, with test_clk as the core and APB clock.

# Ports of the chip's tester. The tester drives every input between 1.0
# and 2.0 ns after the test clock's edge at the registers' mean, and
# strobes every output 7.5 ns after it, with 0.5 ns of hold. The scan
# enable is one of its inputs, and capture times it.
set tester_inputs [get_ports {scan_en scan_in[*] rst_n apb_rst_n}]
set tester_outputs [get_ports {scan_out[*]}]

set_input_delay {*}$core_outside -max 2000 $tester_inputs
set_input_delay {*}$core_outside -min 1000 $tester_inputs
set_output_delay {*}$core_outside -max 2500 $tester_outputs
set_output_delay {*}$core_outside -min 2000 $tester_outputs

# Ports that face blocks on the same chip. The distributor, egress, cores
# and APB master run on the test clock through the forwarded clocks, which
# reach their pins within the 60 ps window around the registers' mean, so
# these ports keep the function mode's minimum of 0. Their maximums widen
# to the tester's window, since both sides have the 10 ns test period.
set chip_inputs [concat $dist_inputs $egress_inputs $core_inputs $apb_inputs]
set chip_outputs [concat $dist_outputs $egress_outputs $core_outputs $apb_outputs]

set_input_delay {*}$core_outside -max 2000 $chip_inputs
set_input_delay {*}$core_outside -min 0 $chip_inputs
set_output_delay {*}$core_outside -max 2500 $chip_outputs
set_output_delay {*}$core_outside -min 0 $chip_outputs

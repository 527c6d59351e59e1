# Cluster scan shift mode

# Every register runs on the test clock, which both clock muxes select. The
# reference keeps running into the PLL, which is bypassed.
create_clock -name test_clk -period 10000 [get_ports test_clk]
create_clock -name ref_clk -period 6400 [get_ports ref_clk]

# The forwarded clocks carry the test clock
create_generated_clock -name fwd_clk_south -source [get_ports test_clk] \
  -master_clock test_clk -divide_by 1 [get_ports fwd_clk_south]
for {set core 0} {$core < 8} {incr core} {
  create_generated_clock -name fwd_clk_core$core -source [get_ports test_clk] \
    -master_clock test_clk -divide_by 1 [get_ports "fwd_clk_core\[$core\]"]
}

# Select the test clock and bypass the reset synchronizers
set_case_analysis 1 [get_ports scan_mode]

# The APB clock is idle while testing
set_case_analysis 0 [get_ports apb_clk]

# Shift every chain
set_case_analysis 1 [get_ports scan_en]

set core_clock test_clk
set apb_clock test_clk
set slow_budget 5000
source constraints/stash_cluster/interfaces.sdc

# The tester drives its own ports, both resets too through the bypass, and
# the other ports face blocks on the same chip
source constraints/stash_cluster/tester.sdc

# The PLL's lock still reaches its synchronizers, now on the test clock.
# Bound that wire to one core period, as in functional mode.
set_max_delay 800 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks test_clk]

# Hold has no meaning between unrelated clocks
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks test_clk]

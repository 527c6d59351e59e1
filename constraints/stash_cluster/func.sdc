# Cluster functional mode

# Core clock from the PLL, eight times the reference
create_clock -name core_clk -period 800 [get_pins u_pll/clk_out]
create_clock -name ref_clk -period 6400 [get_ports ref_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

# The far side of the distributor, egress and core ports runs on these
# clocks, forwarded from the ungated spine branch. Declaring them at the
# ports keeps them off the data endpoints and shows their arrival against
# the registers' mean, to which the trees are balanced.
create_generated_clock -name fwd_clk_south -source [get_pins u_pll/clk_out] \
  -master_clock core_clk -divide_by 1 [get_ports fwd_clk_south]
for {set core 0} {$core < 8} {incr core} {
  create_generated_clock -name fwd_clk_core$core -source [get_pins u_pll/clk_out] \
    -master_clock core_clk -divide_by 1 [get_ports "fwd_clk_core\[$core\]"]
}

# Hold the scan flops on their functional data
set_case_analysis 0 [get_ports scan_en]

# The test clock is idle outside test
set_case_analysis 0 [get_ports test_clk]

# Select the PLL and the APB clock at both clock muxes. The case sits on the
# muxes' select pins rather than on scan_mode itself, which stays a timed
# asynchronous input into the reset synchronizers' bypass.
set_case_analysis 0 [get_pins {
  u_clocks.u_core_clock_mux.u_select_inv/A u_clocks.u_core_clock_mux.u_cell/B2
  u_clocks.u_apb_clock_mux.u_select_inv/A u_clocks.u_apb_clock_mux.u_cell/B2
}]

set core_clock core_clk
set apb_clock apb_clk
set slow_budget 400
source constraints/stash_cluster/interfaces.sdc

# Asynchronous inputs. The reset ports go only into reset synchronizers and
# scan_mode is static in this mode. The zero delays only tie each port to
# the clock that samples it.
set_input_delay 0 -clock core_clk [get_ports {rst_n scan_mode}]
set_input_delay 0 -clock apb_clk [get_ports apb_rst_n]

# Bound the wires of rst_n and scan_mode to one core period
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_n scan_mode}]

# Hold has no meaning for an asynchronous input
set_false_path -hold -from [get_ports {rst_n scan_mode}]

# Bound the wire of apb_rst_n to the APB budget. The same bound serves a
# scan input whose chain the stitching by location begins on an APB
# register (see the scan paragraph below), a crossing from core_clk, which
# the scan ports' budgets count from, into apb_clk.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {apb_rst_n scan_in[*]}]

# Hold has no meaning for an asynchronous input
set_false_path -hold -from [get_ports apb_rst_n]

# Descriptors cross from the APB to the core domain by a four-phase
# handshake through synchronizers, with the data held until acknowledged.
# One core period bounds every crossing wire, well inside the two
# synchronizer stages that the data waits for.
set_max_delay 800 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Hold has no meaning between unrelated clocks
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# The acknowledge, read data and core status cross back the same way
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]

# Hold has no meaning between unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# The PLL's lock comes from its reference clock and is synchronized into
# both domains. Bound that wire to one core period.
set_max_delay 800 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks {core_clk apb_clk}]

# Hold has no meaning between unrelated clocks
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks {core_clk apb_clk}]

# The scan flops' library checks SI whatever SE holds, so with the scan
# enable at 0 it would time scan_in paths that carry nothing in this mode:
# a scan flop takes SI only with SE at 1, and the case analysis above holds
# SE at 0. The scan ports' budgets count from core_clk, so this covers the
# chain heads in the core domain. A chain that the stitching by location
# begins on an APB register (run cluster-13: scan_in[32] into
# u_apb.copy_mask[177]) crosses into apb_clk, and that path keeps the
# bound of apb_rst_n above, 5 ns, and the crossings' hold exception. The
# crossings' own 800 ps would count the port's budget from the core
# clock's mean arrival as well: 559 ps at SS, 400 ps of budget and 375 ps
# of wire there.
set_false_path -from $scan_inputs -to [get_clocks core_clk]

# scan_out is read only by the tester while shifting. No layout so far
# (cluster-13 to cluster-15) ends a chain on an APB register; such a
# chain's scan_out would take the crossings' 800 ps bound, and with it the
# same late count as a chain head.
set_false_path -from [get_clocks core_clk] -to $scan_outputs

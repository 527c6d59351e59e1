# Tile functional mode

set clock core_clk
create_clock -name core_clk -period 800 [get_ports clk]

# Hold the scan flops on their functional data in normal operation
set_case_analysis 0 [get_ports scan_en]

set scan_budget 400
source constraints/stash_tile/interfaces.sdc

# Tile scan shift mode

set clock test_clk
create_clock -name test_clk -period 10000 [get_ports clk]

# Shift every chain by holding the scan enable high
set_case_analysis 1 [get_ports scan_en]

set scan_budget 6000
source constraints/stash_tile/interfaces.sdc

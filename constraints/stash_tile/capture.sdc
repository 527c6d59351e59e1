# Tile scan capture mode

set clock test_clk
create_clock -name test_clk -period 10000 [get_ports clk]

# Capture through the functional logic by holding the scan enable low
set_case_analysis 0 [get_ports scan_en]

set scan_budget 6000
source constraints/stash_tile/interfaces.sdc

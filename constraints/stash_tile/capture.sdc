# Tile scan capture mode

set clock test_clk
create_clock -name test_clk -period 10000 [get_ports clk]

# The scan enable stays free in this mode, so that its wire to every scan
# flop and clock gate is timed within the test period, beside the
# functional and the shift paths

set scan_budget 6000
source constraints/stash_tile/interfaces.sdc

# The top's tester drives scan_en up to 2.0 ns after the test clock's edge
# and the top's wire to the tile takes under 1 ns, so the tile gets 4.0 ns
# of the test period for its scan enable, and its own tree the rest
set_input_delay {*}$outside -max 4000 [get_ports scan_en]

# Tile constraints for synthesis and layout

# The functional clock with the scan enable left free, so that repair also
# sees the shift paths and pads them for hold. The sign-off modes then hold
# the enable by case analysis.
set clock core_clk
create_clock -name core_clk -period 800 [get_ports clk]

set scan_budget 400
source constraints/stash_tile/interfaces.sdc

# The scan enable switches only between shift and capture at the 10 ns test
# clock, and both scan modes hold it by case analysis, so its setup at the
# functional clock is no requirement. Its hold stays timed.
set_false_path -setup -from [get_ports scan_en]

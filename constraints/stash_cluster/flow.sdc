# Cluster constraints for synthesis and layout

# The function mode, as sign-off reads it
source constraints/stash_cluster/func.sdc

# The output delays of the forwarded clock ports also time each forwarded
# clock's falling edge as data at its port, against the next rising edge
# of core_clk. Synthesis and the router find that path and no tree can meet
# it (400 ps late before any tree), and synthesis then relaxes the whole
# clock. Sign-off's timer reports no path there. The flow leaves these
# ports unchecked, and each stage's clock_plan.txt gives every forwarded
# clock's arrival against the registers' mean.
set_false_path -to [get_ports {fwd_clk_south fwd_clk_core[*]}]

include = ["signoff/stash_cluster.limits.toml", "signoff/stash_cluster.bumps.toml"]
design = "design.json"

[files]
synth = "build/stash_cluster/synth/stash_cluster.v"
def = "build/stash_cluster/final/stash_cluster.def"
gds = "build/stash_cluster/final/stash_cluster.gds"

[[mode]]
name = "func"
sdc = ["constraints/stash_cluster/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stash_cluster/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/stash_cluster/capture.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["views/sram/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["views/sram/fakeram7_256x34.v"]

[[macro]]
name = "cluster_pll"
lef = "views/cluster_pll/cluster_pll.lef"
lib = { slow = "views/cluster_pll/cluster_pll_ss.lib", typical = "views/cluster_pll/cluster_pll_tt.lib", fast = "views/cluster_pll/cluster_pll_ff.lib" }
model = ["views/cluster_pll/cluster_pll.v"]

[[macro]]
name = "stash_tile"
report = "build/signoff/stash_tile/report.json"
lef = "build/stash_tile/views/stash_tile.lef"
gds = "build/stash_tile/final/stash_tile.gds"
lib = { slow = "build/stash_tile/views/stash_tile_slow.lib", typical = "build/stash_tile/views/stash_tile_typical.lib", fast = "build/stash_tile/views/stash_tile_fast.lib" }

# The bumps that feed the IR analysis, as the top's power grid stage writes
# them (make cluster-bumps copies them here)
[[rebuilt]]
committed = "signoff/stash_cluster.bumps.toml"
built = "build/stash_cluster/floorplan/bumps.toml"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Ports that the specification's budgets leave out (clocks, resets, scan and
# forwarded clocks) get its driver and load
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The distributor, egress, core and APB ports face blocks on the same chip,
# which run on the test clock too, so they keep the function mode's
# minimum of 0 in the test modes. The first entry that matches a port binds,
# so these come before the tester's.
[[timing.port]]
name = "dist_*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "egr_*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "core*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_p*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# In the test modes the tester drives every input 1.0 to 2.0 ns after the
# test clock's edge and strobes every output at 7.5 ns, with 0.5 ns of hold
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [1.0, 2.0]
output_ns = [2.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The reference keeps running in the test modes, for the lock synchronizer
[[timing.clock]]
name = "ref_clk"
modes = ["shift", "capture"]
period_ns = 6.4
uncertainty_ns = [0.008, 0.025]

# Clock-domain crossings, as the Specification, section Clocks and resets, gives them
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cg_auto_sleep", "u_apb.cg_force_awake", "u_apb.request", "u_crossing.acknowledge", "u_crossing.request_seen", "u_crossing.copy_needed", "u_pll.lock", "u_reset.link_foot"]
reason = "single control bits: the handshake's request, acknowledge and echo of the request, the copy request, the link state, the PLL lock, and the clock-gating controls, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_copy", "u_apb.hold_write", "u_apb.hold_target", "u_apb.hold_match", "u_apb.hold_mask", "u_apb.hold_ctrl"]
reason = "a descriptor held by the APB side from its request until the acknowledge; the core side loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.reply_match", "u_crossing.reply_mask", "u_crossing.reply_ctrl"]
reason = "read-back data held by the core side from its acknowledge until the request falls; the APB side loads it only on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n", "scan_mode"]
reason = "reset ports, each through its reset synchronizer in function mode; scan_mode selects the reset port itself in the test modes and is held for a whole test"

[[crossing]]
scheme = "static"
from = ["u_apb.pll_enable"]
reason = "the PLL enable starts or stops the core clock itself; the link-ups fall before the clock stops, and the core domain is reset before it runs again"

[[crossing]]
scheme = "other"
from = ["scan_in"]
reason = "scan inputs, read only while shifting; in function mode scan_en holds every scan flop on its data input, and the SDC removes these paths there"

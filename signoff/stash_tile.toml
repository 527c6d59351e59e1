include = "signoff/stash_tile.limits.toml"
design = "designs/stash_tile.json"

[files]
synth = "build/stash_tile/synth/stash_tile.v"
def = "build/stash_tile/final/stash_tile.def"
gds = "build/stash_tile/final/stash_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/stash_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stash_tile/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/stash_tile/capture.sdc"]

# Tile port budgets, derived in the Specification, section Port budgets
[[timing.port]]
name = "core_*"
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# In the test modes every port keeps at least its functional budget, against
# the 10 ns test clock
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram7_64x256"
model = ["views/sram/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["views/sram/fakeram7_256x34.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[macro]]
name = "cluster_pll"
lef = "views/cluster_pll/cluster_pll.lef"
lib = { slow = "views/cluster_pll/cluster_pll_ss.lib", typical = "views/cluster_pll/cluster_pll_tt.lib", fast = "views/cluster_pll/cluster_pll_ff.lib" }
model = ["views/cluster_pll/cluster_pll.v"]


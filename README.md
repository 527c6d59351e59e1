# jackrabbit-src

The packet stash cache of a network processor cluster. Packet lines of 64 bytes arrive from the cluster's packet distributor at one line per cycle (640 Gb/s at 1.25 GHz). A translation unit matches each line's buffer handle against 16 region descriptors, and the line is written into its core's tile, in the scratchpad when a slot is free and otherwise in the L2 data slice. Each of eight hardened tiles serves one core with a 16 KB scratchpad, a 16 KB L2 data slice, a slot map, a slot allocator and a bank crossbar. The egress engine reads any tile over the spine, and credits return to the distributor as lines are given up. The cluster PLL is a black box at the centre of the spine. The design is built in ASAP7 from Verilog to GDS and is signed off at two levels, the tile (`stash_tile`) and the top (`stash_cluster`).

<img src="doc/images/stash_cluster_placed.png" width="300" alt="Placed top: eight tiles in mirrored rows, spine and PLL at the centre">

The picture is the placed top of run cluster-1: eight tiles in mirrored pairs across the spine, the PLL at its centre, and the foot with the port registers at the south edge.

## Status

The design is not signed off. The RTL, the protocol models, the testbench and the flow through placement exist at full size at both levels. Clock trees, routing, GDS, the hand-off views and the whole sign-off run have not been done yet, so most targets below are still open. Figures come from the commit that last changed this table and name the run that made them (runs/runs.rst).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Clock | 1.25 GHz (0.8 ns) | placed tile WNS +57 ps at 0.8 ns, ideal clocks | tile-2 | open (no clock tree, no routing) |
| Setup and hold, SS with OCV, hold at FF | no negative slack | not measured on a routed design | | open |
| Top placed timing | no negative slack | -132 ps with an interim tile model, fixed in the RTL since | cluster-1 | open |
| Ingress throughput | 1,000 lines per 1,000 cycles | testbench workload, see tb/README.rst | | open |
| Core read throughput | 1,000 per 1,000 cycles | testbench workload | | open |
| Ingress latency | at most 8 cycles | 6 cycles by design (specification) | | open until the bench passes |
| Egress latency | at most 10 cycles | 9 cycles by design (specification) | | open until the bench passes |
| Tile utilization | 62% | 62.05% at placement | tile-2 | met at placement |
| Channels between tiles | at most 10 um | 9.888 um | cluster-1 | met at placement |
| SLVT share | at most 32% of cells | 14.4% tile, 12.9% whole cluster at placement | tile-2, cluster-1 | met at placement |
| Skew across both levels | at most 120 ps | not measured | | open |
| Idle power | at most 15% of full load | not measured | | open |
| Static IR drop | 2.5% core rail, 2% PLL supply | not measured | | open |
| Cells | about 320,000 placed | about 297,000 placed at TILES = 8 (8 x 31,743 + 43,529) | tile-2, cluster-1 | planned size corrected |

## Build and test

You need the machine's `signoff` command (the project's sign-off), the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD, KLayout, Verilator and rumur. The tools that synthesize, place and route, simulate and check equivalence, and the version of each, are listed in tools/README.rst.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design and bench checks on both levels, the flow at full size as far as it goes, the early sign-off run on each placed database, the floorplan and SLVT checks with their damaged inputs, and the equivalence of the last netlists with the RTL, and ends with a count of passed and failed steps.

Other targets:

| Target | What it does |
|---|---|
| `make model` | the two protocol models (outside CI, about three minutes) |
| `make tile`, `make cluster` | each level's flow through the last stage built, restarting from the first stage whose inputs changed |
| `make check-floorplan`, `make test-checks` | the floorplan and scan target checks, and their runs on damaged inputs |

Build output goes to build/, which can be a link to a cache folder.

## Documents

doc/specification.rst is the specification (design, protocols, clocks and resets, pipeline, floorplan, budgets). doc/interface.rst gives every port and register and the outcome wherever requests meet. doc/design_review.rst holds the review findings with their covering tests. doc/integration.rst has the integration notes. runs/ keeps the table of runs and a record of each run that decided something.

# jackrabbit-src

The packet stash cache of a network processor cluster. Packet lines of 64 bytes arrive from the cluster's packet distributor at one line per cycle (640 Gb/s at 1.25 GHz). A translation unit matches each line's buffer handle against 16 region descriptors, and the line is written into its core's tile, in the scratchpad when a slot is free and otherwise in the L2 data slice. Each of eight hardened tiles serves one core with a 16 KB scratchpad, a 16 KB L2 data slice, a slot map, a slot allocator and a bank crossbar. The egress engine reads any tile over the spine, and credits return to the distributor as lines are given up. The cluster PLL is a black box at the centre of the spine. The design is built in ASAP7 from Verilog to GDS and is signed off at two levels, the tile (`stash_tile`) and the top (`stash_cluster`).

<img src="doc/images/stash_cluster_routed.png" width="300" alt="Routed top: eight tiles in mirrored rows, the spine buses between them">

The picture is the routed top of run cluster-11, whose route cluster-13 shares: eight tiles in mirrored pairs across the spine, whose two 512-bit buses run up its middle past the PLL, and the foot with the port registers at the south edge. doc/images/stash_tile_routed.png shows a routed tile.

## Status

The design is not signed off. The tile passes every check of the sign-off command: SIGNOFF PASS on the routed tile of run tile-3, and again on the same tile rebuilt from the same sources on two later machines (runs/signoff.rst). The top is routed with no router violation, with a last repair in an ECO stage of its own on the routed database. Its layout cluster-13 (built at commit a8b5879, judged with the constraints of commit a770418) went through a whole sign-off run: lock, size, structure, design, equiv, bench, coverage, rtl, gatesim, mutants, crossings, placement, grid, LVS, macros, parasitics, electrical and corners pass; slack misses by 0.004 ps of hold at FF in shift and capture on one core input into a tile (core6_desc_ready into tile 6), with setup met by +2.4 ps; DRC finds three rules broken at the power grid's stacked vias (M6 and M7 maximum width, V6 spacing); power and IR drop are refused by the command because the locked limits name the SRAMs as macros of the top (a 'limits:' row). Routing, clocks, sdc, constrained, exceptions, levels and record had not reported when the session landed (routing, antenna, macros and LVS passed on cluster-4). Each open item stands in signoff/pending with its figure and cause.

HEAD builds another top: tile-5 times the tile's two ready inputs 140 ps later in its layout, which takes 69 and 94 ps off the setup that those pins ask of the top, and the ECO counts the handle compare's hold margin once. Its top, cluster-15, was judged on slack alone: every hold check and every core input met, setup -5.3 ps at SS on dist_valid into u_ingress.line_data. tile-5 has not been through the sign-off command, and the grid's DRC fix is not in yet.

RTL freeze: the RTL as of commit 0a4dc23, with the tile outline 264.816 x 194.4 um (51,480 um2 die) and the top outline 629.748 x 877.5 um (552,604 um2 die). Later RTL changes need a reason from a report, a review or a failing test.

Figures are from the runs that the table names (runs/runs.rst and runs/signoff.rst): tile-3 was built at commit becfa6f and rebuilt unchanged since, cluster-9 at a commit of an earlier session that did not land, cluster-13 at commit a8b5879, cluster-15 at commit 7be9722, and the bench figures come from commit 6c149cd. The own figures across both levels (flat timing, skew, idle power) were read on cluster-9, whose top has the route of cluster-13 and differs from it only in the ECO stage's hold buffers. Figures that rest on the abstract SRAM and PLL views (SRAM read and hold timing, power, IR drop) are estimates.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Clock | 1.25 GHz (0.8 ns) | tile +37.5 ps setup at SS after extraction; top +2.4 ps at sign-off (cluster-13), -5.3 ps on dist_valid in cluster-15; flat across both levels -16.4 ps on input ports into the spine | tile-3, cluster-13, cluster-15, cluster-9 | tile met, top met on cluster-13, open at HEAD |
| Hold at SS and FF | no negative slack | tile +10.5 ps at FF; top at sign-off -0.004 ps at FF in shift and capture on core6_desc_ready, +9.7 ps at FF in the function mode (cluster-13), +3.9 ps in every mode (cluster-15); flat +3.5 ps at FF in the test modes, +9.7 ps in the function mode | tile-3, cluster-13, cluster-15, cluster-9 | tile met, top open on cluster-13, met on cluster-15 |
| Ingress throughput | 1,000 lines per 1,000 cycles | 1,000 | bench workload | met |
| Core read throughput | 1,000 per 1,000 cycles | 1,000 | bench workload | met |
| Ingress latency | at most 8 cycles | 6 | bench workload | met |
| Egress latency | at most 10 cycles | 9 | bench workload | met |
| Tile utilization | 62% | 61% after widening for routing | tile-3 | open (one point under) |
| Channels between tiles | at most 10 um | 9.888 um | cluster-13 | met |
| SLVT share | at most 32% of cells | 14.0% tile, 12.8% top | tile-3, cluster-11 | met |
| Skew across both levels | at most 120 ps | 59.5 ps at SS, 40.6 ps at FF, flat, macro clock pins included | cluster-9 | met |
| Idle power | at most 15% of full load | 5.85% (17.7 of 302.8 mW standard-cell power, estimate) | cluster-9 | met |
| Static IR drop | 2.5% core rail (1.0% tile), 2% PLL supply | tile 0.90% (sign-off); top and PLL supply not run, see signoff/pending | tile-3 | tile met, top open |
| Cells | about 320,000 placed | about 332,000 (8 x 34,410 + 56,376) at TILES = 8 | tile-3, cluster-13 | met |
| Tile power at full load | estimate | 101 mW (sign-off power, estimate) | tile-3 | recorded |

Protocol models (make model): both pass. Testbench: eleven runs pass in Verilator and in the team's simulator, coverage 100% of lines and branches at both levels, mutants 30 of 30 and 20 of 20 at the top, 29 of 30 and 19 of 20 at the tile.

## Build and test

You need the machine's `signoff` command (the project's sign-off), the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD, KLayout, Verilator and rumur. The tools that synthesize, place and route, simulate and check equivalence, and the version of each, are listed in tools/README.rst.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants checks on both levels, the flow of both levels at full size through GDS, the flow gate on each level's last stage, the early sign-off run on each placed database, the floorplan, SLVT, scan shift and four-state checks with their damaged inputs, and the equivalence of the last netlists with the RTL, and ends with a count of passed and failed steps. A check whose miss stands in signoff/pending is reported as open.

Other targets:

| Target | What it does |
|---|---|
| `make model` | the two protocol models (outside CI, about three minutes) |
| `make bench` | the eleven testbench runs on the RTL |
| `make tile`, `make cluster` | each level's flow through the last stage, restarting from the first stage whose inputs changed |
| `make signoff` | both levels from their sources to GDS, the sign-off command on each level, and the own checks |
| `make check-floorplan`, `make test-checks` | the floorplan and scan target checks, and their runs on damaged inputs |

Build output goes to build/, which can be a link to a cache folder.

## Documents

doc/specification.rst is the specification (design, protocols, clocks and resets, pipeline, floorplan, budgets). doc/interface.rst gives every port and register and the outcome wherever requests meet. doc/design_review.rst holds the review findings with their covering tests. doc/integration.rst has the integration notes. runs/ keeps the table of runs and a record of each run that decided something. tb/README.rst lists the testbench runs and its known weaknesses.

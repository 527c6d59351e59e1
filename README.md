# jackrabbit-src

The packet stash cache of a network processor cluster. Packet lines of 64 bytes arrive from the cluster's packet distributor at one line per cycle (640 Gb/s at 1.25 GHz). A translation unit matches each line's buffer handle against 16 region descriptors, and the line is written into its core's tile, in the scratchpad when a slot is free and otherwise in the L2 data slice. Each of eight hardened tiles serves one core with a 16 KB scratchpad, a 16 KB L2 data slice, a slot map, a slot allocator and a bank crossbar. The egress engine reads any tile over the spine, and credits return to the distributor as lines are given up. The cluster PLL is a black box at the centre of the spine. The design is built in ASAP7 from Verilog to GDS and is signed off at two levels, the tile (`stash_tile`) and the top (`stash_cluster`).

<img src="doc/images/stash_cluster_routed.png" width="300" alt="Routed top: eight tiles in mirrored rows, the spine buses between them">

The picture is the routed top of run cluster-21: eight tiles in mirrored pairs across the spine, whose two 512-bit buses run up its middle past the PLL, and the foot with the port registers at the south edge. doc/images/stash_tile_routed.png shows the routed tile of tile-6.

## Status

The design is not signed off. The tile passes the sign-off command, and its release run passes too (SIGNOFF PASS, 29 checks under the release bars). The top's whole run on cluster-21 ends SIGNOFF OPEN: 29 checks pass, and the only open item is IR, the 'tool:' row stash_cluster:ir, which is not a pass. Two rows of the project's own checks stay open as well: tile_boundary and supply_layers. Release 1.0 has not been cut, since the top is not signed off. Figures of this section come from runs tile-6, cluster-21 and cluster-22 (runs/).

- Both levels' GDS are written without dates (commit 45011fd), so a rebuild from the same sources gives the same bytes, where each build had differed in the GDS header. The flow at commit 43f6c10 rebuilds the tile's and the top's final DEF byte for byte as signed off, and their GDS as 43f5de3d and 5b2ff156 (SHA-256 prefixes).
- The top's whole run with `--record` from the project's own checkout at commit 5800158, on that GDS, passed lock, design, bench, coverage, mutants (30 of 30 and 20 of 20), gatesim, size, equiv, rtl, structure, crossings, power, placement, grid, macros, LVS, DRC, parasitics, electrical, corners, slack (setup +0.6 ps at SS, hold +7.5 ps at FF), clocks, exceptions, constrained, sdc, routing, levels and goals: SIGNOFF OPEN stash_cluster, 29 passed, open: ir. IR reads 3.68% on VDD and 4.29% on VSS at the tiles' centre nodes, as in every run since cluster-20, and `VDD_PLL` 1.31%. The 'tool:' row was also tried again alone with version 1.6d on the earlier run's inputs, with the same figures.
- The tile's whole run with `--record` at commit 45011fd passed (SIGNOFF PASS, 28 checks, lock included, figures unchanged), and its `--release` run at 43f6c10 passed 29 checks, the record check comparing its 23 figures.
- The top's timing of the tile pins lies outside the budgets that the tile is signed off with (row tile_boundary): on cluster-21 the ingress inputs arrive up to 553.2 ps and the core-port inputs 530.9 ps after the tile's mean clock against 400 and 320 ps at SS, although every path through them meets at the top and flat. The first attempt built the tile to the top's figures (run tile-7) and did not close. The second placed and repaired the top against a view of the tile's budgets, with its long nets on M6 and M7 (run cluster-22, options `TILE_BUDGET=1 LONG_NET_UM=150`, off by default). It still missed them after global routing by up to 129.7 ps on the ingress inputs and 124.2 ps on the core-port inputs, and was not adopted: the two cycles from the foot to the far row are some 54 ps short together, and the core-port budget leaves the top 40 ps for its port buffer and the tiles' clock lag.
- `scan_en` is timed in capture at both levels: the tile's tree meets its 4.0 ns budget with 2,121 ps of setup to spare at SS, and the top's wire reaches every spine scan flop with 5,697 ps to spare. The top's sign-off times `scan_en` into the tiles' pins for hold only, because the tile's view carries no setup arc for it. The own tile-boundary check now judges its arrival at those pins in capture: 3,920.6 ps after the tiles' mean clock at SS against the tile's 4.0 ns budget, and 1,245.7 ps at FF against 0.
- The top's grid still lays VDD and VSS straps on M7 over the tiles, where the requirements give M7 to signals. The floorplan check fails on them, and they stand as a listed miss (row supply_layers): without them the drop at the tiles was 5.83% and 5.44% against the top's 1.5%. Via stacks from M9 in their place would leave M7 pads in the same columns and block the same tracks.
- The descriptor crossing was mended (commit 24067f1). The core side serves no access or reload that was raised before a core reset ended or before the APB side saw the reset, the APB side launches nothing until the core side's echo of its last request has fallen, so it never takes an abandoned request's acknowledge for the next, and the copy request clears only after a whole copy of descriptors 0 to 15 after the last reset. An APB reset during a copy now leaves every descriptor at zero.
- The ports that face blocks on the same chip (distributor, egress, cores, APB) keep the function mode's minimum delay of 0 in shift and capture, and their hold is met in both: +7.5 ps at FF in capture on the handle compare. Only the tester's own pins keep the tester's 1.0 ns and 2.0 ns minimums.
- The forwarded clocks' 60 ps window is checked by the top's clock report at every layout stage after the tree, at SS and FF, on `core_clk` and the test clock, and the stage fails outside it. cluster-21's arrivals lie between -3.7 and +32.0 ps of the mean.

RTL freeze: the RTL as of commit 0a4dc23. Later RTL changes need a reason from a report, a review or a failing test. The tile's restored assertions (e1ca87e) and the recoded indexed field writes (1fa1ffe) came from the closure plan, and each leaves both levels' netlists byte for byte as they were. The outlines at the freeze were 264.816 um (tile) and 629.748 um (top) wide; the die-area goals that came with it brought them to 257.472 and 615.060 um.

Figures come from the runs that the tables name (runs/runs.rst, runs/tile-6.rst, runs/cluster-21.rst, runs/cluster-22.rst and runs/signoff.rst). Both levels' layouts were built by the flow from the tree of commit 83b7fad, and the later flow commits rebuild them byte for byte, with only the GDS dates gone. The sign-off runs named above were made from the project's own checkout, where the lock check passed. The own checks of flat timing, skew, idle power, combined drop and tile boundary were run on the tile's run at 45011fd and the top's at 5800158, and `make supply-drop` and `make pll-drop` on the same layout in this session, before its GDS lost its dates. Figures that rest on the abstract SRAM and PLL views (SRAM read and hold timing, power, IR drop, the PLL's insertion) are estimates.

Worst slack per mode and corner, in ps (sign-off at each level, and flat across both levels with sign-off's netlists and parasitics):

| Mode | Tile setup SS | Tile hold FF | Top setup SS | Top hold SS | Top hold FF | Flat setup SS | Flat hold SS | Flat hold FF |
|---|---|---|---|---|---|---|---|---|
| func | +61.0 | +9.8 | +0.6 | +25.9 | +9.5 | +3.64 | +25.90 | +9.52 |
| shift | +3,674 | +9.8 | +361.7 | +17.6 | +7.5 | +361.69 | +15.61 | +9.39 |
| capture | +2,121 | +9.8 | +361.7 | +17.6 | +7.5 | +361.69 | +15.61 | +9.39 |

Protocol models (make model): both pass. Testbench: eleven runs pass in Verilator at 8 tiles, in the top's sign-off run, and in the team's simulator at 8 tiles (make bench) and, with test=tiles, at 4 tiles (make bench-tiles4, in CI), with the tightened PLL-stop check of commit 7051113. Coverage passes at both levels. Mutants: 30 of 30 and 20 of 20 at the top in the run of cluster-21, 29 of 30 and 19 of 20 at the tile with release_control now mutated; the two tile survivors are proved equivalent at the cluster's ports (make proofs).

## Build and test

You need the machine's `signoff` command (the project's sign-off), the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD, KLayout (with its Python module, for the hand-off check), Verilator, rumur and SymbiYosys (for make proofs). The tools that synthesize, place and route, simulate and check equivalence, and the version of each, are listed in tools/README.rst.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants checks on both levels, the flow of both levels at full size through GDS, the flow gate on each level's last stage (at the top, a timing stage that times the final layout against the three modes' hand-off SDC files alone, without the flow's margins), the early sign-off run on each placed database, the floorplan, SLVT, scan shift and four-state checks with their damaged inputs, and the equivalence of the last netlists with the RTL, and ends with a count of passed and failed steps. The function checks and the early runs go in the background beside the flows and the later checks, and are counted at the end. A check whose miss stands in signoff/pending is reported as open. From empty build folders at commit cde83f8, `make ci THREADS=8` (the command that `.ci/run` calls after installing its packages) passed all 25 steps in 16 minutes on a 15-core machine, and both levels' final DEF and GDS came out byte for byte as in the signed-off builds.

Other targets:

| Target | What it does |
|---|---|
| `make model` | the two protocol models (outside CI, about three minutes) |
| `make bench`, `make bench-tiles4` | the testbench runs on the RTL, at 8 and at 4 tiles |
| `make tile`, `make cluster` | each level's flow through the last stage, restarting from the first stage whose inputs changed |
| `make signoff` | both levels from their sources to GDS, the sign-off command on each level, and the own checks |
| `make check-floorplan`, `make test-checks` | the floorplan and scan target checks, and their runs on damaged inputs |
| `make flat-timing`, `make clock-skew`, `make idle-power`, `make pll-drop`, `make combined-drop`, `make supply-drop`, `make tile-boundary` | the own figures across both levels, from the whole sign-off runs of both levels (the PLL drop from the router's grid analysis of the final top) |
| `make handoff`, `make handoff-check` | the GDS, netlists, SPEF, SDC and views of both levels and the PLL's views in build/handoff, with a checksum list, and their comparison with what each level's sign-off run read |
| `make proofs` | the proofs that the two surviving tile mutants are equivalent at the cluster's ports |

Build output goes to build/, which can be a link to a cache folder.

## Documents

doc/specification.rst is the specification (design, protocols, clocks and resets, pipeline, floorplan, budgets). doc/interface.rst gives every port and register and the outcome wherever requests meet. doc/design_review.rst holds the review findings with their covering tests. doc/integration.rst has the integration notes. runs/ keeps the table of runs and a record of each run that decided something. tb/README.rst lists the testbench runs and its known weaknesses.

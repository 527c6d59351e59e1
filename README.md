# jackrabbit-src

The packet stash cache of a network processor cluster. Packet lines of 64 bytes arrive from the cluster's packet distributor at one line per cycle (640 Gb/s at 1.25 GHz). A translation unit matches each line's buffer handle against 16 region descriptors, and the line is written into its core's tile, in the scratchpad when a slot is free and otherwise in the L2 data slice. Each of eight hardened tiles serves one core with a 16 KB scratchpad, a 16 KB L2 data slice, a slot map, a slot allocator and a bank crossbar. The egress engine reads any tile over the spine, and credits return to the distributor as lines are given up. The cluster PLL is a black box at the centre of the spine. The design is built in ASAP7 from Verilog to GDS and is signed off at two levels, the tile (`stash_tile`) and the top (`stash_cluster`).

<img src="doc/images/stash_cluster_routed.png" width="300" alt="Routed top: eight tiles in mirrored rows, the spine buses between them">

The picture is the routed top of run cluster-21: eight tiles in mirrored pairs across the spine, whose two 512-bit buses run up its middle past the PLL, and the foot with the port registers at the south edge. doc/images/stash_tile_routed.png shows the routed tile of tile-6.

Targets of the requirements against the measured figures. The layouts are those of runs tile-6 (tile) and cluster-21 (top); the sign-off figures come from the tile's whole run at commit 45011fd and the top's whole run at commit 5800158 (runs/signoff.rst), and the own checks were run on those two runs. The state of a target that is not met names its row in signoff/pending.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Clock | 1.25 GHz (0.8 ns) | tile +61.0 ps setup at SS; top +0.6 ps at SS (dist_handle[19] to u_translate.hit_register[3]); flat +3.64 ps at SS | tile-6, cluster-21 | met |
| Hold at SS and FF | no negative slack | tile +9.8 ps at FF; top +9.5 ps at FF in the function mode, +7.5 ps at FF in shift and capture (dist_handle[2] to u_translate.hit_register[2]); flat +9.52 ps and +9.39 ps at FF | tile-6, cluster-21 | met |
| Port delays | distributor 360 ps, egress 400 ps, core ports 280 ps, APB 5 ns | in the top's SDC of every mode, so the top's slack above includes them | cluster-21 | met |
| Tile pins within the tile's budgets | the top's paths to and from the tile pins inside the budgets that the tile is signed off with | at SS the ingress inputs arrive up to 553.2 ps and the core-port inputs up to 530.9 ps after the tile's mean clock, against 400 and 320 ps; at FF 8 core-port inputs arrive up to 13.1 ps before it, against 0; every path through these pins meets at the top and flat (`make tile-boundary`) | cluster-21 with tile-6 | listed miss: row tile_boundary |
| Ingress throughput | one line per cycle | 1,000 lines per 1,000 cycles | bench workload in the top's sign-off run | met |
| Core read throughput | one read per cycle | 1,000 per 1,000 cycles | bench workload in the top's sign-off run | met |
| Ingress latency | at most 8 cycles to the SRAM write in the farthest tile | 6 cycles | bench workload in the top's sign-off run | met |
| Egress latency | at most 10 cycles | 9 cycles | bench workload in the top's sign-off run | met |
| Tile utilization | 62% | 62.5% at placement | tile-6 | met |
| Die area (goals) | tile at most 50,250 um2, top at most 541,500 um2 | 50,053 um2 and 539,715 um2 | tile-6, cluster-21 | met |
| Channels between tile rows | at most 10 um | 9.888 um (`make check-floorplan`) | cluster-21 | met |
| Routing layers | tiles M1 to M6, the top's signals on M7, power on M8 and M9 | signals and clocks as planned; the top's grid also lays 368 VDD and VSS straps on M7 over the tiles, blocking 11.4% of M7's tracks there (`make check-floorplan`) | cluster-21 | listed miss: row supply_layers |
| SLVT share | at most 32% of cells | 17.8% in the routed tile, 16.8% in the routed top with the tiles counted (`make check-slvt` on the final DEFs) | tile-6, cluster-21 | met |
| Skew across both levels | at most 120 ps | 76.67 ps at SS, 57.77 ps at FF, flat, macro clock pins included (`make clock-skew`) | cluster-21 | met |
| Idle power | at most 15% of full load | 5.95%, 18.3 of 308.0 mW of standard-cell power (`make idle-power`, estimate) | cluster-21 | met |
| Static IR drop, core rail | 2.5% (1.0% tile, 1.5% top) | tile 0.896% VDD and 0.810% VSS (sign-off); top with the tiles' current spread along their straps 1.299% VDD and 1.095% VSS, with the tile's drop 1.80% and 1.77% (`make supply-drop`); the sign-off command's draw at one node a strap reads 3.68% VDD and 4.29% VSS; estimates | tile-6, cluster-21 | open: 'tool:' row stash_cluster:ir; met by the own check |
| Static IR drop, PLL supply | 2% (held to the top's 1.5%) | 1.31% (sign-off), 0.684% (`make pll-drop`); estimates | cluster-21 | met |
| Cells | about 320,000 | 335,313 routed (8 x 34,822 + 56,737) | tile-6, cluster-21 | met |
| Power at full load | recorded | tile 101.3 mW, whole cluster 843.6 mW (sign-off power, estimates) | tile-6, cluster-21 | recorded |

## Status

The design is not signed off. The tile passes the sign-off command, and its release run passes too (SIGNOFF PASS, 29 checks under the release bars). The top's whole run ends SIGNOFF OPEN: 29 checks pass, and the only open item is IR, the 'tool:' row stash_cluster:ir, which is not a pass. Two rows of the project's own checks stay open as well: tile_boundary and supply_layers. Release 1.0 has not been cut, since the top is not signed off. Figures of this section come from runs tile-6, cluster-21, cluster-22 and cluster-23 (runs/).

- Both levels' GDS are written without dates (commit 45011fd), so a rebuild from the same sources gives the same bytes, where each build had differed in the GDS header. The flow at commit 43f6c10 rebuilds the tile's and the top's final DEF byte for byte as signed off, and their GDS as 43f5de3d and 5b2ff156 (SHA-256 prefixes).
- The top's whole run with `--record` from the project's own checkout at commit 5800158, on that GDS, passed lock, design, bench, coverage, mutants (30 of 30 and 20 of 20), gatesim, size, equiv, rtl, structure, crossings, power, placement, grid, macros, LVS, DRC, parasitics, electrical, corners, slack, clocks, exceptions, constrained, sdc, routing, levels and goals: SIGNOFF OPEN stash_cluster, 29 passed, open: ir. IR reads the same at the tiles' centre nodes in every run since cluster-20, and the 'tool:' row was also tried again alone with version 1.6d on the earlier run's inputs, with the same figures.
- The tile's whole run with `--record` at commit b7716f8 passed (SIGNOFF PASS, 28 checks, lock included, its 21 figures unchanged), and its `--release` run at 43f6c10 passed 29 checks, the record check comparing its 23 figures. A whole run at eeb7d92 had failed the design check on the testbench's two binds into the descriptor crossing, which were then taken out. At the top, the design, bench, coverage, mutants and gatesim checks were run alone at b7716f8 (runs/signoff.rst); its layout checks stand from the run at 5800158 on the same layout.
- Row tile_boundary: the first attempt built the tile to the top's figures (run tile-7) and did not close. The second placed and repaired the top against a view of the tile's budgets, with its long nets on M6 and M7 (run cluster-22, options `TILE_BUDGET=1 LONG_NET_UM=150`, off by default). It still missed them after global routing by up to 129.7 ps on the ingress inputs and 124.2 ps on the core-port inputs, and was not adopted: the two cycles from the foot to the far row are some 54 ps short together, and the core-port budget leaves the top 40 ps for its port buffer and the tiles' clock lag. The tile's own layout takes maximum budgets of up to 518.9 ps on the ingress inputs and 474.6 ps on the core-port inputs (`make tile-budget-room` on tile-6), 34.3 and 56.3 ps short of the top's figures. The other groups leave room on both sides: budgets set between the tile's room and the top's figures would cover them on the present layouts. A third attempt (run cluster-23) ran the top's ECO with its hold repair padding only the ends under its margin (`ECO_HOLD_MISSED_ONLY=1`, off by default), where on cluster-21 it padded all 168 core-port inputs: the core-port inputs then arrive at most 463.6 ps after the tiles' mean clock, within the tile's room, and sign-off's slack and electrical groups pass on it (setup +3.1 ps, hold +5.7 ps), but the eight `core_rd_valid` pins arrive 24.3 ps early at FF. The whole sign-off command on that layout, from a worktree, ended as on cluster-21: SIGNOFF OPEN, 29 checks passed, IR open on its 'tool:' row with the same figures. It is not adopted yet, since that takes every cluster-21 figure of the documents again.
- `scan_en` is timed in capture at both levels: the tile's tree meets its 4.0 ns budget with 2,121 ps of setup to spare at SS, and the top's wire reaches every spine scan flop with 5,697 ps to spare. The top's sign-off times `scan_en` into the tiles' pins for hold only, because the tile's view carries no setup arc for it. The own tile-boundary check judges its arrival at those pins in capture: 3,920.6 ps after the tiles' mean clock at SS against the tile's 4.0 ns budget, and 1,245.7 ps at FF against 0.
- Row supply_layers: the M7 straps stay because without them the drop at the tiles was 5.83% and 5.44% against the top's 1.5% (cluster-19). Via stacks from M9 in their place would leave M7 pads in the same columns and block the same tracks.
- The descriptor crossing was mended (commit 24067f1). The core side serves no access or reload that was raised before a core reset ended or before the APB side saw the reset, the APB side launches nothing until the core side's echo of its last request has fallen, so it never takes an abandoned request's acknowledge for the next, and the copy request clears only after a whole copy of descriptors 0 to 15 after the last reset. An APB reset during a copy now leaves every descriptor at zero.
- The ports that face blocks on the same chip (distributor, egress, cores, APB) keep the function mode's minimum delay of 0 in shift and capture, and their hold is met in both. Only the tester's own pins keep the tester's 1.0 ns and 2.0 ns minimums.
- The forwarded clocks' 60 ps window is checked by the top's clock report at every layout stage after the tree, at SS and FF, on `core_clk` and the test clock, and the stage fails outside it. cluster-21's arrivals lie between -3.7 and +32.0 ps of the mean.

RTL freeze: the RTL as of commit 0a4dc23. Later RTL changes need a reason from a report, a review or a failing test. The tile's restored assertions (e1ca87e) and the recoded indexed field writes (1fa1ffe) came from the closure plan, and each leaves both levels' netlists byte for byte as they were. The outlines at the freeze were 264.816 um (tile) and 629.748 um (top) wide; the die-area goals that came with it brought them to 257.472 and 615.060 um.

Figures come from the runs that the tables name (runs/runs.rst, runs/tile-6.rst, runs/cluster-21.rst, runs/cluster-22.rst, runs/cluster-23.rst and runs/signoff.rst). Both levels' layouts were built by the flow from the tree of commit 83b7fad, and the later flow commits rebuild them byte for byte, with only the GDS dates gone. The sign-off runs named above were made from the project's own checkout, where the lock check passed. The own checks of flat timing, skew, idle power, combined drop and tile boundary were run on the tile's run at 45011fd and the top's at 5800158, and `make supply-drop`, `make pll-drop`, `make check-floorplan` and `make check-slvt` on the same layout. Figures that rest on the abstract SRAM and PLL views (SRAM read and hold timing, power, IR drop, the PLL's insertion) are estimates.

Worst slack per mode and corner, in ps, on runs tile-6 and cluster-21 (sign-off at each level, and flat across both levels with sign-off's netlists and parasitics):

| Mode | Tile setup SS | Tile hold FF | Top setup SS | Top hold SS | Top hold FF | Flat setup SS | Flat hold SS | Flat hold FF |
|---|---|---|---|---|---|---|---|---|
| func | +61.0 | +9.8 | +0.6 | +25.9 | +9.5 | +3.64 | +25.90 | +9.52 |
| shift | +3,674 | +9.8 | +361.7 | +17.6 | +7.5 | +361.69 | +15.61 | +9.39 |
| capture | +2,121 | +9.8 | +361.7 | +17.6 | +7.5 | +361.69 | +15.61 | +9.39 |

Protocol models (make model): both pass. Testbench: eleven runs pass in Verilator at 8 tiles, in the sign-off runs of both levels, and in the team's simulator at 8 tiles (make bench) and, with test=tiles, at 4 tiles (make bench-tiles4, in CI). Core-domain APB accesses must end in s + 4, or in s + 5 exactly when another ended in s - 1, and three back-to-back descriptor reads meet s + 5 (tb/README.rst). Coverage passes at both levels. Mutants: 30 of 30 and 20 of 20 at the top in the run of cluster-21, 29 of 30 and 19 of 20 at the tile with release_control now mutated; the two tile survivors are proved equivalent at the cluster's ports (make proofs).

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
| `make tile-budget-room`, `make test-tile-budget-room` | the tile's own setup slack at SS and hold slack at FF through each pin group against its budgets, from its sign-off run, which tells how far each budget can move on the present layout, and the report's stop on a missing SPEF |
| `make handoff`, `make handoff-check` | the GDS, netlists, SPEF, SDC and views of both levels and the PLL's views in build/handoff, with a checksum list, and their comparison with what each level's sign-off run read |
| `make proofs` | the proofs that the two surviving tile mutants are equivalent at the cluster's ports |

Build output goes to build/, which can be a link to a cache folder.

## Documents

doc/specification.rst is the specification (design, protocols, clocks and resets, pipeline, floorplan, budgets). doc/interface.rst gives every port and register and the outcome wherever requests meet. doc/design_review.rst holds the review findings with their covering tests. doc/integration.rst has the integration notes. runs/ keeps the table of runs and a record of each run that decided something. tb/README.rst lists the testbench runs and its known weaknesses.

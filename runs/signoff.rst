Sign-off runs
=============

Each row is one run of the sign-off command. The figures of the tile's run are recorded in runs/signoff.csv.

.. list-table::
   :header-rows: 1
   :widths: 14 12 20 54

   * - Run
     - Level
     - Verdict
     - What it read and what it said
   * - stash_tile
     - tile
     - SIGNOFF PASS
     - The whole command with ``--record``, on the routed tile of tile-3 (its netlist unchanged since, as the content stamps showed), with the tile RTL of commit aee8c61, unchanged since. 27 checks passed and none failed.
   * - cluster-timing, cl-a
     - top
     - FAIL
     - Two partial runs on the routed top of cluster-2, before its scan chains were stitched and before the tile RTL's assertions were taken out. Their misses stand in signoff/pending.
   * - cl-b
     - top
     - FAIL
     - structure, crossings, gatesim and levels on a clean build of commit c0294cc, with the chains stitched. structure (7 items) and gatesim (23 items) passed, and failed only because their pending rows had nothing left under them, so the rows were removed. crossings found only the scan inputs into the tiles without an entry, which was added after the run. levels found no tile run of that build's own GDS.
   * - stash_tile (rebuilt)
     - tile
     - SIGNOFF PASS
     - The whole command, without ``--record``, on the tile rebuilt from empty build folders on a new machine at commit 617dea1: 28 checks passed, with the figures of the recorded run (setup 37.5 ps, hold 10.5 ps, 101.06 mW). The top's runs below merge this run's GDS.
   * - top_slack (cluster-4, -5, -8, -10)
     - top
     - PARTIAL
     - The slack group alone on each of those layouts; their figures and what each taught are in runs/cluster-4.rst to runs/cluster-10.rst.
   * - top_layout (cluster-4)
     - top
     - FAIL
     - placement, macros, grid, routing, antenna, DRC, LVS and levels on cluster-4. Placement and grid passed; routing, antenna, macros and LVS failed only because their pending rows had nothing left under them, so the rows were removed. The run was stopped during DRC, before any DRC or levels verdict, to make room for the next layout.
   * - full-cluster (cluster-9)
     - top
     - killed
     - The whole command on cluster-9. Lock, size, structure, design, equiv, bench, coverage, rtl, gatesim, mutants, placement and LVS passed; crossings failed only on its own pending row, which was removed; power and IR drop were refused (a 'limits:' row); slack found one hold miss of 3.9 ps (runs/cluster-9.rst). The kernel killed the run for want of memory during DRC, while a slack run and the idle-power session ran beside it.
   * - full-cluster (cluster-11)
     - top
     - unfinished
     - The whole command on cluster-11, run alone at -j 12; left in DRC when the session landed. Excerpt below.
   * - stash_tile (second rebuild)
     - tile
     - SIGNOFF PASS
     - The whole command, without ``--record``, on the tile rebuilt once more from the same sources on another machine, in the build folder whose GDS the top of cluster-13 merges: 28 checks passed, with the same figures.
   * - top_slack13, top_slack14, top_slack15
     - top
     - PARTIAL
     - The slack group alone on cluster-13, cluster-14 and cluster-15; their figures are in runs/cluster-13.rst to runs/cluster-15.rst.
   * - full-cluster (cluster-13)
     - top
     - see below
     - The whole command on cluster-13 with the constraints of commit a770418, at -j 12, with the CI and a slack run of another layout beside it for part of the time.
   * - stash_tile (tile-5)
     - tile
     - SIGNOFF PASS
     - The whole command with ``--record`` on the routed tile of tile-5 (commit b7d924a's tile sources, rebuilt at commit 9eebbb2 with the same flow figures), in the build folder whose GDS the top of cluster-17 merges: 27 checks passed and none failed. A first run without ``--record`` on the same tile failed only its record group, since runs/signoff.csv still held tile-3's figures. Excerpt below.
   * - full-cluster (cluster-17)
     - top
     - see below
     - The whole command with ``--record`` on cluster-17 (commit c589c06), at -j 11, about 4 h, with the tile's run at -j 4 beside it for its first hour and the project's own checks after that. SIGNOFF FAIL only on pending rows with nothing left under them, and power and IR refused on the locked limits.
   * - stash_tile (tile-5, rebuilt at 90188f0)
     - tile
     - SIGNOFF PASS
     - The whole command with ``--record`` on tile-5 rebuilt from empty build folders at commit 90188f0, at -j 4 beside the top's run, 45 min: 27 checks passed, and the figures written to runs/signoff.csv were the same to the last digit.
   * - full-cluster (cluster-17, rebuilt at 90188f0)
     - top
     - SIGNOFF OPEN
     - The whole command with ``--record`` on cluster-17 rebuilt from empty build folders at commit 90188f0 (the same flow figures and 57,250 cells), at -j 11, 2 h 45 min, with the current signoff/pending. 27 checks passed; power and IR drop stay open on the locked limits ('limits:' rows), and nothing else failed. Its figures equal the first run's. Excerpt below.
   * - exp1-slack (cluster-18)
     - top
     - FAIL
     - The slack group alone on the ECO experiment cluster-18 (not adopted): setup -1.0 ps at SS in the function mode (egr_req_valid into u_egress.read_index[3]), hold +2.4 ps (runs/cluster-18.rst).
   * - pwr-cluster (cluster-17)
     - top
     - stopped
     - Power and IR drop alone, with the changed locked limits that give the top no SRAM macro power. Power passed (its pending row then had nothing under it, so the row was removed). IR drop was fed at the supply pins along the die's north and south edges and read 366% on VDD, so the run was stopped and the bump feed points added.
   * - ir-test (cluster-17)
     - top
     - FAIL
     - Power and IR drop alone, fed at the assumed bumps, from a scratch copy of the configuration: VDD 15.94% and VSS 13.17% at the tiles, VDD_PLL 1.30%, 841.8 mW. The figures of the stash_cluster:ir row come from its current files.
   * - stash_tile (tile-6, fe5ebe6)
     - tile
     - SIGNOFF PASS
     - The whole command with ``--record`` on tile-6 from a clean checkout of fe5ebe6, at -j 6, 22 min: 27 checks passed (runs/tile-6.rst). Lock read N/A, since the checkout lay where the locked files are not found.
   * - stash_cluster (cluster-19, 8853abe)
     - top
     - SIGNOFF FAIL
     - The whole command with ``--record`` on cluster-19 from a clean checkout of 8853abe, at -j 8, 2 h 38 min: 27 checks passed; IR drop open on its pending row; levels failed because the tile's run predated the tile's restored assertions and recoded release queue (runs/cluster-19.rst). Excerpt below.
   * - stash_tile (tile-6, 3f8ef11)
     - tile
     - SIGNOFF PASS
     - The whole command with ``--record`` on tile-6 again, from a clean checkout of 3f8ef11 with the tile's assertions, recoded release queue and the bench's new checks: 27 checks passed, the same figures (runs/tile-6.rst).
   * - cluster-levels (cluster-19, 3f8ef11)
     - top
     - PARTIAL
     - The levels check alone against that tile run: passed.
   * - tile-release (tile-6, 3f8ef11)
     - tile
     - SIGNOFF PASS
     - The whole command with ``--release`` on tile-6 from the same checkout, at -j 10, 25 min: 28 checks passed under the release bars, the record check compared its 23 figures with runs/signoff.csv, and lock read N/A as in the other worktree runs. No release run of the top was made, since the top is not signed off.
   * - stash_tile (tile-6 layout, 83b7fad)
     - tile
     - SIGNOFF FAIL, then SIGNOFF PASS
     - The whole command on the tile rebuilt at 83b7fad (netlist unchanged), with capture now timing ``scan_en``: the first run failed only record (62,613 timed endpoints against 56,004 recorded), and the second, with ``--record``, passed 27 checks. Lock read N/A in the cache folder's checkout.
   * - stash_cluster (cluster-21, 3892e95)
     - top
     - SIGNOFF OPEN
     - The whole command with ``--record`` from the project's own checkout, at -j 12 (runs/cluster-21.rst). 29 checks passed and IR stayed open on its 'tool:' row (VDD 3.683%, VSS 4.287%); the 22 figures are recorded in runs/signoff.csv. Two earlier whole runs on cluster-21 were stopped once they had shown a fault: the hold cut in shift (port_hold in the early run) and the crossing's two unlisted signals (crossings).
   * - stash_cluster IR (cluster-21, 56b288d)
     - top
     - PARTIAL, IR open
     - The ir check alone, at -j 4, on the inputs of the run above (every input's hash as that run read it), to try the 'tool:' row again with version 1.6d: VDD 3.683%, VSS 4.287% and ``VDD_PLL`` 1.308%, as before, so the row stays.
   * - stash_tile (tile-6 layout, 45011fd)
     - tile
     - SIGNOFF PASS
     - The whole command with ``--record`` from the project's own checkout, at -j 8, 21 min, on the tile whose GDS is now written without dates (layout and netlist otherwise unchanged): 28 checks passed, lock included, and the 21 recorded figures are unchanged.
   * - tile-release (tile-6 layout, 43f6c10)
     - tile
     - SIGNOFF PASS
     - The whole command with ``--release``, at -j 6, 31 min, into a folder of its own: 29 checks passed under the release bars, lock included, and the record check compared its 23 figures with runs/signoff.csv.
   * - stash_cluster (cluster-21 layout, 5800158)
     - top
     - SIGNOFF OPEN
     - The whole command with ``--record`` from the project's own checkout, at -j 12, 2 h 30 min, on cluster-21's layout with its GDS and the tile's now written without dates, the testbench's tightened PLL-stop check and the tile's run at 45011fd: 29 checks passed, with the same figures as the run at 3892e95 (setup +0.6 ps at SS, hold +7.5 ps at FF, mutants 30 of 30 and 20 of 20), and IR stayed open on its 'tool:' row (VDD 3.683%, VSS 4.287%, ``VDD_PLL`` 1.308%). Levels passed against the tile's new run.
   * - tb-top, tb-tile (eeb7d92)
     - both
     - PARTIAL
     - bench, coverage, mutants and gatesim alone on each level, into folders of their own, with the testbench's crossing checks bound into the design: every item passed (16, 3, 2 and 22 at the top, 14, 3, 2 and 22 at the tile, the tile's survivors 13 and 102 as before). design was not in the set.
   * - stash_tile (tile-6 layout, eeb7d92)
     - tile
     - SIGNOFF FAIL
     - The whole command with ``--record``, at -j 14: design failed on "bench/inside", the two binds by which the testbench reached inside the design (spine_crossing and spine_apb); the other 27 checks passed. The binds were taken out of the bench (b7716f8).
   * - stash_tile (tile-6 layout, b7716f8)
     - tile
     - SIGNOFF PASS
     - The whole command with ``--record`` from the project's own checkout, at -j 10, with the bench's exact s + 4 and s + 5 APB wait check and back-to-back descriptor reads: 28 checks passed, lock included, and the 21 recorded figures are unchanged.
   * - tb-top2 (cluster-21 layout, b7716f8)
     - top
     - PARTIAL
     - design, bench, coverage, mutants and gatesim alone, into a folder of its own, on the bench without the binds: all 5 passed (14, 16, 3, 2 and 22 items), mutants with the same figures.
   * - cluster-23 (slack, then whole)
     - top
     - PARTIAL, then SIGNOFF OPEN
     - On run cluster-23's layout (DEF 242da254), from a worktree of b7716f8 with its own build folder, where lock read N/A: slack and electrical alone passed (setup +3.1 ps, hold +5.7 ps), then the whole command at -j 11, 2 h 40 min: 29 checks passed and IR stayed open on its 'tool:' row (VDD 3.683%, VSS 4.287%), with record comparing 24 figures. The layout is not adopted (runs/cluster-23.rst).

The tile's run, excerpt:

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  clocks       15 of 15 items passed
   PASS  ir           2 of 2 items passed
   PASS  power        3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      3 of 3 items passed
   SIGNOFF PASS stash_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

   slack    setup 37.5 ps at SS, hold 10.5 ps at FF
   clocks   port-register skew 8.1 ps at SS (at most 40), clock slew 28.3 ps at TT (at most 60)
   ir       drop/VDD 0.903 % (at most 1), 6.32 mV; drop/VSS 0.799 %, 5.59 mV
   power    101.1 mW on the workload at TT, 100 % of 143,754 pins annotated (estimate: SRAM power is the specification's 3.5 and 1.2 mW per macro)

LVS on ASAP7 traces the GDS's metal and vias to the cells' pins, with no device extraction, because the kit has no LVS deck, and the SRAMs are black boxes taken as their LEF pins. The SRAM timing rests on typical-only views with a 10% derate, so every SRAM path figure is an estimate.

The top's partial runs, excerpt:

.. code-block:: text

   PASS  lock, size, design, equiv, coverage, bench, rtl, mutants, placement, grid
   FAIL  structure    36 constant scan outputs, 36 unread scan inputs, 7,825 undriven scan inputs
   FAIL  gatesim      every run: a tile FIFO's immediate assertion fired before the tile's reset arrived
   ERROR power, ir    power.macro_mw: fakeram7_64x256 must be a macro of the layout
   FAIL  crossings    3,608 crossings with no [[crossing]] entry
   slack            func SS -11.4 ps (core6_desc_ready into tile 6); shift and capture FF hold -155.2 ps
                    (u_apb.request to u_crossing.u_request_sync.stage1, both on test_clk)

Since those runs, the spine's chains are stitched and the tiles' chains wired to the top's ports, the assertions are out of the tile RTL, and the crossings are listed. Run cl-b then judged structure, crossings, gatesim and levels on a clean build of the stitched top. Routing, antenna, macros, DRC and LVS have not been judged at the top.

The top's whole run on cluster-11, excerpt of the verdicts that it had
printed when this record was written, and the worst paths of its timing
reports. DRC had checked 73 of its 1,109 windows at about nine a minute;
LVS, DRC, routing, macros, clocks, sdc, constrained, exceptions, levels and
record had given no verdict, so none is claimed here:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 86 s
   PASS  structure    6 of 6 items passed, 89 s
   PASS  design       14 of 14 items passed, 100 s
   PASS  equiv        6 of 6 items passed, 123 s
   PASS  bench        16 of 16 items passed, 140 s
   PASS  coverage     3 of 3 items passed, 140 s
   PASS  rtl          6 of 6 items passed, 207 s
   N/A   antenna      the kit has no antenna rules
   PASS  gatesim      22 of 22 items passed, 227 s
   PASS  mutants      5 of 5 items passed, 389 s
   OPEN  power        0 of 1 items passed, 1750 s
           error run: power.macro_mw: fakeram7_64x256 must be a macro of the layout, with a power above zero [ope
   OPEN  ir           0 of 1 items passed, 1750 s
           error run: power.macro_mw: fakeram7_64x256 must be a macro of the layout, with a power above zero [ope
   PASS  placement    4 of 4 items passed, 2420 s
   PASS  grid         9 of 9 items passed, 3102 s
   PASS  parasitics   3 of 3 items passed, 3334 s
   PASS  electrical   19 of 19 items passed, 3336 s
   OPEN  slack        53 of 54 items passed, 3338 s
           fail setup/func/SS: -0.000786 ns (at least 0), core5_desc_ready to g_tile5.u_tile5/core_desc_ready; 1 of 20302 endpoints miss
   PASS  corners      14 of 14 items passed, 3343 s
   PASS  crossings    10 of 10 items passed, 3381 s

   setup    func SS -0.8 ps, core5_desc_ready into g_tile5.u_tile5 (the only miss in the reports);
            shift and capture SS +271.7 ps
   hold     func FF +9.7 ps; shift and capture FF +2.5 ps, TT +18.5 ps, SS +33.4 ps

LVS at the top (runs on cluster-4 and cluster-9) traced the tiles to their pins and the PLL to its LEF pins,
since the kit has no LVS deck and the PLL is a black box.

The top's whole run on cluster-13 (out build/signoff/full-cluster), excerpt of the verdicts
that it had printed when this record was written; routing, clocks, sdc,
constrained, exceptions, levels and record had given no verdict, so none is claimed here:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 195 s
   PASS  structure    6 of 6 items passed, 212 s
   PASS  design       14 of 14 items passed, 213 s
   PASS  equiv        6 of 6 items passed, 310 s
   PASS  bench        16 of 16 items passed, 318 s
   PASS  coverage     3 of 3 items passed, 321 s
   N/A   antenna      the kit has no antenna rules
   PASS  rtl          6 of 6 items passed, 534 s
   PASS  gatesim      22 of 22 items passed, 590 s
   PASS  mutants      5 of 5 items passed, 818 s
   PASS  crossings    10 of 10 items passed, 932 s
   PASS  placement    4 of 4 items passed, 2608 s
   PASS  grid         9 of 9 items passed, 5591 s
   PASS  lvs          7 of 7 items passed, 6836 s
   PASS  parasitics   3 of 3 items passed, 7343 s
   PASS  electrical   19 of 19 items passed, 7345 s
   OPEN  slack        52 of 54 items passed, 7350 s
           fail hold/shift/FF: -4e-06 ns (at least 0), core6_desc_ready to g_tile6.u_tile6/core_desc_ready; 1 of 20335 endpoints miss, by 4e-06 ns in all [open: wh
           fail hold/capture/FF: -4e-06 ns (at least 0), core6_desc_ready to g_tile6.u_tile6/core_desc_ready; 1 of 20335 endpoints miss, by 4e-06 ns in all [open: 
   PASS  corners      14 of 14 items passed, 7350 s
   OPEN  drc          3 of 6 items passed, 9982 s
           fail rule/M6.W.2: 717 of 'Max. vertical width of M6 : 640nm' at (351.84, 42.93) in stash_cluster, (357.24, 42.93) in stash_cluster, (341.04, 42.93) in s
           fail rule/M7.W.2: 191 of 'Max. horizontal width of M7 : 640nm' at (614.03, 324.86) in stash_cluster, (614.03, 152.98) in stash_cluster, (614.03, 507.55)
           fail rule/V6.S.1-2-3: 2220 of 'Min. spacing between V6 : 45nm' at (613.55, 324.98) in stash_cluster, (614.19, 324.86) in stash_cluster, (613.87, 324.86)
   OPEN  power        0 of 1 items passed, 10565 s
   OPEN  ir           0 of 1 items passed, 10565 s
   PASS  macros       11 of 11 items passed, 11841 s

   worst slack by mode at sign-off: func SS setup +2.4 ps, func FF hold +9.7 ps;
   shift and capture FF hold -0.004 ps (core6_desc_ready), SS +33.4 ps, TT +18.4 ps

The tile's run on tile-5 (out build/signoff/stash_tile), excerpt:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 1604 s
   PASS  clocks       15 of 15 items passed, 2770 s
   PASS  power        3 of 3 items passed, 2053 s
   PASS  ir           2 of 2 items passed, 2369 s
   PASS  drc          3 of 3 items passed, 3862 s
   PASS  lvs          7 of 7 items passed, 493 s
   PASS  mutants      3 of 3 items passed, 3761 s
   SIGNOFF PASS stash_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

   slack    setup +85.7 ps at SS (func), hold +7.7 ps at FF (every mode)
   clocks   clock skew 24.6 ps, port skew 12.7 ps, clock slew 45.5 ps
   ir       0.896 % drop, 6.27 mV
   power    101.1 mW on the workload (88.1 mW of it in the SRAMs, the specification's estimate)

The top's second whole run on cluster-17 (out build/signoff/full-cluster, with
``--record``, commit 90188f0), its verdicts, lines cut at 200 characters:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 142 s
   PASS  structure    6 of 6 items passed, 146 s
   PASS  design       14 of 14 items passed, 154 s
   PASS  equiv        6 of 6 items passed, 198 s
   PASS  bench        16 of 16 items passed, 224 s
   PASS  coverage     3 of 3 items passed, 233 s
   PASS  rtl          6 of 6 items passed, 342 s
   PASS  gatesim      22 of 22 items passed, 405 s
   PASS  mutants      5 of 5 items passed, 678 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    10 of 10 items passed, 4278 s
   PASS  lvs          7 of 7 items passed, 4945 s
   PASS  drc          3 of 3 items passed, 5520 s
   PASS  placement    4 of 4 items passed, 5889 s
   OPEN  power        0 of 1 items passed, 6233 s
           error run: power.macro_mw: fakeram7_64x256 must be a macro of the layout, with a power above zero [open: limits: the locked limits give macro_mw for fakeram7_64x256 and fakeram7_256x34, which 
   OPEN  ir           0 of 1 items passed, 6233 s
           error run: power.macro_mw: fakeram7_64x256 must be a macro of the layout, with a power above zero [open: limits: needs the power run, refused for the reason given under stash_cluster:power]
   PASS  grid         9 of 9 items passed, 6525 s
   PASS  parasitics   3 of 3 items passed, 6854 s
   PASS  electrical   19 of 19 items passed, 6855 s
   PASS  slack        54 of 54 items passed, 6856 s
   PASS  corners      14 of 14 items passed, 6856 s
   PASS  macros       11 of 11 items passed, 7654 s
   PASS  clocks       18 of 18 items passed, 9059 s
   PASS  exceptions   3 of 3 items passed, 9060 s
   PASS  constrained  26 of 26 items passed, 9060 s
   PASS  sdc          31 of 31 items passed, 9066 s
   PASS  routing      6 of 6 items passed, 9922 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN stash_cluster (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, faults, record

   slack    func SS setup +0.1 ps (dist_handle into u_translate.hit_register[9]), func FF hold +6.9 ps,
            shift and capture FF hold +3.6 ps (dist_handle[11] into u_translate.hit_register[8]), SS setup +330.8 ps
   clocks   clock skew 45.3 ps, port skew 28.4 ps, latency 808.0 ps (the top's own registers)
   drc      no marker of any rule; routing 0 router violations

The first whole run on the same layout (commit c589c06's build) read the
same figures, and its verdict was SIGNOFF FAIL only because the pending
rows of slack, drc, exceptions, levels and record had nothing left under
them; those rows were removed before this run. Power and IR drop stay
open on the locked limits ('limits:' rows).

The top's whole run on cluster-19 (out build/signoff/stash_cluster of a
checkout of 8853abe, with ``--record``), its verdicts in the order
printed, lines cut at 160 characters:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 94 s
   PASS  structure    6 of 6 items passed, 99 s
   PASS  design       14 of 14 items passed, 102 s
   PASS  equiv        6 of 6 items passed, 157 s
   PASS  coverage     3 of 3 items passed, 160 s
   PASS  bench        16 of 16 items passed, 161 s
   PASS  rtl          6 of 6 items passed, 169 s
   N/A   antenna      the kit has no antenna rules
   PASS  gatesim      22 of 22 items passed, 344 s
   PASS  mutants      2 of 2 items passed, 491 s
   PASS  crossings    10 of 10 items passed, 1726 s
   PASS  lvs          7 of 7 items passed, 3197 s
   PASS  grid         9 of 9 items passed, 3544 s
   PASS  power        4 of 4 items passed, 4146 s
   PASS  placement    4 of 4 items passed, 4387 s
   PASS  macros       11 of 11 items passed, 4447 s
   OPEN  ir           1 of 3 items passed, 6071 s
           fail drop/VDD: 13.901 % (at most 1.5), 97.3 mV at g_tile7.u_tile7 (476.28, 771.624) [open: the top's grid misses the command's 1.5% with the tiles' own 
           fail drop/VSS: 15.536 % (at most 1.5), 109 mV at g_tile6.u_tile6 (138.78, 771.24) [open: the top's grid misses the command's 1.5% with the tiles' own po
   PASS  drc          3 of 3 items passed, 6451 s
   PASS  parasitics   3 of 3 items passed, 6476 s
   PASS  electrical   19 of 19 items passed, 6478 s
   PASS  slack        54 of 54 items passed, 6479 s
   PASS  corners      14 of 14 items passed, 6479 s
   PASS  clocks       18 of 18 items passed, 8579 s
   PASS  exceptions   3 of 3 items passed, 8580 s
   PASS  constrained  26 of 26 items passed, 8581 s
   PASS  sdc          31 of 31 items passed, 8589 s
   PASS  routing      6 of 6 items passed, 9465 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail stash_tile: build/signoff/stash_tile/report.json says PASS, but changed since: rtl/tile/bank_crossbar.v, rtl/tile/core_port.v, rtl/tile/registered_
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL stash_cluster (not signed off): 27 passed; failed: levels; open: ir; not applicable: lock, frozen, antenna, faults, record

Its slack items: func SS setup +15.8 ps (g_branch_north.u_branch_north.tile_ing_handle[7]
to g_tile7.u_tile7/ing_handle[7]), func SS hold +28.8 ps, FF hold +9.8 ps in every
mode, shift and capture SS setup +319.6 ps. Core clock port skew 17.6 ps at SS, clock
slew 30.8 ps. Power 843.6 mW (estimate).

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

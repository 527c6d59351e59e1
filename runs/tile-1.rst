tile-1: first placement and the read-mux crossing
=================================================

The first tile run took the full-size netlist (23,474 cells, 6,608 flops) through floorplan and placement at 0.8 ns on a 257.5 x 194.4 um outline at 62% utilization. Before setup repair the worst path ran from a bank's SRAM through the eight-way read mux into the response FIFO, at -169 ps (93 failing endpoints, TNS -3.68 ns). Synthesis had left single-drive gates on the long wires that cross a logic column. A setup repair in the placement stage brought the worst slack to +83 ps.

A trial global route of that placement, outside the flow, put 49% of the die over capacity with a peak of 255%. The read muxes were one flat OR over all eight banks, so synthesis built gates that mixed scratchpad and L2 banks and about 3,300 nets crossed the two middle macro columns, against about 2,800 free M6 tracks.

The fix made each array's read mux a module of its own (``array_read_mux``), kept by synthesis and placed in its array's logic column, so that only one partial result per read crosses the middle columns. A trial on a scratch copy cut the crossing nets to about 1,740 and the overflow to 35% of cells with a peak of 143%. The change went into the RTL for tile-2.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-1
     - with the split read mux (trial)
   * - nets across the middle macro columns
     - about 3,300
     - about 1,740
   * - global-route cells over capacity
     - 49%
     - 35%
   * - peak overflow
     - 255%
     - 143%
   * - placed WNS
     - +83 ps
     - +58 ps

The trial global route was run by hand and is not part of the flow. Hold, the clock tree and detailed routing were not run.

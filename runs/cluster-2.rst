cluster-2: clock tree and routing of the top
============================================

The top was synthesized against the routed tile's timing views and taken through the clock tree, global and detailed routing and the GDS merge. The first tree left -285 ps, all of it on the nine forwarded clock ports: their SDC gave them a zero output delay against the ideal clock, so their own 1.05 ns latency became a failing data path that checked nothing the far side needs. The ports now count from the mean register arrival like every other port, with a window of 60 ps either side.

The clock plan of the Specification was built as written. The clock mux sits south of the PLL, the eight root gates beside it, and the trunks to the tiles are matched in delay:

.. code-block:: text

   slow: 6572 spine registers from 523.8 to 549.1 ps, mean 533.4 ps, spread 25.3 ps
   slow: tile clock pins spread 16.7 ps, the tile's own insertion 220.4 ps at a 14.5 ps edge
   slow: spine registers and tile registers spread 39.8 ps
   slow: fwd_clk_core[4]      573.9 ps, +40.5 ps against the spine's mean
   slow: reference clock edge at the PLL 15.9 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-1 (placement, interim tile model)
     - cluster-2 (routed)
   * - setup WNS
     - -131.6 ps
     - +13.5 ps
   * - hold WNS
     - not timed
     - +4.3 ps
   * - router violations, unrouted nets
     - not run
     - 0, 0
   * - register clock spread across both levels, slow corner
     - not built
     - 39.8 ps
   * - reference clock edge at the PLL
     - not built
     - 15.9 ps (limit 30 ps)

These are the flow's own figures, with the tile's Liberty views. The sign-off command's runs on this layout are in runs/signoff.rst. The spine's scan chains were stitched after this run (chains 32 to 35 by location, chains 0 to 31 through the tiles in the RTL), so the layout that the sign-off runs read still had them open.

cluster-1: first top placement
==============================

The first top run synthesized the spine (27,320 cells, 7,655 flops) with the tiles and the PLL as black boxes and placed it on a 615.06 x 877.5 um die, with the tiles in four mirrored rows, 9.888 um channels and the PLL at the centre of the spine. No tile Liberty existed yet, so every path to or from a tile pin was untimed in the flow's own report (+85 ps). To judge the run, an interim timing model of the tile was written from the tile's placed database and the placement and a trial global route were repeated with it. That model is not part of the flow.

With the model, 15 endpoints failed, all from two structures in the RTL:

.. code-block:: text

   u_reset.reset_early -> u_power.core_request[4]     arrival 926 ps   slack -131.6 ps
   core6_rd_valid      -> u_power.core_request[6]                      slack  -71.3 ps
   u_ingress.line_handle[17] -> u_translate.route_tile[5]              slack -109.4 ps

The power manager's core request flop joined a core port's valid from the die edge with the reset from the spine, up to 750 um apart. It now takes the valids in a flop of their own with no reset, which the placer puts between the edge and the spine, and the reset stage follows it. The translation ran 16 masked compares and the priority tree in one cycle, about 14 gates and 760 ps. The compares now run on the handle at the distributor's pins into a match register beside the port register, which keeps the ingress latency unchanged.

The 512-bit spine buses passed: foot to north branch +181 ps, north branch to foot +82 ps, branch to tile pins +39 ps, tile pins to branch +61 ps. Global routing left 5 edges over capacity, all with free tracks nearby, 0.1% of the die over 100%.

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-1
   * - placed WNS, interim tile model
     - -131.6 ps
   * - placed TNS
     - -1,213.5 ps
   * - WNS after trial global route
     - -113.4 ps
   * - failing endpoints
     - 15

The clock tree, hold and detailed routing were not run. The next top run waits for the tile's own timing views.

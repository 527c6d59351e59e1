cluster-22: the top placed and repaired against the tile's port budgets
=======================================================================

Second attempt at the row tile_boundary, this time from the top's side.
Top flow at THREADS=8 on the tile of tile-6, with two options that are off
in the default build:

- ``TILE_BUDGET=1``: placement, the clock tree stage and global routing time
  the tile through a budget view of its slow corner (written by
  flow/lib/budget_view.py from the tile's slow view and its interface SDC).
  Every spine-edge and core-port input gets the setup time that its budget
  leaves (800 - 25 - budget - the tile's 217.8 ps insertion + 10 ps for the
  spread of the tile's clock), and every such output the clock to output
  time (800 - 25 - budget + 217.8, divided by the 5% late derate). Early
  arcs, hold and the other corners keep the real views. The ECO, final and
  timing stages time the real views.
- ``LONG_NET_UM=150``: after global placement, the 4,615 signal nets that
  span 150 um or more are given M6 and M7, whose RC per um is about 55% of
  M4's and M5's, and the buffers that repairs add on them take the same
  range (11,205 nets at the tree stage).

Made with ``make cluster-route TILE_BUDGET=1 LONG_NET_UM=150`` in a build
folder of its own, first from a working tree and then again from commit
406070b, which gave the same figures. With both options off the flow
rebuilds cluster-21's final DEF byte for byte. The route stage stopped after global routing, as it
should: 7 gcell edges were over capacity against the stage's limit of 5,
and the setup slack was far below the stage's start threshold.

Figures
-------

Slack at the slow corner against the budget view, so every negative figure
at a tile pin or a core-port output is a budget miss, not a timing fault of
the layout.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Stage
     - WNS (ps)
     - TNS (ps)
   * - placement, after repair (ideal clocks)
     - +4.6
     - 0
   * - clock tree, after repair
     - -166.4
     - -484,493
   * - global route, after repair
     - -94.0
     - -470,685

Ends that miss after global routing, timed again on the stage's routes
(worst figure of each group):

.. code-block:: text

   tile ing_data             1272 ends   -129.7 ps
   tile ing_handle              83 ends    -88.0 ps
   tile core port inputs      168 ends   -124.2 ps (core_rel_slot)
   core port outputs         4784 ends    -71.7 ps (core5_rsp_data)
   tile egr_req_*              29 ends    -62.9 ps
   foot registers              93 ends    -96.5 ps (u_translate, u_ingress, u_egress)
   south branch registers     481 ends    -34.5 ps

Cause
-----

The worst ingress path runs from the north branch register to tile 7, as
in cluster-21. Its data takes 458 ps from the register's clock to the tile's
pin over seven buffers of 50 to 80 ps each, against 434 ps in cluster-21
over six. The route is bound by the repeaters that repair chooses (BUFx2 to
BUFx4), so the lower RC of M6 and M7 does not show. The branch register's
clock also arrives 631 ps after the edge, 74 ps after the mean of tile 7's
registers (339 ps at its clk pin and 217.8 ps inside), where the planned
budget allowed the top 90 ps for this offset and on-chip variation together.

The two cycles from the foot to the far row have too little in total. In
cluster-21 the foot's path into the north branch register had +99 ps of
setup slack (the tile-select enable, which reaches 512 multiplexers through
five buffer levels), and the branch register's path to tile 7 was 153 ps
past the budget. Moving the branch register, or skewing its clock, only
moves slack between the two cycles, which are 54 ps short together. The
budget-driven placement did move slack that way, and the foot's own paths
then missed (-96.5 ps).

The core ports cannot meet their budgets as planned. The top's pin has 280
ps outside, so the tile's 320 ps leave the top 40 ps for its port buffer
(about 30 ps at SS) and wire, while the tiles' registers lag the top's mean
by 14 to 27 ps at SS and by about 50 ps at FF (tile 2's clk pin at 222.4 ps
with 142 ps inside, against the top's mean at 312.6 ps, in the function
mode). The core-port inputs also carry the capture mode's hold buffers,
which the ECO stage adds: six on ``core2_rel_slot[2]``, 81 ps at FF and about
200 ps at SS, for the test clock's on-chip variation over some 500 ps of
tree. With them, shift's hold at FF on that pin reads +52.5 ps in the
sign-off netlist of cluster-21, and without them it would read about -28.6
ps.

Outcome
-------

Not adopted. The default build keeps cluster-21's layout. The row
tile_boundary stays open with cluster-21's figures. A third attempt has to
change what the budgets rest on: the split of the core-port budget between
the top's pin and the tile, the clock offset between the branch registers
and the tiles, and a shorter first cycle up the spine (a copy of the
tile-select register beside each branch), before the tile is built to new
budgets again. Detailed routing, the ECO and sign-off were not run on this
layout.

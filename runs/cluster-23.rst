cluster-23: the top's ECO with hold padding only where it misses
=================================================================

Third attempt at the row tile_boundary, on the core-port inputs. In
cluster-21 those inputs reach the tiles up to 530.9 ps after the tiles'
mean clock at SS, against the tile's budget of 320 ps and the 474.6 ps
that the tile's own layout would take (``make tile-budget-room`` on
tile-6). Their paths carry chains of hold buffers: ``core2_rel_slot[2]``
passes the port buffer and six hold buffers, 232.1 ps at SS, and sign-off
then reads 76.6 ps of hold on it at FF in the function mode and 52.5 ps in
capture, where the tile's view asks 100.1 ps of hold behind its ``clk``
pin.

Cause
-----

The ECO stage's repair on the extracted wires padded every core-port
input. Before it, the flow's view of the route stage's database put
``core2_rel_slot[2]`` at +6.9 ps of hold in capture at FF, above the ECO's
5 ps margin, and after it at +41.5 ps. In cluster-21 the ECO stage found 65 hold ends under
its margin, the worst at -3.4 ps with 4.6 ps of setup to spare, and its
first round inserted 616 hold buffers and resized 168 cells.

The 168 resized cells match the tiles' 168 core-port inputs in number, and
``core2_rel_slot[2]``, which met the margin, gained 34.6 ps of padding at
FF. The router's repairs pad ends that already meet the margin unless told
to pad only the ends that miss, which the earlier stages' repairs are
(tools/pnr_options.tcl), and the ECO's was not. A
session of the same database with the fast corner alone gave +7.1 ps, so
the several corners that the ECO loads do not cause it.

Run
---

The ECO and final stages of cluster-21 were run again by hand from its
route stage's database, in a build folder of their own, with the routed
repair's hold pass given the option that pads only the ends under the
margin, first at 4 threads and then, with the committed option
``ECO_HOLD_MISSED_ONLY=1`` (commits b870833 and 02a1e2b), at the flow's 8.
Both gave the same final DEF and GDS (242da254, 1e2639c4), which is what
``make cluster ECO_HOLD_MISSED_ONLY=1`` builds on cluster-21's route. A
whole build of the top with the option at 4 threads gave another layout
(DEF 8cc086d8), since the route stage's result depends on the thread
count. Without the option the flow at 02a1e2b rebuilt cluster-21's final
DEF and GDS byte for byte (6f23818a, 5b2ff156).
Sign-off's slack and electrical groups were run alone on the result, from
a worktree of b7716f8, and ``make tile-boundary``, ``make flat-timing`` and
``make clock-skew`` on that run's netlist and parasitics with the tile's
run at b7716f8. The whole command followed (section Not adopted).

In cluster-23 the same 65 ends took 64 hold buffers and 2 resized cells in
the first round, which left 4.9 ps of hold and 4.6 ps of setup, and one
more buffer in the second. Sign-off's slack and electrical groups alone:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 2690 s
   PASS  slack        54 of 54 items passed, 2690 s
   figures: period_ns=6.4 setup_slack_ns=0.003095 hold_slack_ns=0.00574

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - cluster-21
     - cluster-23
   * - ECO hold buffers, resized cells
     - 617, 168
     - 65, 4
   * - Top cells after the ECO
     - 56,737
     - 56,185
   * - Sign-off setup, func SS
     - +0.6 ps
     - +3.1 ps
   * - Sign-off hold, func FF
     - +9.5 ps
     - +8.7 ps
   * - Sign-off hold, shift and capture FF
     - +7.5 ps
     - +5.7 ps (``dist_data[99]`` to ``u_ingress.line_data[99]``)
   * - Sign-off hold, shift and capture SS
     - +17.6 ps
     - +8.3 ps
   * - Core-port inputs at SS, latest (budget 320 ps)
     - 530.9 ps at ``u_tile2/core_rel_slot[2]``
     - 463.6 ps at ``g_tile4.u_tile4/core_rel_slot[5]``
   * - Core-port inputs at FF, earliest (budget 0)
     - -13.1 ps, 8 pins (``core_rd_valid``)
     - -24.3 ps at ``u_tile3/core_rd_valid``, 8 pins
   * - Core-port outputs at SS (budget 320 ps)
     - 354.8 ps
     - 338.3 ps
   * - Ingress, egress and lane groups at SS
     - 553.2, 483.8, 486.6 and 435.0 ps
     - the same within 0.1 ps
   * - Flat setup, func SS (``make flat-timing``)
     - +3.64 ps
     - +5.97 ps
   * - Flat hold, func FF; shift and capture FF; shift and capture SS
     - +9.52; +9.39; +15.61 ps
     - +8.70; +7.46; +5.59 ps
   * - Skew across both levels, SS and FF (``make clock-skew``)
     - 76.67 and 57.77 ps
     - 76.67 and 57.77 ps

The core-port inputs now arrive within the 474.6 ps that the tile's layout
takes at SS. At FF the eight ``core_rd_valid`` pins arrive 24.3 ps before
the tiles' mean clock, beyond the 13.7 ps that the tile's worst core-port
input takes with a minimum budget of 0 (``core_rel_slot[2]``); every hold
path through them meets at the top against the tile's view. The other
groups do not move, since the ECO touched no spine-edge path.

Not adopted
-----------

The layout was not adopted in this session, because adopting it needs the
top's whole sign-off run and every cluster-21 figure of the documents
taken again. The whole sign-off command then ran on the same layout from the worktree
(lock read N/A there), at -j 11, in 2 h 40 min, with the tile's run at
b7716f8: SIGNOFF OPEN, 29 checks passed, DRC, LVS, routing, clocks,
levels, goals and record included (record compared its 24 figures with
runs/signoff.csv), and IR stayed open on its 'tool:' row with the same
figures as on cluster-21 (VDD 3.683%, VSS 4.287%).
The row tile_boundary stays open. With this option, budgets re-derived
between the tile's room and the top's figures would cover every group
but the ingress inputs (553.2 ps against the 518.9 ps that the tile
takes), provided ``core_rd_valid`` gets a minimum of its own: alone it
takes 64.9 ps of hold at FF (``make tile-budget-room``, group core read
valid), against the 24.3 ps by which it arrives early.

For the ingress inputs, the first cycle up the spine has room to give. In
cluster-21's sign-off netlist and parasitics (a session of sta in the
function mode at SS, outside the flow), the paths into the north branch's
``tile_ing_*`` registers meet setup with 99.3 ps to spare, and those into
the south branch's with 110.6 ps, while the registers of the north branch
that drive the worst ingress bit are clocked 35.7 ps after the top's mean.
Clocking the north branch's ingress registers some 40 ps earlier would
bring the far row's ingress pins to about 513 ps, inside the 518.9 ps that
the tile takes, for 40 ps of the first cycle's 99.3 ps. That has not been
tried.

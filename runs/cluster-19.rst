cluster-19: the tester's timing in the test modes, on the 257.472 um tile
=========================================================================

Top flow on the tile of run tile-6, built from a clean checkout of commit
fe5ebe6 into empty build folders at THREADS=8; commit 8853abe, whose
checkout the sign-off ran from, builds the same netlists and layout byte
for byte. Against cluster-17:

- The test modes take the tester's own timing (Specification, section
  Scan): inputs change 1.0 to 2.0 ns after the test clock's edge, and
  outputs are strobed at 7.5 ns with 0.5 ns of hold. Before, every port in
  shift and capture kept its functional budget with a 0 ps minimum
  against the test clock, whose trunk is some 165 ps deeper at FF, and
  the hold buffers that this asked on dist_handle and dist_data cost the
  function mode setup on the handle compare and the line data.
- The tile is 257.472 um wide (tile-6), so the top is 615.060 x 877.500 um
  (539,715 um2 against the goal of 541,500 um2).
- The south port-register query stops at a block, so the fence holds 618
  registers in 8 boxes and no tile.
- The IR check is fed at the assumed bumps (967 VDD, 990 VSS and 6
  VDD_PLL points on M9), which the power grid stage writes and the
  sign-off configuration includes.

.. list-table:: Flow figures (ps, slow corner setup and fast corner hold, in the flow's own view)
   :header-rows: 1

   * - Stage
     - cluster-17
     - cluster-19
   * - Hold buffers, tree / global route / ECO
     - 2,242 / 1,091 / 827
     - 1,220 / 1,240 / 614
   * - Global route, before repair
     - +0.8 / -14.6
     - -8.8 / +0.9
   * - Global route, after repair
     - +7.5 / -8.7
     - +21.7 / +8.2, 1 gcell edge over by one track
   * - Final, with the ECO's margins
     - +3.6 / -2.6
     - +23.2 / +10.7
   * - Timing stage, hand-off SDC files alone
     - -0.4 / +1.4
     - +19.2 / +8.3
   * - Top cells
     - 57,250
     - 55,719

Clock insertion did not change, so the second fix that the closure plan
named (a shallower spine tree) was not needed for flat timing and was not
tried:

.. list-table:: Clock arrivals from the tree stage's clock plan (ps)
   :header-rows: 1

   * - Figure
     - cluster-17 SS
     - cluster-19 SS
     - cluster-17 FF
     - cluster-19 FF
   * - Spine registers, mean
     - 543.2
     - 541.1
     - 357.5
     - 326.8
   * - Tile clock pins
     - 339.2 to 350.6
     - 331.3 to 344.6
     - 205.8 to 211.1
     - 201.4 to 208.1
   * - Tile's own insertion
     - 214.6
     - 217.7
     - 146.5
     - 151.1

Sign-off, whole run with ``--record`` (out build/signoff/stash_cluster of a
checkout of commit 8853abe, 2 h 38 min at -j 8, with the tile run of
tile-6): SIGNOFF FAIL. 27 checks passed, among them slack, DRC, LVS,
routing, clocks, power, placement, macros and goals. IR drop stayed open
(its pending row), and levels failed because the tile's run had been made
at fe5ebe6, before the tile's assertions and recoded release queue came
in; neither changes the tile's netlist. The tile's whole sign-off run was
then made again from a clean checkout of 3f8ef11 (see tile-6), and the
top's levels check was run on its own against it.

.. code-block:: text

   PASS  slack        setup/func/SS 0.01579 ns, g_branch_north.u_branch_north.tile_ing_handle[7] to g_tile7.u_tile7/ing_handle[7]
                      hold/func/FF 0.009827 ns, u_egress.egr_rsp_data[76] to u_egress.egr_rsp_data[111]/SI
   PASS  clocks       port_skew/func/SS/core_clk 0.017591 ns (at most 0.04), clock slew 30.8 ps
   OPEN  ir           drop/VDD 13.901 % (at most 1.5), 97.3 mV at g_tile7.u_tile7
                      drop/VSS 15.536 % (at most 1.5), 109 mV at g_tile6.u_tile6
                      drop/VDD_PLL 1.3039 % (at most 1.5), 9.13 mV at u_pll
   PASS  power        843.6 mW on the run test=workload, mode func, corner TT (estimate)
   PASS  drc          3 of 3 items passed
   PASS  goals        die_area_um2 5.3972e+05 (at most 5.415e+05)
   FAIL  levels       stash_tile: build/signoff/stash_tile/report.json says PASS, but changed since: rtl/tile/...

.. list-table:: Worst slack at sign-off (ps)
   :header-rows: 1

   * - Mode
     - setup SS
     - hold SS
     - hold FF
   * - func
     - +15.8
     - +28.8
     - +9.8
   * - shift
     - +319.6
     - +32.6
     - +9.8
   * - capture
     - +319.6
     - +32.6
     - +9.8

The top's IR check is the first one that ran: every earlier whole run had
it refused on the locked limits, and a first try fed at the supply pins
on the die's north and south edges read 366%. Fed at the bumps, the drop
concentrates where the command draws each tile's 101.3 mW: at one point
on each of the tile's 18 M6 supply straps per net, at the tile's centre
line. On cluster-17's layout 8.4 mA entered each VDD strap there and ran
11.4 um along the 0.288 um strap to the nearest M9 stack (about 87 of the
112 mV), and on through the stack's two columns of cuts. The spine's
own cells drop up to 4.3% in the east side strip, beyond the last M9
strap of the lattice. The grid was not changed in this run; the pending
row names what it needs.

Own figures on this layout with tile-6, from the two sign-off runs'
netlists and parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-17 with tile-5
     - cluster-19 with tile-6
   * - Flat func SS setup
     - -5.19 ps (8 endpoints)
     - +15.29 ps
   * - Flat func hold SS / FF
     - not read / +6.85 ps
     - +5.23 / +7.78 ps
   * - Flat shift and capture hold SS / FF
     - +27.09 / +0.10 ps
     - +32.65 / +9.83 ps
   * - Skew across both levels SS / FF
     - 66.7 / 55.7 ps
     - 94.2 / 57.1 ps
   * - Idle standard-cell power
     - 5.96%
     - 6.09% (18.8 of 308.6 mW, estimate)
   * - PLL supply, the router's grid analysis
     - 0.684%
     - 0.684% (4.78 mV, estimate)
   * - Combined drop, VDD / VSS
     - not run
     - 14.80% / 16.35% against 2.5%
   * - SLVT share, tile / top
     - 15.9% / 14.2%
     - 16.5% / 14.7%

The skew across both levels grew to 94.2 ps at SS, between an SRAM clock
pin of tile 1 (472.4 ps) and u_power.core_request_edge[5] (566.6 ps),
within the 120 ps limit. The floorplan checks, scan shift through all 36
chains and the four-state checks passed on this build. The tile boundary
figures (make tile-boundary) lie outside the tile's own budgets on seven
pin groups at SS and on the core-port inputs at FF, while every path
through those pins meets at the top and flat; the row tile_boundary in
signoff/pending gives them.

Flat timing reads the paths through the tile pins into the tiles' own
registers with the tiles' own parasitics, where the top's sign-off reads
the tile's Liberty setup at the pin, and it counts the port budgets from
the mean clock arrival over the registers of both levels. Its worst
setup path is the one that the top's sign-off also finds worst, from the
north branch into tile 7's input register:

.. code-block:: text

   flat timing: func SS setup: WNS 15.29 ps, TNS 0.00 ps, 0 violating endpoints
   flat timing:   max_delay/setup group core_clk
   flat timing:   g_tile7.u_tile7/u_input_register.line_handle[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1259.63 1244.34   15.29 (MET)
   flat timing:   g_tile7.u_tile7/u_input_register.line_data[67]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1234.28 1210.96   23.32 (MET)
   flat timing: func FF hold: WNS 7.78 ps, TNS 0.00 ps, 0 violating endpoints

The hand-off items built from a clean checkout of 3f8ef11 (make handoff,
28 files) are those that the two sign-off runs read (make handoff-check):

.. code-block:: text

   handoff: same stash_cluster/stash_cluster.gds against build/stash_cluster/final/stash_cluster.gds of the top's run (064050dfa8ba)
   handoff: same stash_tile/stash_tile.gds against build/stash_tile/final/stash_tile.gds of the tile's run (60e42040a873)
   handoff: same outline, LEF 257.472 x 194.400 um, GDS cell 257.472 x 194.400 um, 8 placed in the top
   handoff: same pins, 1771 signal pins in the LEF, 1771 in the slow Liberty
   handoff: PASS every item is the one that sign-off judged

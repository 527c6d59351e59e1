Runs
====

Each row is one run of the flow at full size. Slack is at the slow corner with 5% OCV and 25 ps setup uncertainty, against ideal clocks until the clock tree is built. Overflow is the share of global-route cells over capacity where a global route was run.

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 10 10 10 12 8 14

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - tile-1
     - tile
     - placement, trial global route
     - +83
     - 0
     - not run
     - 49% of cells, peak 255%
     - not run
     - 30,418 cells, 50,052 die
   * - tile-2
     - tile
     - placement
     - +57
     - 0
     - not run
     - 32,599 edges over before the read-mux bands (tile-3)
     - not run
     - 30,457 cells, 50,052 die
   * - cluster-1
     - top
     - placement, trial global route
     - -132 (interim tile timing model)
     - -1,214
     - not run
     - 0.1% of cells, peak 104%
     - not run
     - 43,529 cells, 539,713 die
   * - tile-3
     - tile
     - routed, GDS, timing views
     - +53.5
     - 0
     - +10.6
     - 31 to 50 edges, one track each
     - 0
     - 34,410 cells, 51,479 die
   * - cluster-2
     - top
     - routed, GDS (flow figures)
     - +13.5
     - 0
     - +4.3
     - none left for detailed routing
     - 0
     - 55,148 cells, 539,713 die
   * - cluster-3
     - top
     - routed, GDS; sign-off slack group
     - +8.2 flow; -4.2 sign-off
     - not read
     - +8.2 flow; -19.8 sign-off (shift, capture at FF)
     - one edge one track over
     - 0 router violations
     - not read
   * - cluster-4
     - top
     - routed, GDS; sign-off slack and layout groups
     - +6.9 flow; -7.3 sign-off
     - not read
     - +8.1 flow; -21.0 sign-off (shift, capture at FF)
     - two edges over
     - 0 router violations
     - not read
   * - cluster-5
     - top
     - routed, GDS; sign-off slack group
     - -4.2 flow (20 ps input margin); +6.4 sign-off
     - -25.4 flow
     - -2.5 flow; -19.6 sign-off (shift, capture at FF)
     - five edges over
     - 0 router violations
     - 57,146 top cells
   * - cluster-6
     - top
     - routed, GDS
     - +0.7 flow
     - 0
     - -0.8 flow
     - none
     - 0 router violations
     - 56,001 top cells
   * - cluster-7
     - top
     - routed, GDS
     - +13.9 flow
     - 0
     - -0.5 flow
     - four edges over
     - 0 router violations
     - not read
   * - cluster-8
     - top
     - ECO stage, GDS; sign-off slack group
     - +0.5 flow; +5.2 sign-off
     - 0
     - +4.3 flow; -3.6 sign-off (shift, capture at FF)
     - four edges over
     - 0 router violations
     - 56,418 top cells
   * - cluster-9
     - top
     - ECO stage, GDS; whole sign-off run
     - +3.8 flow; +2.6 sign-off
     - 0
     - +5.4 flow; -3.9 sign-off (shift, capture at FF, one endpoint)
     - four edges over
     - 0 router violations
     - 55,808 top cells
   * - cluster-10
     - top
     - ECO stage, GDS; sign-off slack group
     - +1.5 flow
     - 0
     - -10.5 flow (tile inputs in the test modes, timed by the ECO only)
     - four edges over
     - 0 router violations
     - 56,376 top cells
   * - cluster-11
     - top
     - ECO stage, GDS; whole sign-off run
     - +0.5 flow; -0.8 sign-off (one input port into tile 5)
     - 0
     - +2.5 sign-off (shift, capture at FF)
     - four edges over
     - 0 router violations
     - 56,378 top cells
   * - cluster-12
     - top
     - ECO stage, GDS
     - +1.3 flow
     - 0
     - -39.2 flow (handle compare in the test modes; its clock 57 ps after the mean)
     - not read
     - 0 router violations
     - 59,905 top cells
   * - cluster-13
     - top
     - ECO stage, GDS; whole sign-off run
     - +0.5 flow; one scan port path into an APB register -576.5 at sign-off under an 800 ps bound, later 5 ns
     - 0
     - -10.5 flow; -0.004 sign-off (core6_desc_ready, shift and capture at FF)
     - four edges over
     - 0 router violations
     - 56,376 top cells
   * - tile-4
     - tile
     - GDS, views (not kept)
     - +44.4
     - 0
     - +10.1
     - not read
     - 0 router violations
     - 34,383 cells
   * - tile-5
     - tile
     - GDS, views; whole sign-off, SIGNOFF PASS
     - +21.2 flow (ready inputs with their 140 ps margin); +85.7 sign-off
     - 0
     - +11.2 flow; +7.7 sign-off
     - not read
     - 0 router violations; sign-off DRC passed
     - 34,805 cells
   * - cluster-14
     - top
     - ECO stage, GDS; sign-off slack group
     - +0.9 flow; -2.7 sign-off (dist_valid into u_ingress.line_data)
     - 0
     - -6.6 flow; -1.7 sign-off (handle compare, shift and capture at FF)
     - not read
     - 0 router violations
     - 57,124 top cells
   * - cluster-15
     - top
     - ECO stage, GDS; sign-off slack group
     - +1.1 flow; -5.3 sign-off (dist_valid into u_ingress.line_data)
     - 0
     - +5.1 flow; +3.9 sign-off
     - not read
     - 0 router violations
     - 57,123 top cells
   * - cluster-16
     - top
     - global route (stopped below -20 ps)
     - -39.6 (egr_req_valid into u_egress.read_index)
     - -301.1
     - +1.5
     - 2 gcell edges over by 1 track
     - not run
     - top cells not read
   * - cluster-17
     - top
     - ECO stage, GDS; whole sign-off twice: FAIL only on emptied pending rows, then SIGNOFF OPEN (power, IR refused on the locked limits)
     - +3.6 flow; +0.1 sign-off
     - 0
     - -2.6 flow (one end, with the ECO's margins); +3.6 sign-off
     - 1 gcell edge over by 1 track
     - 0 router violations; sign-off DRC clean
     - 57,250 top cells
   * - cluster-18
     - top
     - ECO, final and timing stages on cluster-17's route; slack-only sign-off and two flat sessions (not adopted)
     - +4.6 flow (hand-off SDC); -1.0 sign-off
     - 0
     - +1.7 flow; +2.4 sign-off; flat shift FF -1.19
     - as cluster-17
     - 0 router violations
     - 57,307 top cells
   * - tile-6
     - tile
     - GDS, views; whole sign-off twice, SIGNOFF PASS
     - +11.7 flow; +61.0 sign-off
     - 0
     - +10.2 flow; +9.8 sign-off
     - 25 gcell edges over by 1 track
     - 0 router violations; sign-off DRC passed
     - 34,822 cells, 50,053 die
   * - cluster-19
     - top
     - ECO stage, GDS; whole sign-off: IR drop open, levels failed on a stale tile run
     - +19.2 flow (hand-off SDC); +15.8 sign-off
     - 0
     - +8.3 flow; +9.8 sign-off
     - 1 gcell edge over by 1 track
     - 0 router violations; sign-off DRC passed
     - 55,719 top cells, 539,715 die
   * - tile-7
     - tile
     - global route; budgets from the top's paths, two builds, stopped before detailed routing
     - -52.7 and -26.6 after global route
     - n/a
     - +0.7 and -1.5 after global route
     - 1,129 and 600 gcell edges over
     - not routed
     - 62% at placement
   * - cluster-20
     - top
     - ECO stage, GDS; new grid; ``--release`` sign-off: IR ('tool:'), port buffer, levels and record failed
     - +17.4 flow (hand-off SDC); +23.2 sign-off
     - 0
     - +6.3 flow; +2.0 sign-off
     - 1 gcell edge over by 1 track
     - 0 router violations; sign-off DRC passed
     - 54,686 top cells, 539,715 die
   * - cluster-21
     - top
     - ECO stage, GDS; mended descriptor crossing, function-mode minimums on the chip's ports in the test modes, ``scan_en`` timed in capture, forwarded clocks' window checked; whole sign-off: SIGNOFF OPEN, IR ('tool:') open
     - +1.9 flow (hand-off SDC); +0.6 sign-off
     - 0
     - +8.4 flow; +7.5 sign-off (capture, FF)
     - 5 gcell edges over by 1 track
     - 0 router violations; sign-off DRC passed
     - 56,737 top cells, 539,715 die
   * - cluster-22
     - top
     - global route; placed, given its tree and repaired against a budget view of the tile, long nets on M6 and M7; stopped before detailed routing
     - -94.0 after global route, against the budget view
     - -470,685
     - -6.6 after global route
     - 7 gcell edges over
     - not routed
     - not routed
   * - cluster-23
     - top
     - ECO and final stages again from cluster-21's route, the ECO's hold repair padding only the ends under its margin; whole sign-off: SIGNOFF OPEN, IR ('tool:') open; not adopted
     - +4.6 flow; +3.1 sign-off
     - 0
     - +5.0 flow; +5.7 sign-off (shift and capture, FF)
     - as cluster-21
     - 0 router violations; sign-off DRC passed
     - 56,185 top cells, 539,715 die

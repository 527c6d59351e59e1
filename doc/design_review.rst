Design review
=============

The plan was reviewed by reviewers who had no part in it, and each row below names the test or run that covers its finding. Rows 1 to 10 come from the review of the first plan and rows 11 to 15 from a second review of the revised plan. Rows 16 and 17 are possible faults found by reasoning while the protocol models were written, outside what the models check. Rows 18 and 19 are faults in the RTL that the first top run found. Rows 20 to 29 are the items of the closure plan that followed the first whole top runs.

Names of the form test=NAME are runs of the top-level testbench. Every one of them passes on the RTL at 8 tiles with seeds 1 to 8 in both simulators (Top-level testbench notes), and sign-off's bench group passed in the whole top run on cluster-17. Run names are rows of the runs table. Where a row's check has not been made, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 33 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - L2 lines for one bank arrive every cycle while egress reads that bank every other cycle. A two-entry write buffer overflows, a line is lost, and the third write lands at edge 9 against the cap of 8.
     - high
     - No write buffer and no waiting write. The tile picks each write's bank around both reads of its cycle, with one pre-granted slot per scratchpad bank and four L2 ways per set whose way travels in the fill notice.
     - test=banks, test=spill, ingress latency figure of test=workload
   * - 2
     - A core reading every cycle gets at most 750 lines per 1,000 cycles from a three-entry response FIFO with registered readies.
     - high
     - Six entries, for the five-cycle loop plus one bank wait.
     - test=workload (``core_read_permille``)
   * - 3
     - Slot state kept only in the slot map SRAM. A release of a delivered slot reads the stale queued state and leaks the slot, and a second release in the next cycle credits the handle twice.
     - high
     - The live state is kept in flop maps and checked in the release's cycle. The SRAM keeps only the handle and the state at allocation.
     - test=releases
   * - 4
     - After a lock loss the cores see only readies fall. A stale release frees a slot granted again, egress responses in flight are lost untagged, and a request in the first cycle after reset meets the reset edge.
     - high
     - Link-ups ``egr_up`` and ``coreN_up`` beside ``dist_ready``. The far side drops its state when they fall, and they rise together after every tile's ``rst_done`` and the descriptor copy.
     - test=core_reset, test=pll, test=releases
   * - 5
     - After a core reset the APB registers show descriptors that no longer route. After an APB reset they read zero while the old copies still route, and a new descriptor loses to a hidden one.
     - medium
     - The APB side copies all 16 descriptors into the core domain after a core reset, and descriptors read back from the core copies.
     - test=core_reset, test=apb_reset
   * - 6
     - At four tiles the PLL sits at the north end of the spine. Lines for a core that is not built never return their credits, and an egress read of a missing tile gets no response.
     - medium
     - The PLL, power manager and north branch register sit at the centre of the rows built. A line for a missing core is dropped, counted and credited on lane 0. A read of a missing tile returns zeros and is counted.
     - test=descriptors with ``TILES`` below 8, not yet run, because the recorded bench builds only the default ``TILES`` (row 28). The floorplan check script has judged only the 8-tile layout.
   * - 7
     - An egress spacing rule makes ``egr_req_ready`` depend on the same cycle's request across 400 ps in, 400 ps out and 25 ps of uncertainty.
     - medium
     - No spacing rule. Ready is a register, and an egress issue register lets the allocator see the read a cycle ahead. Egress latency is 9 cycles of the cap of 10.
     - test=banks, and the egress port's paths in the top's sign-off timing of cluster-17, which met every item. Flat timing across both levels is open (row 22).
   * - 8
     - A core reads slot 8 and releases it in the next cycle while egress holds bank 0. The read waits, the slot is granted again, and the read returns the new line.
     - medium
     - A release is applied to the free map only after every earlier core read has read its bank.
     - test=banks
   * - 9
     - Two 265 um tiles and the 80 um spine exceed a 600 um top and leave no room for the core-port pins and their buffers.
     - medium
     - The top's width is derived from the tile: two tiles, the spine and a 10 um pin strip on each side.
     - floorplan check script (passed on cluster-5 and cluster-17), runs cluster-1 (615.06 um die on a 257.5 um tile) and cluster-17 (629.748 um die on the 264.816 um tile), both with 10.044 um strips. The 615.060 um top of the narrowed tile awaits its sign-off (row 21).
   * - 10
     - A 38 um logic column carries about 1,540 vertical nets past its banks against about 1,800 tracks, 84% before its own muxes and buffers.
     - medium
     - The buses also use M5 over the neighbouring macro columns, gaps between macro rows add tracks, and the tile is widened if the congestion map asks for it.
     - run tile-1, trial global routes outside the flow: 49% of the cells over capacity, 35% after the read mux split. Run tile-3: read-mux bands and the M6 adjustment, routed with no violation at 264.816 um, and tile-5 passed sign-off's DRC at that width. At 257.472 um the flow's global route leaves 25 gcell edges one track over, which detailed routing clears, and that layout (tile-6) passed the whole sign-off twice (row 21).
   * - 11
     - No core clock leaves the cluster, so the synchronous ports have no clock in common with the blocks that use them.
     - high
     - Forwarded clocks ``fwd_clk_south`` and ``fwd_clk_core[7:0]`` from the ungated spine branch, balanced to the mean register arrival.
     - test=workload, with the far side of every port clocked by the forwarded clocks, and the port paths in the top's sign-off timing of cluster-17, which met every item. The SDC cannot time the forwarded clocks' 60 ps window, so the top's clock report checks it at every layout stage after the clock tree, at SS and FF on ``core_clk`` and the test clock, and fails the stage outside it. Every arrival of run cluster-21 lies inside (Integration notes, section Forwarded clocks). Flat timing across both levels is open (row 22).
   * - 12
     - An L2 fill overwrites a line that a core has not read yet or is reading.
     - medium
     - No fix needed. The race has a defined outcome, in which a read returns the line written last before it reaches the bank and the fill notice tells the core. Losing an unread L2 copy is by design, because the line's master copy is the buffer its handle names and the credit counts cluster buffer space.
     - test=l2_race, test=spill
   * - 13
     - Stash lines go to L2 while slots are free, because a release has priority on the slot map port.
     - medium
     - Allocation has priority, and valid releases wait in a 4-entry pending queue for a free cycle of the port.
     - test=spill, test=releases
   * - 14
     - An APB reset followed later by a core reset disables routing without notice, because the copy after the core reset sends the zeroed APB registers.
     - high
     - After an APB reset the APB side reloads its descriptors from the core copies before it answers any access.
     - test=reset_sequence
   * - 15
     - An APB access to a core-domain register hangs when the PLL clock is stopped.
     - high
     - Core availability (``rst_n`` and lock, synchronized to ``apb_clk``) ends such accesses with PSLVERR.
     - test=pll
   * - 16
     - The core takes a descriptor or a response, or the spine a lane-1 handle, in a cycle with valid and ready high at the pins. If the tile registered those ready inputs before using them, as it does its other inputs, it would pop its queue a cycle late and offer the same entry again, so one entry would be taken twice.
     - high
     - ``core_desc_ready``, ``core_rsp_ready`` and ``cmp_lane1_ready`` act in the cycle they are high, selecting whether the queue's head register loads its next entry. The Interface Specification states it, and their port budgets end at that load enable.
     - test=workload (``core_read_permille``), test=releases, test=spill, and run tile-5, which times the ready inputs 140 ps later in the tile's layout
   * - 17
     - A core reset pulse too short for the APB side's synchronizer of ``rst_n`` and lock. If the copy after a core reset started only when the APB side saw the core unavailable, the pulse would clear the core copies without a copy, and every line would be dropped while the APB registers still held the old descriptors.
     - medium
     - The core reset sets a copy request, which clears only when a copy has sent descriptors 0 to 15 in order since the reset. The APB side copies whenever it sees the request and ends a waiting access or reload entry as lost, and the link-ups wait for the request to clear.
     - test=core_reset, whose shortest ``rst_n`` pulse lasts 1 ns
   * - 18
     - The first top placement with an interim tile timing model: the translation ran 16 masked compares and the priority tree in one cycle after the port register, about 14 gates and 760 ps (slack -109.4 ps).
     - high
     - The compares run on the handle at the distributor's pins into a match register beside the port register, and the priority runs in the next cycle, so the ingress latency is unchanged.
     - run cluster-1 (record of the fault and fix). The split met in the top's sign-off timing of cluster-17: setup +0.1 ps at SS on ``dist_handle[26]`` into ``u_translate.hit_register[9]``, hold +3.6 ps at FF in shift and capture. The compare's window stays the narrowest of the top (rows 22 to 24).
   * - 19
     - The same run: the power manager's core request flop joined a core port's valid from the die edge with the reset from the spine, up to 750 um apart (slack -131.6 ps, 15 failing endpoints with row 18).
     - high
     - The valids are taken by a flop of their own with no reset, which the placer puts between the edge and the spine, and the request flop with its reset follows it. A core request reaches the power manager a cycle later, which the 12-cycle wake limit covers.
     - run cluster-1 (record of the fault and fix), and the top's sign-off timing of cluster-17, which met every item
   * - 20
     - Every whole top sign-off run up to cluster-17 had its power and IR drop runs refused, because the locked limits gave the SRAMs a macro power at the top, where they sit inside the tiles. The top's core-rail drop has never been measured.
     - high
     - The locked limits give the top no SRAM macro power. Each tile counts at the top with the power of its own run (101.1 mW in tile-5, an estimate), and the PLL with 3 mW (estimate). The top's drop limit is 1.5% of the supply on every net of the top, the tile's 1.0%, the core rails' combined 2.5% and the PLL supply's 2%.
     - Open in the command's figure, a 'tool:' row. The top's whole sign-off run on cluster-21 passed power and read IR drop of 3.68% on VDD and 4.29% on VSS at the tiles against 1.5%, where the command draws each tile's power at one point on each of its M6 supply straps; ``VDD_PLL`` 1.31%. With each tile's current spread along its straps (make supply-drop) the top reads VDD 1.299% and VSS 1.095%, at most 0.90% at the tiles, and 1.80% and 1.77% with the tile's own 0.90% (tile-6) against 2.5%. All estimates.
   * - 21
     - The tile, widened to 264.816 um for routing, reached 60.52% utilization at placement against the specification's 62% (tile-5), and its 51,480 um\ :sup:`2` die and the 552,604 um\ :sup:`2` top exceeded the die-area goals of 50,250 and 541,500 um\ :sup:`2`.
     - medium
     - The tile is back at 257.472 um (50,052 um\ :sup:`2`), 62.5% at placement, and the top is 615.060 x 877.5 um (539,715 um\ :sup:`2`). With the read-mux bands and the M6 adjustment of run tile-3, global route leaves 25 gcell edges one track over, which detailed routing clears with no violation.
     - tile-6 (SIGNOFF PASS, 50,053 um\ :sup:`2`, 62.31% of the core in the final layout) and cluster-19 (DRC and the die-area goal passed, 539,715 um\ :sup:`2`).
   * - 22
     - In shift and capture the top held every port to its functional budget with a 0 ps minimum against the test clock, whose tree is deeper. Hold buffers went onto the handle and line-data inputs, and the function mode paid for them in setup. The flow's timing of cluster-17 against the hand-off SDC files missed setup by 0.4 ps, and flat timing across both levels by 5.19 ps at SS on the south inputs into the spine's registers.
     - high
     - The ports that face blocks on the same chip keep the 0 ps minimum in shift and capture, since those blocks change their outputs one clock to output after the forwarded edge. Only the tester's own pins take the tester's timing (Specification, section Tester timing). The flow's repairs time capture beside the function mode, and the handle compare keeps the narrowest window of the top.
     - cluster-21: sign-off setup +0.6 ps at SS and hold +7.5 ps at FF in capture, met in every mode; flat timing across both levels passes every mode at both corners (func setup +3.64 ps at SS, hold +25.90 ps at SS and +9.52 ps at FF, shift and capture hold +9.39 ps at FF).
   * - 23
     - The spine's clock tree is some 500 ps deep and the test clock's trunk adds some 165 ps at FF, so the 5% derates take about 25 ps from each side of every south input path. The handle compare's longest path may take 313 ps at SS and its shortest must take 94 ps at FF (run cluster-17).
     - medium
     - Shallower trees on both sides of these paths: the three ``spine_delay`` buffers, about 100 ps at SS, and the test clock's trunk, about 165 ps at FF.
     - Not needed: flat timing passes on cluster-19 with the fix of row 22 alone. The insertion delays stayed as they were (spine registers 541.1 ps at SS, tile's own insertion 217.7 ps; runs/cluster-19.rst).
   * - 24
     - If flat timing of the current layout still misses on ``dist_handle`` into ``u_translate.hit_register``, the compare cannot meet its window from the distributor's pins.
     - medium
     - Register ``dist_handle`` at the port before the compares. This changes the RTL after the freeze and needs the new flat timing report as its reason. The ingress path has two spare cycles (Specification, section Pipeline and latency).
     - Not needed: flat timing passes on cluster-19 (row 22), so the RTL keeps its ingress latency of 6.
   * - 25
     - The south port-register fence took every sequential master that a south port reaches through buffers, and the scan inputs run straight to the tiles, so the final DEF of cluster-17 put all eight tiles into a port-register region. The tiles are fixed, so nothing moved, and sign-off's placement check passed.
     - low
     - The search for a port's registers stops at a macro or a hardened block, so only registers are fenced (618 at the top, in 8 boxes).
     - cluster-19: 618 registers fenced in 8 boxes, no tile in a region; sign-off's placement check passed.
   * - 26
     - Sign-off simulates ``spine_apb``, ``spine_translate`` and ``release_control`` as written and places no mutant in them, because Verilator ignores the negative base of the wide part-selects that synthesis writes for their indexed field writes. No mutant tests the descriptor tables or the release pending queue.
     - medium
     - Recode the indexed field writes so that the modules simulate correctly as sign-off reads them, then drop their keep entries.
     - Sign-off's mutants check at the top: 30 of 30 and 20 of 20 with both spine modules mutated; at the tile 29 of 30 and 19 of 20 with release_control mutated. The equivalence checker proved each recoded module equal to the frozen one, and both netlists are unchanged. The tile's survivors 13 and 102 are proved equivalent at the cluster's ports (make proofs).
   * - 27
     - At the top the tiles start from a random state, and in the top's gate-level runs on cluster-2 a tile FIFO's immediate assertion fired before the tile's reset arrived, so the tile's assertions were taken out of the RTL.
     - medium
     - Each check is armed by a register that is set when ``rst`` is first asserted. Nothing else reads that register, so synthesis removes it and the netlists do not change.
     - tile-6's second whole sign-off run and cluster-19's (bench, coverage and gate-level simulation from random start states passed with the checks in); both netlists byte for byte unchanged.
   * - 28
     - The bench builds only the default ``TILES`` of 8, so drops for a core that is not built, egress reads of a missing tile and the quiet ports of absent cores have never run (row 6).
     - medium
     - A bench run at ``TILES`` = 4.
     - ``make bench-tiles4`` (test=tiles and every other run at 4 tiles, in CI), and the top's synthesis at 4 tiles (25,113 cells).
   * - 29
     - An egress client reads an L2 index that it learned of from the core. A later line of the same set lands in that way before the read reaches its bank, and the read returns the later line. The egress port has no fill notice and the cluster adds no handle to a line, so nothing at the port shows it.
     - medium
     - No change to the design, which keeps no L2 tags (row 12). The Interface Specification, section Egress port, and the Integration notes state the rule: read an L2 index over the egress port only when the line can be told by its own data, such as a handle that the line format carries, and compare it.
     - test=l2_race checks that egress reads of L2 indexes return the line last written before their bank edge, which the bench can see because its lines carry their handle in word 0. The egress client's own check lies outside the cluster, and no test covers it.

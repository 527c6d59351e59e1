Design review
=============

The plan was reviewed by reviewers who had no part in it, and each row below names the test or run that covers its finding. Rows 1 to 10 come from the review of the first plan and rows 11 to 15 from a second review of the revised plan. Test names are runs of the top-level testbench.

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
     - test=descriptors with ``TILES`` below 8, floorplan check script at each ``TILES``
   * - 7
     - An egress spacing rule makes ``egr_req_ready`` depend on the same cycle's request across 400 ps in, 400 ps out and 25 ps of uncertainty.
     - medium
     - No spacing rule. Ready is a register, and an egress issue register lets the allocator see the read a cycle ahead. Egress latency is 9 cycles of the cap of 10.
     - test=banks, egress port paths in the top's timing sign-off
   * - 8
     - A core reads slot 8 and releases it in the next cycle while egress holds bank 0. The read waits, the slot is granted again, and the read returns the new line.
     - medium
     - A release is applied to the free map only after every earlier core read has read its bank.
     - test=banks
   * - 9
     - Two 265 um tiles and the 80 um spine exceed a 600 um top and leave no room for the core-port pins and their buffers.
     - medium
     - The top's width is derived from the tile: two tiles, the spine and a 10 um pin strip on each side.
     - floorplan check script
   * - 10
     - A 38 um logic column carries about 1,540 vertical nets past its banks against about 1,800 tracks, 84% before its own muxes and buffers.
     - medium
     - The buses also use M5 over the neighbouring macro columns, gaps between macro rows add tracks, and the tile is widened if the congestion map asks for it.
     - global-route congestion map of the first tile run
   * - 11
     - No core clock leaves the cluster, so the synchronous ports have no clock in common with the blocks that use them.
     - high
     - Forwarded clocks ``fwd_clk_south`` and ``fwd_clk_core[7:0]`` from the ungated spine branch, balanced to the mean register arrival.
     - test=workload, with the far side of every port clocked by the forwarded clocks, and port paths in the top's timing sign-off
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

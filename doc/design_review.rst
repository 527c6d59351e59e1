Design review
=============

The plan was reviewed by reviewers who had no part in it, and each row below names the test or run that covers its finding. Rows 1 to 10 come from the review of the first plan and rows 11 to 15 from a second review of the revised plan. Rows 16 and 17 are possible faults found by reasoning while the protocol models were written, outside what the models check. Rows 18 and 19 are faults in the RTL that the first top run found.

Names of the form test=NAME are runs of the top-level testbench. Each of them is written, and none is recorded as passing on the RTL yet. Run names are rows of the runs table. Sign-off checks and flow stages marked not yet run have not reached that point.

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
     - test=descriptors with ``TILES`` below 8 (not yet run, because the testbench builds only the default ``TILES``), floorplan check script at each ``TILES`` (placed only at 8 so far)
   * - 7
     - An egress spacing rule makes ``egr_req_ready`` depend on the same cycle's request across 400 ps in, 400 ps out and 25 ps of uncertainty.
     - medium
     - No spacing rule. Ready is a register, and an egress issue register lets the allocator see the read a cycle ahead. Egress latency is 9 cycles of the cap of 10.
     - test=banks, egress port paths in the top's timing sign-off (not yet run)
   * - 8
     - A core reads slot 8 and releases it in the next cycle while egress holds bank 0. The read waits, the slot is granted again, and the read returns the new line.
     - medium
     - A release is applied to the free map only after every earlier core read has read its bank.
     - test=banks
   * - 9
     - Two 265 um tiles and the 80 um spine exceed a 600 um top and leave no room for the core-port pins and their buffers.
     - medium
     - The top's width is derived from the tile: two tiles, the spine and a 10 um pin strip on each side.
     - floorplan check script, runs cluster-1 and cluster-2 (629.748 um die with 10.044 um strips)
   * - 10
     - A 38 um logic column carries about 1,540 vertical nets past its banks against about 1,800 tracks, 84% before its own muxes and buffers.
     - medium
     - The buses also use M5 over the neighbouring macro columns, gaps between macro rows add tracks, and the tile is widened if the congestion map asks for it.
     - run tile-1, trial global routes outside the flow: 49% of the cells over capacity, 35% after the read mux split. Still open, and the flow's own global route is not yet run
   * - 11
     - No core clock leaves the cluster, so the synchronous ports have no clock in common with the blocks that use them.
     - high
     - Forwarded clocks ``fwd_clk_south`` and ``fwd_clk_core[7:0]`` from the ungated spine branch, balanced to the mean register arrival.
     - test=workload, with the far side of every port clocked by the forwarded clocks, and port paths in the top's timing sign-off (not yet run)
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
     - test=workload (``core_read_permille``), test=releases, test=spill
   * - 17
     - A core reset pulse too short for the APB side's synchronizer of ``rst_n`` and lock. If the copy after a core reset started only when the APB side saw the core unavailable, the pulse would clear the core copies without a copy, and every line would be dropped while the APB registers still held the old descriptors.
     - medium
     - The core side raises a copy-needed flag from its reset until all 16 descriptors have been written again, the APB side copies whenever it sees the flag, and the link-ups wait for it to clear.
     - test=core_reset, whose shortest ``rst_n`` pulse lasts 1 ns
   * - 18
     - The first top placement with an interim tile timing model: the translation ran 16 masked compares and the priority tree in one cycle after the port register, about 14 gates and 760 ps (slack -109.4 ps).
     - high
     - The compares run on the handle at the distributor's pins into a match register beside the port register, and the priority runs in the next cycle, so the ingress latency is unchanged.
     - run cluster-1 (record of the fault and fix), next top run not yet made
   * - 19
     - The same run: the power manager's core request flop joined a core port's valid from the die edge with the reset from the spine, up to 750 um apart (slack -131.6 ps, 15 failing endpoints with row 18).
     - high
     - The valids are taken by a flop of their own with no reset, which the placer puts between the edge and the spine, and the request flop with its reset follows it. A core request reaches the power manager a cycle later, which the 12-cycle wake limit covers.
     - run cluster-1 (record of the fault and fix), next top run not yet made

Specification
=============

Design
------

The packet stash cluster takes 64-byte packet lines from the cluster's packet distributor, one line per cycle at 1.25 GHz (640 Gb/s). For each line it decides which core should see it and writes the line into that core's tile, either into the tile's scratchpad or into its L2 data slice. The core then reads the line through its own port, and the egress engine can read any line of any tile over the spine. When the cluster gives up a line, a credit carrying the line's handle returns to the distributor. You program the region descriptors and the PLL through a 32-bit APB port.

The design is built in ASAP7 and is signed off at two levels. The chip carries twelve such clusters.

.. list-table:: Levels
   :header-rows: 1
   :widths: 12 16 40 18 14

   * - Level
     - Module
     - Contents
     - Cells placed (planned)
     - Macros
   * - top
     - ``stash_cluster``
     - spine logic, ``TILES`` tile instances, the PLL
     - 43,529 spine (32,000)
     - up to 8 tiles, 1 PLL
   * - partition
     - ``stash_tile``
     - one core's scratchpad, L2 data slice, slot allocator, bank crossbar and core port
     - 31,743 (36,000)
     - 16 ``fakeram7_64x256``, 1 ``fakeram7_256x34``
   * - black box
     - ``cluster_pll``
     - the clocking team's PLL, with views written by this project
     - none
     -

The parameter ``TILES`` (4 to 8, default 8) sets the size of the top, and the design is built at 8 (section Sizing). The tiles are instances ``u_tile0`` to ``u_tile3`` and, inside generate blocks, ``g_tile4.u_tile4`` to ``g_tile7.u_tile7``, of which only those below ``TILES`` are built. The PLL is ``u_pll``. The tile is a hardened block with no parameters. At eight tiles the cluster places 8 x 17 SRAM macros and the PLL, 137 macros in all.

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Unit
     - Where
     - Job
   * - ingress port
     - spine foot
     - registers ``dist_*`` and drives ``dist_ready``
   * - translation unit
     - spine foot
     - compares each handle at the distributor's pins with the 16 core-domain descriptor copies into a match register, then picks the lowest hit (core and stash bit) or drops the line
   * - spine pipeline
     - spine
     - one register stage per branch in each direction: the south branch ``u_branch_south`` (rows 0 and 1) at the row 0 to row 1 channel, the north branch ``g_branch_north.u_branch_north`` (rows 2 and 3, only when ``TILES`` is above 4) just north of the PLL
   * - egress engine
     - spine foot
     - accepts egress reads behind a registered ready, tells the power manager which tile is read, merges read data, answers reads of tiles that are not built
   * - completion tracker
     - spine foot
     - returns credits with their handles on two lanes
   * - APB registers
     - spine foot, ``apb_clk``
     - descriptors, PLL control, status, counters, clock-gating control, descriptor copy and reload
   * - power manager
     - spine, beside the PLL
     - sleep and wake of each tile, the root clock gates
   * - clock root
     - spine, south of the PLL
     - clock muxes, root clock gates, ungated spine branch, forwarded clock buffers
   * - reset control
     - spine
     - reset synchronizers, lock gating, reset pipeline, link-up state
   * - slot allocator
     - tile
     - 256-bit free map and 256-bit delivered map, one pre-granted slot per bank, one grant and one release per cycle
   * - slot map
     - tile
     - ``fakeram7_256x34`` holding the handle and the state at allocation of each scratchpad slot
   * - bank crossbar
     - tile
     - one write and two reads a cycle on eight banks, with the write's bank chosen around the reads, and one read mux per array (``array_read_mux``)
   * - descriptor ready queue
     - tile
     - 16 entries of slot and handle toward the core
   * - core port
     - tile
     - read requests, a 6-entry response FIFO, releases, L2 fill notices, link-up
   * - release pending queue
     - tile
     - 4 accepted releases, each waiting for the core reads ahead of it and for its handle from the slot map
   * - release queue
     - tile
     - 4 handles of released slots waiting for lane 1

The slot allocator is the hardest unit. Each bank's quarter of the free map (64 slots) keeps one pre-granted slot, found by a 64-bit search a cycle ahead, so that no search lies in the grant loop. The free map takes one grant and one release in the same cycle.

Data flow
~~~~~~~~~

**Ingress.** A line enters at the spine foot, where the translation unit picks its core and stash bit. A line that no enabled descriptor matches, or whose core is not built, is dropped there and counted. Every other line travels up the spine through one branch register to its tile. The tile's allocator places it in a scratchpad slot or an L2 way, and the line is written into its bank. A scratchpad line gives the core a descriptor (slot and handle) through the descriptor ready queue. An L2 line gives the core a fill notice and returns its credit at once on lane 0, and so does a dropped line.

**Egress.** An egress read enters at the foot, travels up the spine to its tile, reads one bank and returns over the spine's second 512-bit bus. The tiles' read data are OR-merged at the branch registers, which works because a tile drives zeros when it has no response. Every tile sees the same number of stages, so responses come back in order at a fixed latency.

**Core reads and releases.** A core reads any line of its own tile through the core port. The read waits only when the egress read of the same cycle takes its bank. When the core is done with a scratchpad slot it releases it. The release is checked against the flop maps, waits in the release pending queue for a cycle in which the slot map port is free, reads the slot's handle, frees the slot and puts the handle in the release queue. The completion tracker takes one handle per cycle from the tiles' release queues and returns it on lane 1.

**Configuration.** The APB registers live in the APB clock domain. Descriptors are written there first and then cross to the core-domain copies that the translation unit uses.

Every SRAM, clock gate, clock mux, clock buffer and synchronizer is instantiated through the wrapper modules ``sram_64x256``, ``sram_256x34``, ``clock_gate``, ``clock_mux``, ``clock_buffer``, ``synchronizer`` and ``reset_sync``. Every flop has a synchronous reset or none, because the ASAP7 scan flops have no asynchronous reset. The core-domain reset ``rst`` is active high.

Memories
--------

A tile holds eight banks. A bank is two ``fakeram7_64x256`` macros side by side, one for bits 255:0 and one for bits 511:256, so one bank access reads or writes one whole line. Banks 0 to 3 form the scratchpad and banks 4 to 7 the L2 data slice, 16 KB each.

Both arrays use one index layout. Index bits 1:0 select the bank within the array and bits 7:2 the row. A scratchpad slot ``s`` therefore lies in bank ``s[1:0]``, row ``s[7:2]``. The L2 slice is 64 sets of four ways with one way per bank, and an L2 index is ``{set, way}`` with the set in bits 7:2. An L2 line goes to set ``handle[7:2]``, in a way that the tile picks, and overwrites whatever was there. The index travels in the fill notice, so the core's L2 controller keeps the tags.

The slot map is one ``fakeram7_256x34`` per tile, addressed by slot. Bits 31:0 hold the handle and bits 33:32 the slot's state as written at allocation. The live state of a slot (free, queued, delivered) is kept in the flop maps instead, because a release must be checked in the cycle it arrives.

.. list-table:: Macros
   :header-rows: 1
   :widths: 20 16 14 50

   * - Macro
     - Organization
     - Size (um)
     - Use
   * - ``fakeram7_64x256``
     - 64 x 256, 6-bit address
     - 33.25 x 46.8
     - 16 per tile, two per bank
   * - ``fakeram7_256x34``
     - 256 x 34, 8-bit address
     - 8.93 x 42
     - slot map, one per tile

The macros have one port and no write mask. Read data is registered in the macro and is valid after the clock edge of the access, with a clock-to-output time of 218 ps (estimate, 240 ps with the 10% derate for a typical-only view). With ``ce_in`` low the output holds. On a write the macro returns the word that was there before the write. The project's own simulation models of the two macros follow this behaviour. No macro is reset, so a core reset leaves every line in place, and a read of an index that was never written returns whatever the SRAM holds.

A bank stores the 512 bits of ``dist_data`` as the distributor sent them. The cluster adds no handle, tag or check bits to a line, so a line carries its handle only where the distributor's line format puts it there. The handle of a scratchpad line is kept in the slot map and offered in the descriptor, and the handle of an L2 line travels only in the fill notice.

Protocols
---------

This section gives the rules. The Interface Specification gives what is seen at the ports, cycle by cycle.

**Translation.** A handle matches descriptor ``n`` when ``(handle & MASK) == (MATCH & MASK)`` and the descriptor is enabled. The lowest-numbered enabled matching descriptor wins and gives the core and the stash bit. A line that no enabled descriptor matches, or whose winning descriptor names a core at or above ``TILES``, is dropped, counted in ``DROP_COUNT``, and credited on lane 0 at the same fixed latency as an L2 line.

**Distributor credits.** The distributor sends a line only while it holds a credit, and the cluster never refuses a line. The credit count is one for each scratchpad slot of eight tiles (8 x 256) plus 64 for the pipeline and the return backlog, so that lane-0 credits return before the distributor runs dry. The cluster returns exactly one credit for each line it gives up, with the line's handle. Lane 0 carries lines given up on the ingress path (written to L2 or dropped) at a fixed latency from acceptance, so lane 0 needs no arbitration. Lane 1 carries the handles of released scratchpad slots, taken round-robin from the tiles' release queues, one per cycle.

**Transfers.** A valid/ready transfer happens in a cycle in which valid and ready are both high at the pins. Every ready output is driven from a register. The ready inputs act in the cycle they are high: ``core_desc_ready``, ``core_rsp_ready`` and ``cmp_lane1_ready`` at the tile, and so ``coreN_desc_ready`` and ``coreN_rsp_ready`` at the top, select whether the head register of their queue loads the next entry at the end of that cycle. These are the only tile inputs that do not go into a register first, because a registered ready would let the far side count a transfer that the tile has not made.

**Bank arbitration.** Each cycle a tile serves one egress read, one core read and one write. The egress read never waits, so egress data keeps its fixed latency. The core read waits only when the egress read takes the same bank, and the wait repeats for as long as egress reads keep taking that bank. The write never waits either, because the tile puts it in a scratchpad slot or an L2 way whose bank neither read takes in that cycle. Two reads can take at most two of the four banks of an array, so at least two remain for the write. The allocator sees both reads in the cycle before their bank access, from the egress read about to enter its issue register and from the oldest waiting core read. There is no write buffer.

**Held slots.** A slot is held by its core from the cycle after its descriptor transfer. The delivered bit is set by the end of that cycle, so a release presented in that cycle is valid. A release presented in the transfer cycle itself is ignored and counted.

**Release.** Only a release of a held slot is valid. A release of a slot that is free, or queued (its descriptor not yet taken by the core), or already released, is ignored and counted in ``REL_IGNORED_COUNT``. The check clears the delivered bit in the cycle after the release is accepted, so a second release of the slot in the next cycle is ignored too.

**Release and earlier reads.** A release is applied to the free map only after every core read accepted before it, or in the same cycle, has read its bank, so such a read never returns a line written after the release. When a release is checked it records how many core reads are still waiting for their bank, counting a read accepted in the same cycle as the release. Every core bank read counts each waiting entry down by one, and the head entry is applied only when its count is zero. The RTL carries an assertion of this rule, which is checked from the tile's first reset on. The allocator model also checks it, and the banks run of the testbench reaches the case in which a read waits behind an egress read while its slot is released.

**Slot map port.** Allocation and release are the only users of the slot map port, and allocation has priority. An allocation writes the handle and state of its slot in the cycle of its SRAM write. Every accepted release takes an entry of the release pending queue (4 entries), and one that fails its check is marked ignored and passes through without effect. The queue reads each entry's handle from the slot map, oldest first, in cycles that no allocation uses, and keeps it. The head entry retires when its count is zero, its handle is in and the release queue has room, and in the next cycle the slot's free bit is set and its handle enters the release queue. ``core_rel_ready`` is high only while the entries held, the release in the input register and one more release fit in the four entries, so the queue never overflows and takes one release per cycle. Because allocation comes first, a release can wait for up to 255 allocations under back-to-back stash lines, with ``core_rel_ready`` low meanwhile.

**Pre-grants.** Each bank searches its quarter of the free map for its lowest free row other than its current pre-grant, on the map as it stands at the start of the cycle, with no bypass. A bank that has no pre-grant loads the result at the end of the cycle. A bank whose pre-grant is granted has none in the next cycle and loads a new one at its end. A slot set free can therefore be granted two cycles later at the earliest. The pre-grants are empty after reset and load in the first cycle, long before the link-ups rise.

**Link-up.** ``dist_ready``, ``egr_up`` and every ``coreN_up`` are low while the core domain is in reset. They fall together and rise together, in one cycle, and rise only after every built tile reports ``rst_done`` and the descriptors have been copied into the core domain again, so the first transfer after they rise meets logic that is running. Each link-up stays low until every far side has seen it low, which the descriptor copy guarantees because it takes far longer than a far side needs. While a link-up is low the cluster sends nothing on that port (no credit, descriptor, fill notice, read data or egress data), and the tile holds ``core_desc_valid``, ``core_rd_ready`` and ``core_rel_ready`` low while ``core_up`` is low. When a link-up falls, the far side drops what it holds on that port.

**Descriptor crossing.** A descriptor write sends the whole descriptor (index, match, mask and control), as its three registers stand with the new word in place, to the core domain by a four-phase request and acknowledge handshake, with the data held until the acknowledge. The core side serves a request (captures it, applies it in the next core cycle and raises the acknowledge) only if it has seen the request low since the last core reset cycle in which the request was high, and only while no copy is needed. A copy entry is the exception and is served whenever it is seen, because it writes the APB register's value and applying it twice does no harm. The core side also echoes the request back through a synchronizer. After a handshake the APB side launches nothing until both the acknowledge and the echo read low, so an acknowledge of an abandoned request is never taken for the next one. The echo falls in the same core cycle as the acknowledge, so an access keeps its latency. The core side updates its copy in one edge, so every line is translated with either the old or the new descriptor, never a mix. The APB register takes the new word when the acknowledge returns, and only then does the write complete, so a write that ends with PSLVERR leaves the APB register as it was. Reads of descriptors and of the core-domain counters cross by the same handshake, and the core side holds the read data until the next request. Descriptors read back from the core copies, so software always sees what routes traffic.

The APB side ends a handshake as lost when no acknowledge has arrived and either the core domain is unavailable (``rst_n`` or lock low after its synchronizer) or, for an access or reload entry, it sees the copy request. A lost access ends with PSLVERR and leaves its APB register unchanged. An acknowledge already on its way wins, and the access then completes without error. A request held high across a core reset, and an access or reload raised after a core reset that the APB side has not yet seen, are therefore never served.

**Descriptor copy.** The core reset sets the core side's copy request. It clears only when a copy has sent descriptors 0 to 15 in that order since the reset, in the core cycle in which the acknowledge of descriptor 15 rises. Descriptor 0 starts the count again and an entry out of order clears it, so neither a copy that began before the reset nor a write by an access counts. The APB side sees the copy request through a synchronizer and copies all 16 descriptors from its registers, and the link-ups rise only after the request clears. A copy goes on to its next entry only while the core domain is available. A copy that meets an unavailable core domain stops and starts again from descriptor 0 once the core domain is available and the copy request is seen. Because the core side asks for the copy, a core reset too short for the APB side's ``rst_n`` synchronizer still leads to one.

Placement
---------

A line whose descriptor has the stash bit goes to the scratchpad when the tile has a pre-granted free slot in a bank that neither read of the write's cycle takes, and its descriptor ready queue has room. The queue has room while fewer than 15 entries are written and not yet counted as taken. A taken entry stays counted until the cycle after the take, and the line in the allocation register is not counted, because the 16th entry is kept for it. While the core takes no descriptor, lines back to back can therefore fill all 16 entries, and lines further apart 15. The slot map port never stops it, because allocation has priority. Otherwise the line goes to the L2 slice, and so does every line without the stash bit.

The tile rotates among the eligible banks. A scratchpad line takes the first eligible bank after the bank of the previous scratchpad line, and an L2 line goes to set ``handle[7:2]`` in the first way above the previous L2 line's way that neither read takes, or else the lowest such way. One rotation pointer serves all sets, so successive lines of one set tend to land in different ways. Which bank and way a line takes is the RTL's choice within these rules, and the testbench accepts any legal choice and checks data by the index that the descriptor or fill notice names.

The L2 slice is a cache of packet lines whose master copy is the packet buffer named by the handle. A fill overwrites whatever was at its index, whether or not a core has read it. This loss is by design, because the distributor's credit counts cluster buffer space and the line's data stays in the buffer that its handle names. A read of an L2 index returns the line written there last before the read reaches the bank, and the fill notice tells the core which handle now lives at that index. The egress port has no fill notice, so an egress read of an L2 index cannot learn from the cluster which line it returned. The Interface Specification, section Egress port, gives the rule for egress clients.

Under sustained stash traffic to one tile, the scratchpad takes a line whenever a slot is pre-granted in a bank free of reads and the descriptor queue has room. Because a bank reloads its pre-grant a cycle after a grant, each bank can take a line at most every other cycle, and a line that finds no eligible bank goes to L2. Releases wait in the pending queue until a cycle comes without a scratchpad allocation, which at the latest happens when the tile's scratchpad is full and its lines go to L2.

Clocks and modes
----------------

.. list-table:: SDC clocks
   :header-rows: 1
   :widths: 18 34 10 16 22

   * - Clock
     - Source
     - Period (ns)
     - Modes
     - Notes
   * - ``core_clk``
     - PLL output pin ``u_pll/clk_out`` at the top, port ``clk`` at the tile
     - 0.8
     - func
     - 8 x ``ref_clk``
   * - ``ref_clk``
     - port ``ref_clk``
     - 6.4
     - func
     - 156.25 MHz, feeds only the PLL
   * - ``apb_clk``
     - port ``apb_clk``
     - 10
     - func
     - 100 MHz
   * - ``test_clk``
     - port ``test_clk`` at the top, port ``clk`` at the tile
     - 10
     - shift, capture
     - 100 MHz
   * - ``fwd_clk_south``
     - generated on port ``fwd_clk_south`` from ``u_pll/clk_out``, divided by 1
     - 0.8
     - func
     - forwarded to the distributor and the egress engine
   * - ``fwd_clk_core0`` to ``fwd_clk_core7``
     - generated on ports ``fwd_clk_core[7:0]`` from ``u_pll/clk_out``, divided by 1
     - 0.8
     - func
     - forwarded to each core

Setup uncertainty is 25 ps (PLL jitter included) and hold uncertainty 8 ps on every clock. ``core_clk``, ``ref_clk`` and ``apb_clk`` are asynchronous to one another.

.. list-table:: Modes
   :header-rows: 1
   :widths: 16 14 14 56

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocking
   * - func
     - 0
     - 0
     - PLL output on the core root, ``apb_clk`` on the APB root
   * - shift
     - 1
     - 1
     - ``test_clk`` on both roots at 100 MHz, every clock gate open
   * - capture
     - 1
     - 0
     - ``test_clk`` on both roots, clock gates follow their enables

The PLL output drives one input of the core clock mux ``u_clocks.u_core_clock_mux``, a few micrometres south of the PLL. With ``scan_mode`` high that mux selects ``test_clk``, and so does the APB clock mux ``u_clocks.u_apb_clock_mux``. In the function mode's SDC the case analysis sits on the muxes' select pins, so that ``scan_mode`` stays a timed input of the reset synchronizers. ``scan_mode`` also makes the reset synchronizers pass the reset ports straight through and removes the lock term from the core reset, because the PLL is bypassed in test and need not lock. ``scan_mode`` and ``scan_en`` are held constant within each mode.

**Forwarded clocks.** No other core clock leaves the cluster, so the far side of every synchronous port gets its clock from the cluster. ``fwd_clk_south`` serves the distributor and egress ports at the south edge, and ``fwd_clk_core[N]`` serves core port N beside that core's pins. Each is driven by a ``clock_buffer`` from the ungated spine branch (``u_clocks.u_fwd_south_buffer`` and ``u_clocks.u_fwd_core_buffer0`` to ``7``), and ``fwd_clk_core[N]`` is driven for every N, also for tiles that are not built. The SDC declares each as a generated clock on its port. The timer treats such a port as a clock source and times no path to it, so the SDC's output delays there only keep the port constrained. The far side launches and captures its port signals on these clocks. The port budgets count from the mean clock arrival at the cluster's registers, and the trees are balanced so that each forwarded clock reaches its pin at that mean. Each forwarded clock must reach its pin within 60 ps of the mean, early or late, and the far side must allow for that offset (Integration notes, section Forwarded clocks). The top's clock report checks this window at every layout stage after the clock tree, at both corners, on ``core_clk`` and on the test clock, and fails the stage when an arrival lies outside it. In shift and capture the forwarded clocks carry ``test_clk``, and the test-mode port timing counts from the same mean arrival (section Scan).

**Crossings.** Every crossing between ``core_clk`` and ``apb_clk`` uses a ``synchronizer`` or the descriptor handshake. Each crossing path is bounded with ``set_max_delay -ignore_clock_latency`` of 0.8 ns and has its hold check removed with ``set_false_path -hold``, so that the data of the handshake settles before its request is seen.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 30 22 48

   * - Signal
     - Direction
     - Method
   * - ``rst_n``
     - port to ``core_clk``
     - ``reset_sync``
   * - ``apb_rst_n``
     - port to ``apb_clk``
     - ``reset_sync``
   * - PLL ``lock``
     - PLL to ``core_clk``
     - ``synchronizer``
   * - core available (``rst_n`` and lock)
     - ports to ``apb_clk``
     - ``synchronizer``
   * - descriptor and counter transfers
     - both ways
     - four-phase handshake, request, acknowledge and the request's echo through synchronizers, data held
   * - copy request
     - ``core_clk`` to ``apb_clk``
     - ``synchronizer``
   * - links up (``STATUS`` bit 2)
     - ``core_clk`` to ``apb_clk``
     - ``synchronizer``
   * - ``CG_CTRL`` bits
     - ``apb_clk`` to ``core_clk``
     - one ``synchronizer`` per bit, each bit acting alone
   * - ``PLL_CTRL`` to the PLL
     - ``apb_clk`` to the PLL
     - static inputs of the PLL

**Corners and cells.** Setup and hold are signed off at SS (0.63 V, 100 C) with OCV, and hold also at FF. At most 32% of the cells may be SLVT.

Resets
------

Core reset
~~~~~~~~~~

The core domain is in reset while ``rst_n`` is low or the PLL reports no lock. ``rst_n`` passes a ``reset_sync`` in the core domain, and the PLL's ``lock`` passes a ``synchronizer``. The two are combined in the reset register of ``u_reset`` and pipelined through two more registers to the spine logic and to every tile's ``rst``. The link-up registers and the power manager take the first stage, so the link-ups are low before any logic behind a port applies its reset. Every part of the core domain, the spine and every tile, is in reset together for at least one cycle before any part leaves it, because a part that missed the reset would return stale egress data or credits after the links rise.

.. list-table:: Core reset, edge by edge
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Event
   * - E
     - the reset register rises, at the third rising edge of ``core_clk`` after ``rst_n`` or the lock falls (the fourth when the synchronizer's first stage misses the change)
   * - E + 1
     - the link-up registers clear, every root clock gate opens and every ``pm_sleep`` falls
   * - E + 2
     - ``dist_ready``, ``egr_up``, ``egr_req_ready`` and every ``coreN_up`` fall together, the credit and egress outputs are held at zero, and ``rst`` rises at every tile pin
   * - E + 3
     - the spine registers take their reset
   * - E + 4
     - the tile registers take their reset, because each tile registers ``rst`` once

A core reset alone, in mid-traffic, does the following:

* ``dist_ready``, ``egr_up`` and every ``coreN_up`` fall together, and every ready and valid output of the core-domain ports is low from that cycle on.
* Lines, reads, responses, descriptors, fill notices and credits in flight are discarded. No credit returns for a line accepted before the link-ups fell.
* The free maps return to all free and the delivered maps to empty. Every queue and FIFO empties.
* The core-domain descriptor copies clear (every descriptor disabled) and the four counters clear.
* The power manager opens every root clock gate and lowers every ``pm_sleep``, because the tiles' synchronous reset needs their clock.

The SRAM contents, the APB registers, the PLL controls and ``CG_CTRL`` are kept. The APB side stays up, and while the core domain is unavailable it ends every access to a core-domain register with PSLVERR.

When ``rst_n`` is high and the PLL has lock again, the reset leaves the pipeline, the spine one edge before the tiles, and every tile's ``rst_done`` goes low and then high. The spine counts a tile as ready only once it has seen that ``rst_done`` low since its own reset, so a value from before the reset is never taken. The core side has asked for the descriptor copy since its reset began, and once the APB side sees the core domain available again it sends all 16 descriptors from its registers. Only then do ``dist_ready``, ``egr_up`` and every ``coreN_up`` rise, together and registered, about 1,220 core cycles after a short core reset ends. The first transfer after they rise meets empty tiles with every slot free, descriptors equal to the APB registers, counters at zero, and a distributor that holds its full credit.

APB reset
~~~~~~~~~

``apb_rst_n`` passes a ``reset_sync`` in the APB domain. An APB reset alone, in mid-traffic, returns the APB registers to their reset values: ``PLL_CTRL`` to enable 1 and multiply 8, ``CG_CTRL`` to auto sleep on with no tile forced awake, and the APB-side descriptor registers to zero. ``apb_pready`` is low while the APB domain is in reset, so an access started then waits. The APB domain takes its reset at the third ``apb_clk`` edge after ``apb_rst_n`` falls (the fourth when the synchronizer's first stage misses the change). Until then ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are free, because the master is in reset too. Traffic continues on the core copies of the descriptors, and the core counters and the link-ups are not touched. If ``PLL_CTRL`` held other values before the reset, the PLL changes its output and loses lock, and a core reset follows.

Three ``apb_clk`` cycles after the APB reset ends, and before it answers any access, the APB side reloads its 16 descriptor registers from the core copies through the read handshake, with ``apb_pready`` held low for every access during the reload. An access started in the first cycle after the reset completes about 105 ``apb_clk`` cycles later. The reload goes on to its next entry only while the core domain is available and the copy request is not seen. The reload is skipped when the APB side sees the copy request or the core domain unavailable, and the APB registers stay at zero. A reload that meets an unavailable core domain or the copy request, during an entry or between two entries, is cut short and clears every APB register. In each case the copy after the core reset then writes the cleared APB registers into the core copies, so every descriptor reads zero afterwards. This also covers an APB reset during a copy, which has restored some core copies and not others. The first access after an APB reset therefore meets descriptor registers equal to the core copies.

Resets in sequence
~~~~~~~~~~~~~~~~~~

An APB reset followed later by a core reset leaves routing as it was. The reload puts the core copies into the APB registers, and the copy after the core reset puts them back.

When the two resets overlap so that both the APB registers and the core copies are cleared before a copy or reload completes, no copy of the descriptors survives. This is the case for a core reset that ends during the APB reset or cuts the reload short, and for an APB reset during the copy. Every descriptor then reads zero and routes nothing until software programs it again. The descriptor registers always show this state, because they read back from the core copies.

PLL stopped or relocking
~~~~~~~~~~~~~~~~~~~~~~~~

Writing ``PLL_CTRL`` enable to 0 stops the PLL, so ``clk_out`` and ``lock`` go low. The core clock and the forwarded clocks stop, and the core domain holds its state with no clock edge, so no port transfers anything. In the APB domain the core becomes unavailable as soon as the synchronized lock falls, so core-domain accesses end with PSLVERR and none hangs. When enable is written to 1 again, the clock runs at once and lock follows after 32 ``ref_clk`` cycles of steady multiply (PLL model, estimate). The core domain sees lock low within a few cycles of the clock's return and runs a full core reset, which ends as above once lock is high. A change of multiply also drops lock and gives a core reset. The design is timed only at multiply 8.

Tile reset
~~~~~~~~~~

A tile's ``rst`` comes only from the core reset pipeline, which drives it from a branch register. The tile captures ``rst`` and every other spine input in a register first, so its registers take the reset at the second edge after ``rst`` rises at the pin. Its outputs are low from the second cycle after ``rst`` rises (``egr_rsp_data`` and ``cmp_lane0_handle`` are zero) until the reset ends, and its core port is closed. ``rst_done`` is high from the first cycle after ``rst`` falls, which is the tile's first working cycle.

Pipeline and latency
--------------------

Edges are counted from the rising edge that ends the cycle in which a transfer is at the top's pins. Every tile sees the same stage count on both paths, because the south branch (rows 0 and 1) and the north branch (rows 2 and 3) each have exactly one register stage in each direction. Egress data therefore returns in order with no collision on the OR-merged bus, and lane-0 credits never collide.

.. list-table:: Ingress and egress pipelines
   :header-rows: 1
   :widths: 8 46 46

   * - Edge
     - Ingress (cap 8)
     - Egress (cap 10)
   * - 1
     - foot port register, descriptor match register
     - foot port register (ready is registered)
   * - 2
     - translation result (lowest matching descriptor)
     - branch register
   * - 3
     - branch register
     - tile input register
   * - 4
     - tile input register
     - tile issue register
   * - 5
     - allocation (bank chosen around the reads)
     - bank read (macro clock edge)
   * - 6
     - SRAM write
     - tile read register at the spine edge
   * - 7
     -
     - branch register, read data OR-merged
   * - 8
     -
     - foot register
   * - 9
     -
     - output register, data valid in the next cycle

The 16 masked compares run on the handle at the distributor's pins, into a match register beside the port register, and the priority among the hits runs in the next cycle. Compare and priority together take about 760 ps at the slow corner and do not fit one cycle after the port register (run cluster-1). The match register also takes each descriptor's stash bit and core with its hit, so that a descriptor written between edges 1 and 2 is used whole, old or new.

The ingress write lands at edge 6 of the cap's 8, and the tile asserts the L2 fill notice in the cycle after the write. Egress data is valid in the cycle after edge 9, within the cap of 10. Neither access waits at a bank, so the ingress path has two spare cycles and the egress path one.

The lane-0 credit of an L2 line leaves the tile from a register in the same cycle as the fill notice, then passes the branch register and the foot's output register, reaching the top's pins 8 cycles after acceptance. A dropped line's credit is delayed at the foot to the same latency. A lane-1 handle is taken by a branch register in a cycle in which the tile's ``cmp_lane1_valid`` and the branch's ``cmp_lane1_ready`` are both high, and it reaches the top's pins two cycles later. One tile can sustain one lane-1 credit per cycle.

At the tile pins, a line in cycle c is written at the end of c + 2, its fill notice and lane-0 credit leave registers in c + 3, and a scratchpad line's descriptor is offered from c + 3 at the earliest. An egress read at the tile pins in cycle c returns its data at the pins in c + 4. Cycle c is cycle t + 3 of the top for ingress and t + 2 for egress.

A core read is registered at the outer edge (edge 1 from its request), moved to the issue register (edge 2), read from the bank (edge 3) and loaded into the response FIFO at the outer edge (edge 4), so its response is offered in cycle d + 4 for a read accepted in cycle d. Each cycle in which an egress read holds the read's bank adds one edge. A read holds one of six credits from the cycle it is accepted through the cycle after its response is taken, and ``core_rd_ready`` is registered. In a stream of reads whose responses are taken at once and that never wait, the five reads accepted in the cycles before hold credits in every cycle, so the port accepts one read per cycle. The response FIFO has six entries to match.

The testbench's workload run prints these figures.

.. list-table:: Bench figures
   :header-rows: 1
   :widths: 34 46 20

   * - Figure
     - Meaning
     - Limit
   * - ``FIGURE ingress_permille``
     - lines accepted per 1,000 cycles while the distributor offers one every cycle
     - at least 1,000
   * - ``FIGURE core_read_permille``
     - the lowest tile's lines delivered per 1,000 cycles while its core reads every cycle and no egress read takes its banks
     - at least 1,000
   * - ``FIGURE ingress_latency_cycles``
     - largest number of cycles from a line at the pins to its fill notice, which equals the edge of its SRAM write
     - at most 8
   * - ``FIGURE egress_latency_cycles``
     - largest number of cycles from an accepted egress read to its data
     - at most 10

Floorplan
---------

The outlines below are those that the layout flow builds, and the top's outline is derived from the tile's. Figures that rest on the macro sizes come from the abstract SRAM and PLL views and are estimates.

Tile
~~~~

The tile is drawn in its east orientation (R0), with the spine edge on the west and the outer edge on the east. Its macros stand in four columns of four, one macro row per bank of each array. The outline is 257.472 x 194.4 um (50,052 um\ :sup:`2`) with a 1.08 um core margin on every side.

.. list-table:: Tile columns, west to east
   :header-rows: 1
   :widths: 34 14 52

   * - Column
     - Width (um)
     - Contents
   * - spine-edge zone
     - 20
     - input registers, allocator, free and delivered maps, slot map macro, release queues, egress output registers
   * - macro column 1 (MY)
     - 33.25
     - scratchpad banks 0 to 3, bits 255:0
   * - logic column A
     - 42.6
     - scratchpad write data, read mux, most of the bank crossbar and response FIFO
   * - macro column 2 (R0)
     - 33.25
     - scratchpad banks 0 to 3, bits 511:256
   * - gap
     - 1.08
     - columns 2 and 3 stand back to back
   * - macro column 3 (MY)
     - 33.25
     - L2 banks 4 to 7, bits 255:0
   * - logic column B
     - 42.6
     - L2 write data and read mux
   * - macro column 4 (R0)
     - 33.25
     - L2 banks 4 to 7, bits 511:256
   * - outer-edge zone
     - 16
     - core port registers, descriptor queue

The macros' pins lie on one vertical edge on M4, so the macros west of a logic column are mirrored (MY) to face it, and columns 2 and 3 turn their pinless edges to each other. The two logic columns take what the outline leaves after the zones, the macros and the gap, 42.6 um each. The macro rows start 2.16 um from the south edge at a pitch of 47.52 um (46.8 um of macro and 0.72 um of gap), on a 2.16 um grid that the cell rows and the M4 tracks share. The slot map stands in the spine-edge zone against column 1 at mid-height.

The height is the planned 195 um snapped to that grid, 194.4 um. The width brings the macros and the placed cells to the 62% utilization target, with utilization counted as standard-cell and macro area over the core area, and is a multiple of 0.432 um, which the placement site and the M5 pitch share. The global-route congestion map of run tile-3 first asked for more vertical tracks in the logic columns, and runs tile-3 to tile-5 used a tile widened to 264.816 um, at 60.52% utilization (run tile-5). With the read-mux bands and the M6 capacity adjustment of run tile-3 in place, the tile is back at 257.472 um and 62.5% at placement. Its global route leaves 25 gcell edges one track over in the logic columns, which detailed routing clears with no violation.

.. list-table:: Tile area
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area (um\ :sup:`2`)
   * - 16 x ``fakeram7_64x256`` (16 x 33.25 x 46.8)
     - 24,897.6
   * - 1 x ``fakeram7_256x34`` (8.93 x 42)
     - 375.1
   * - macros
     - 25,272.7
   * - core area (255.312 x 192.24)
     - 49,081.2
   * - 62% of the core area
     - 30,430.3
   * - standard cells that the outline holds at 62% (30,430.3 - 25,272.7)
     - 5,157.6
   * - die (257.472 x 194.4)
     - 50,052.6

The die-area goal is 50,250 um\ :sup:`2` for the tile and 541,500 um\ :sup:`2` for the top.

Data crosses the macro columns on M5 and M6, which the macros leave free (they block M1 to M4). The tile's M6 straps are twice as far apart as its M5 straps to leave M6 tracks for these buses. Before the read mux was split, about 3,300 nets crossed the two middle macro columns against about 2,800 free M6 tracks, and a trial global route put 49% of the cells over capacity (run tile-1). Each array now has its own read mux (``array_read_mux``) in its logic column, so that one partial result per read crosses the middle columns. That cut the crossing nets to about 1,740, but a trial global route still put 35% of the cells over capacity with a peak of 143%. Run tile-3 then held each bit's read mux, array merge and write-data register in a band at the height of that bit's port pins and let M6 keep back less of its capacity, which brought the global route to a few dozen edges one track over. Every port is registered within about 15 um of its pin.

**Pins.** The tile has pins only on its spine edge and its outer edge, alternately on M4 and M6, from 2.16 um above the south edge to 2.16 um below the north edge, with no M6 pin under a supply strap. Mirroring about the vertical axis (MY) keeps the height of every pin on those two edges, so one pin order serves both orientations, and the spine-edge pins of a mirrored pair meet at equal heights across the spine. On the spine edge, ``ing_data[k]`` and ``egr_rsp_data[k]`` sit side by side in bit order, low halves south and high halves north, with the control, credit, reset, power-manager and scan pins between them around ``clk``. On the outer edge, ``core_rsp_data`` runs in bit order, low half south and high half north, with the other core pins between. The Integration notes, section Pins, give the full order. The spine edge holds 1,152 pins and the outer edge 619.

Top
~~~

The tiles stand in four rows of mirrored pairs across a vertical spine. West tiles (0, 2, 4, 6) are mirrored MY and east tiles (1, 3, 5, 7) stand in R0, so every spine edge faces the spine and every outer edge faces a side of the die. Tile ``N`` sits in row ``N / 2`` (integer division). The die is derived from the tile's outline. The strips, the spine and the foot are snapped up to the grid of the tile's pins, the row step is snapped down, and the die is snapped to the placement site and row.

.. list-table:: Top outline at eight tiles
   :header-rows: 1
   :widths: 64 36

   * - Item
     - um
   * - width: 10.044 (west strip) + 257.472 (tile) + 80.028 (spine) + 257.472 (tile) + 10.044 (east strip)
     - 615.060
   * - row step: 194.4 (tile) + 9.888 (channel), from 194.4 + 10 snapped down
     - 204.288
   * - height: 60.096 (foot) + 3 x 204.288 + 194.4 (row 3) + 10.14 (north strip)
     - 877.5
   * - die area
     - 539,715 um\ :sup:`2`
   * - core margin on each side
     - 0.54

Runs up to cluster-18, built on the 264.816 um tile, had a 629.748 um wide die. With fewer tiles the northern rows are left out and the width stays 615.060 um. With R = ceil(TILES / 2) rows the die is about 469, 673 and 877.5 um high for 2, 3 and 4 rows.

.. list-table:: Tile outlines at eight tiles (die coordinates, um)
   :header-rows: 1
   :widths: 10 26 26 38

   * - Row
     - West tile (MY), x from 10.044 to 267.516
     - East tile (R0), x from 347.544 to 605.016
     - y
   * - 0
     - ``u_tile0``
     - ``u_tile1``
     - 60.096 to 254.496
   * - 1
     - ``u_tile2``
     - ``u_tile3``
     - 264.384 to 458.784
   * - 2
     - ``g_tile4.u_tile4``
     - ``g_tile5.u_tile5``
     - 468.672 to 663.072
   * - 3
     - ``g_tile6.u_tile6``
     - ``g_tile7.u_tile7``
     - 672.960 to 867.360

Row r starts at y = 60.096 + 204.288 r. The channels between rows are 9.888 um, within the specification's 10 um. The spine runs from x = 267.516 to 347.544 um, with its centre line at 307.530 um.

The foot is the band under row 0, 60.096 um high across the die, and holds the port registers, translation unit, egress engine, completion tracker and APB registers, with each south port's register held in a box within 40 um of the edge over its pin. Only registers are held there. The search for a port's registers stops at a macro or a hardened block, so the tiles, which the scan ports reach, are never put into such a box. The east and west strips, 10.044 um wide, hold the core-port pins and their buffers.

**PLL.** The PLL (24 x 30 um, pins on its south side on M5, ``VDD_PLL`` pins on M7) sits on the spine's centre line at the centre of the rows that are built. At eight tiles its lower-left corner is at (295.488, 448.728) um and its centre at (307.488, 463.728) um, between rows 1 and 2. At five or six tiles it sits at the middle of row 1, and at four tiles between rows 0 and 1. A placement blockage reaches 6 um around it (36 x 42 um), and routing blockages cover M1 to M6 over its outline above its pin band, so that its south pins stay reachable. The spine buses pass it in 27.972 um on each side of the PLL, about 22 um beside the blockage, and on M7 above it. The core clock mux is fixed just south of the blockage under the PLL's output, and the root clock gates in the row below the mux. No region holds the power manager or the north branch register, so their place is the placer's. At four tiles there is no north branch.

**Pin edges.** The distributor, egress, APB, reset, test and scan ports, ``ref_clk`` and ``fwd_clk_south`` enter on the south edge, on M5 and M7, in bands around the spine's centre line. Core ports leave on the west edge (even cores) and the east edge (odd cores) on M4 and M6, each at the height and on the layer of the tile pin that it connects to (4,952 pins at eight tiles), with ``fwd_clk_core[N]`` on a free M4 track near the middle of core N's pins. The pins of a core whose tile is not built go anywhere on their side edge. The north edge has no pins. The Integration notes, section Pins, give the bands.

Routing layers
--------------

.. list-table::
   :header-rows: 1
   :widths: 10 12 39 39

   * - Layer
     - Direction
     - Tile
     - Top
   * - M1
     - vertical
     - cells, supply rails
     - spine cells, supply rails
   * - M2
     - horizontal
     - signals, supply rails
     - spine signals, supply rails
   * - M3
     - vertical
     - signals
     - spine signals
   * - M4
     - horizontal
     - signals, macro pins, tile pins
     - spine signals, east and west pins
   * - M5
     - vertical
     - signals over the macros, supply straps
     - spine signals, south pins, supply straps
   * - M6
     - horizontal
     - signals over the macros, supply straps, tile pins, supply pins
     - spine signals, east and west pins
   * - M7
     - vertical
     - not used
     - signals over the tiles and the PLL, south pins, supply straps over the tiles (a listed miss)
   * - M8, M9
     - horizontal, vertical
     - not used
     - power grid, the PLL's own supply straps

Tiles route signals on M2 to M6, with M1 used inside the cells only. The top routes its spine and foot logic on M2 to M7 and crosses the tiles on M7 only. The requirements leave M7 to the top's signals and give power M8 and M9, but the top's grid also lays supply straps on M7 over every tile, so the signals there share M7 with them. Section Power grid and IR drop gives the straps and the reason.

Power grid and IR drop
----------------------

Each tile's grid uses M1 and M2 rails with M5 straps at a 5.4 um pitch and M6 straps at 10.8 um, and its supply pins lie on M6. The top's grid uses the same rails and M5 straps in the spine, with no M6 straps, which leaves M6 to the buses. Over each tile the top lays a grid of its own. ``VDD`` and ``VSS`` straps on M7, 0.544 um wide and 0.16 um apart, run in pairs every 10.8 um with one pair on the tile's centre line, and are joined to every M6 supply strap of the tile that they cross, so that no point of a strap lies more than 5.4 um from a via. M8 carries a ``VDD`` and ``VSS`` pair every 10 um over the whole die, lines 1.6 um wide and 2.7 um apart, placed so that a ``VSS`` line passes 3.4 um below the PLL's keep-out and the first line over every tile is a ``VDD`` line. The core's and the tiles' M8 lines lie on the same tracks and stop 1 um short of each other at the tile edges, where they are bridged, so the side strips, the spine and the tiles form one mesh. M9 straps, 3.2 um wide, run on the 40 um bump lattice and are joined to M8 at every crossing. The spine's M5 straps reach M8 through via stacks. Each stack is cut to the kit's width and spacing rules: the landing pads that a stack leaves on M6 and M7 may be at most 640 nm wide across their layer's direction, and V6 cuts must stand 45 nm apart, so a stack from M5 to M8 takes at most five rows of cuts, and the vias from a tile's M6 straps to M7 take two columns of V6 bars at a pitch of 0.34 um (run cluster-17, after the whole sign-off run on cluster-13 found those three rules broken). Bumps are assumed on a 40 um lattice for each of VDD and VSS, laid from the PLL's centre, with the VSS lattice shifted by half a pitch in x and y. The two VDD sites just north and south of the PLL are the dedicated bumps of the PLL's ``VDD_PLL`` net, which has its own M8 and M9 straps down to the PLL's M7 pins. ``VSS`` is shared. The Integration notes, section Power, give the bump places.

The M7 straps over the tiles break the requirements' layer plan, which leaves M7 to the top's signals and gives power M8 and M9 only. The floorplan check counts 368 of them, 71,539 um in all, which cover 9.7% of M7 over the tiles and block 11.4% of its tracks there, and reports them as a listed miss (key ``supply_layers``). They stay because the tiles' M6 supply straps run horizontally, parallel to M8, so only a vertical layer can join them to the M8 mesh. With direct stacks from M6 to M9 every 40 um and no M7 straps, the top's drop at the tiles was 5.83% on ``VDD`` and 5.44% on ``VSS`` (run cluster-19, with each tile's current spread along its straps) against the top's share of 1.5%. With the M7 pairs the worst top drop is 1.299% and 1.095%, at the clock roots under the PLL, and at most 0.90% at the tiles (run cluster-21). A grid of M8 and M9 only, with denser stacks onto the tiles, has not been built. A stack whose cuts fill its crossing with an M9 strap leaves a pad on M7 as wide as the strap at every crossing with a tile strap of its net, and a vertical M7 route cannot pass a column of such pads, so at the pairs' density those stacks would block as many tracks as the pairs. Stacks of a single column of bar cuts would leave pads about 0.1 um wide, some 3 tracks a column against about 20 for a pair. They carry a strap's current through fewer cuts, though, and the tiles' VDD and VSS straps lie in pairs 96 nm apart, so the lines that the stacks land on must be laid per pair. The drop and the rule checks of such a grid have not been computed.

The drops of the two levels add, so the limit is shared out between them.

.. list-table:: Static IR drop budget (rail at 0.7 V)
   :header-rows: 1
   :widths: 44 28 28

   * - Net and level
     - Share
     - Drop
   * - core rail, inside a tile (tile pins to cells and macros)
     - 1.0%
     - 7.0 mV
   * - core rail, top (bumps to tile pins and spine cells)
     - 1.5%
     - 10.5 mV
   * - core rail, total (the specification's limit)
     - 2.5%
     - 17.5 mV
   * - ``VDD_PLL`` (limit 2%, held to)
     - 1.5%
     - 10.5 mV

The top's sign-off limit of 1.5% applies to every net of the top, so ``VDD_PLL`` is held to 1.5% as well.

Standard-cell power comes from the workload's activity. The tile's analysis counts 3.5 mW per ``fakeram7_64x256`` and 1.2 mW per ``fakeram7_256x34`` at full rate, 57.2 mW of macros per tile. The top's analysis counts each tile with the power of the tile's own sign-off run (101.3 mW in run tile-6) and 3 mW for the PLL. These macro and PLL figures come from the abstract views, so every power and drop figure below is an estimate.

.. list-table:: Static IR drop, last measured
   :header-rows: 1
   :widths: 34 30 36

   * - Net and level
     - Drop
     - Run and method
   * - core rail inside a tile
     - 0.90% (6.27 mV), estimate
     - tile-6, sign-off
   * - ``VDD_PLL``
     - 1.31% (9.16 mV) at 3 mW, estimate
     - cluster-21, sign-off (0.68% by the router's grid analysis)
   * - core rail at the top
     - VDD 1.299%, VSS 1.095%, at most 0.90% at the tiles, estimate
     - cluster-21, ``make supply-drop``, fed at the assumed bumps, each tile's current spread along its M6 supply straps
   * - core rail at the top, one point a strap
     - VDD 3.68%, VSS 4.29% at the tiles, estimate; a 'tool:' row
     - cluster-21, sign-off, each tile drawn at one point on each M6 supply strap
   * - core rail in total
     - VDD 1.80%, VSS 1.77%, estimate
     - cluster-21 with tile-6, the tile's own drop added to the top's at the tile's pins (``make supply-drop``)

Clock tree and skew
-------------------

The PLL output drives the core ``clock_mux`` a few micrometres south of the PLL, outside its blockage, for a load of about 3 fF against the PLL's 8 fF limit (estimate). The mux drives the clock root. The root feeds one ``clock_gate`` per built tile, fixed in the row just below the mux, with its enable from the power manager and its test enable tied to ``scan_en``, and an ungated branch for the spine and the forwarded clock buffers. Each gate drives a trunk to its tile's ``clk`` pin at mid-height of the spine edge. The trunks are matched in delay, so that mirrored tiles arrive together by symmetry and the rows near the PLL are padded to match the far rows. The ungated spine tree and the forwarded clocks are balanced to the same mean arrival. The reference clock is buffered from the south edge to the PLL so that its transition at the PLL is under 30 ps. The core clock's insertion counts from the PLL's output pin, whose drive and transition come from the PLL's views, so every insertion figure of the core clock is an estimate.

The table below is the budget. Across both levels, macro clock pins included, the skew measured 76.67 ps at SS and 57.77 ps at FF (run cluster-21 with tile-6).

.. list-table:: Skew budget across both levels
   :header-rows: 1
   :widths: 70 30

   * - Part
     - Skew (ps)
   * - inside a tile, ``clk`` pin to every register
     - 40
   * - top: root, gates, trunks to the tile pins, spine tree, forwarded clocks
     - 60
   * - reserve
     - 20
   * - total (the specification's limit)
     - 120

Hold at the SRAM inputs needs 50 ps (estimate, from a typical-only view) on about 4,200 macro inputs per tile. The macro clock pins are planned in the tile's tree with the registers that drive them, and the write data leaves its registers through a fan-out tree, so that hold is met by structure rather than by thousands of hold buffers. In run tile-3 the SRAM clock pins arrived 26 to 37 ps ahead of the register mean at SS, and the SRAM inputs needed no hold buffer. That result rests on the typical-only SRAM views and is an estimate.

Port budgets
------------

Every budget counts from the mean clock arrival at the registers of the level under check, at 0.8 ns with 25 ps of setup uncertainty. The arithmetic below uses these planning figures, all estimates at SS: a flop clock-to-output time of 100 ps and setup time of 30 ps (``DFFHQNx1``, RVT), a port buffer with up to 20 um of wire at 40 ps, and a repeated route on M5 to M7 at 0.5 ps per um. At that rate the hop from the foot to the north branch register, about 460 um, takes 100 + 230 + 30 + 25 = 385 ps of the 800.

The distributor, egress and APB ports end at the foot, so no tile port inherits their budgets.

.. list-table:: Top ports ending at the foot
   :header-rows: 1
   :widths: 26 18 56

   * - Ports
     - Outside
     - Left inside at the top
   * - ``dist_*``
     - 360 ps
     - 800 - 25 - 360 = 415 ps between the pin and a foot register within 40 um
   * - ``egr_*``
     - 400 ps
     - 800 - 25 - 400 = 375 ps
   * - ``apb_p*``
     - 5 ns
     - 10,000 - 25 - 5,000 = 4,975 ps

The tile's budgets follow from the wire and buffer delay between the top pin or the spine register and the tile pin. The longest spine route runs from the north branch register, just north of the PLL's blockage, to the far end of row 3's spine edge, about 380 um up the spine and 40 um across it, 420 um in all.

.. list-table:: Tile port budgets (estimates)
   :header-rows: 1
   :widths: 28 30 14 14 14

   * - Tile ports
     - Top's part
     - Top's delay
     - Tile budget
     - Left in the tile
   * - ``core_*`` inputs
     - 280 ps outside, port buffer and 20 um
     - 280 + 40 = 320 ps
     - input 320 ps
     - 455 ps
   * - ``core_*`` outputs
     - port buffer and 20 um, 280 ps outside
     - 40 + 280 = 320 ps
     - output 320 ps
     - 455 ps
   * - ``ing_*``, ``egr_req_*``, ``cmp_lane1_ready``, ``pm_sleep``, ``link_up``, ``rst``
     - spine register, 420 um
     - 100 + 210 = 310 ps
     - input 400 ps
     - 375 ps
   * - ``egr_rsp_*``, ``cmp_lane0_*``, ``cmp_lane1_valid``, ``cmp_lane1_handle``, ``pm_idle``, ``rst_done``, ``stat_rel_ignored``
     - 420 um, OR merge 25 ps, setup 30 ps
     - 210 + 25 + 30 = 265 ps
     - output 400 ps
     - 375 ps
   * - ``scan_in``, ``scan_out`` (``test_clk``)
     - tester 2.0 ns in and 2.5 ns out (section Scan), up to 900 um and buffers
     - at most 2.5 + 0.5 = 3.0 ns
     - 6.0 ns
     - 3.975 ns

"Left in the tile" is 800 - 25 - the budget (10,000 - 25 - 6,000 for scan). The tile needs about 60 ps of it on inputs (a buffer, 15 um and setup) and about 130 ps on outputs. The 90 ps that the spine-edge input budget leaves on the top's side covers OCV and the clock offset between a branch register and the tile's registers, which is at most the top's 60 ps share of skew. In the function mode the minimum delay is 0 on every port of both levels. In shift and capture only the top's tester ports leave it, and the others keep the minimum of 0 (section Scan, Tester timing). The tile's 6.0 ns scan budget was set when the top gave its scan ports 5 ns, and it still covers the tester's timing.

The ready inputs ``core_desc_ready``, ``core_rsp_ready`` and ``cmp_lane1_ready`` take the budget of their edge, but their paths end at the load enable of a queue's head register (512 bits wide for ``core_rsp_ready``) instead of at an input register. In run cluster-1, with an interim timing model of the tile, the 512-bit spine buses met their cycles with slack: foot to north branch +181 ps, north branch to foot +82 ps, branch to tile pins +39 ps and tile pins to branch +61 ps.

These budgets are planning figures. The top as built in run cluster-21 takes more than them on seven pin groups of the tile, most on the ingress route from the north branch register, which takes 434 ps against the 210 ps planned. The Integration notes, section Budgets that cover the top, derive budgets from the top's figures with a 25 ps margin. A tile built with them did not close (run tile-7), so the tile is signed off with the budgets in the table above. A top placed and repaired against a view of these budgets, with its long nets on M6 and M7, missed them after global routing by up to 129.7 ps at the ingress inputs and 124.2 ps at the core-port inputs (run cluster-22). The two cycles from the foot to the far row are some 54 ps short together, and the core-port budget leaves the top 40 ps for its port buffer and wire, while the tiles' registers lag the top's mean by 14 to 27 ps at SS.

Sizing
------

``TILES`` is set, after the first synthesis, to the value from 4 to 8 whose cluster comes nearest 320,000 placed standard cells (tap and fill cells excluded):

   cells(TILES) = TILES x tile cells + spine cells at TILES

Each level must also fit the sign-off machine, about 110,000 synthesized cells per level on ASAP7. The top level counts only the spine's cells, because the tiles are hardened blocks, so the tile count does not push a level past that limit.

.. list-table:: Cell counts
   :header-rows: 1
   :widths: 30 14 24 18 14

   * - Figure
     - Planned
     - Synthesized
     - Placed
     - Run
   * - ``stash_tile``
     - 36,000
     - 23,474 (6,608 flops)
     - 34,822 routed (17.8% SLVT)
     - tile-1, tile-6
   * - spine at ``TILES`` = 8
     - 32,000
     - 27,320 (7,655 flops)
     - 56,737 routed
     - cluster-1, cluster-21
   * - cluster at ``TILES`` = 8
     - 320,000
     -
     - 335,313
     - 8 x 34,822 + 56,737
   * - ``TILES``
     - 8
     -
     - 8
     -

The synthesized counts are those of the first synthesis, and the routed counts those of the last recorded runs, tile-6 and cluster-21. The routed counts include the buffers that placement, the clock tree and repair add for ports, slew, capacitance, setup and hold, and leave out taps and fill. At placement the counts were about 31,700 a tile and 43,500 at the top, about 297,000 in all (runs tile-2 and cluster-1).

``TILES`` is 8. Eight is the top of the range, and the routed total of about 335,000 cells is the nearest to 320,000 that the range allows. No logic was added to reach the planned size. Both levels are far below the sign-off machine's 110,000 cells.

Scan
----

The design has full scan. Every flop is a scan flop on a chain. The SRAM macros and the PLL are outside the chains.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 24 14 62

   * - Level
     - Chains
     - Ports
   * - ``stash_tile``
     - 4
     - ``scan_in[3:0]``, ``scan_out[3:0]``
   * - spine
     - 4
     - top ``scan_in[35:32]``, ``scan_out[35:32]``
   * - ``stash_cluster``
     - 36
     - tile N on top ``scan_in[4N+3:4N]`` and ``scan_out[4N+3:4N]``

The RTL ties every ``scan_out`` low and leaves the ``scan_in`` ports unused. The layout flow swaps the flops for their scan versions after the floorplan and stitches the chains by location after global placement, so the chains of a level are balanced in length and follow placement order. The spine chains hold both the core-domain and the APB-domain flops, which share ``test_clk`` in test. A synchronizer's first stage may sit inside a chain but never at its end, so that a scan output port never carries a value that may be metastable in functional mode. For a tile that is not built, the top ties its four ``scan_out`` bits low and leaves its ``scan_in`` bits unused. Shift runs at 100 MHz with ``scan_mode`` and ``scan_en`` high, every clock gate open and the resets passed through from the ports. While ``scan_en`` is high every scan flop takes its scan input, so its functional input captures nothing. In shift only ``scan_in``, the chains and ``scan_out`` carry data, and the values at the other inputs do not matter. Capture runs with ``scan_en`` low, so the functional inputs are captured at each ``test_clk`` edge. In shift and capture only the scan chains are specified, and what the other outputs carry is free.

The chains of both levels are stitched, and the project's scan shift check passed through all 36 chains of the top (run cluster-19). The testbench does not simulate shift.

Tester timing
~~~~~~~~~~~~~

In shift and capture the tester runs ``test_clk`` at a 10 ns period. It drives ``scan_en``, ``scan_in``, ``rst_n`` and ``apb_rst_n``, changing each 1.0 to 2.0 ns after the test clock's edge, and strobes ``scan_out`` 7.5 ns after the edge with 0.5 ns of hold. The distributor, egress, core and APB ports face blocks on the same chip, which run on the test clock through the forwarded clocks. They keep the function mode's minimum of 0, and their maximums widen to 2.0 ns for inputs and 2.5 ns for outputs, because both sides have the 10 ns period. Every edge is counted at the mean clock arrival at the cluster's registers, like every port budget, and the forwarded clocks reach their pins within 60 ps of that mean. ``scan_mode`` is constant in each mode and is not timed. ``scan_en`` is held high by case analysis in shift and is timed in capture, from the tester's window to every scan flop and clock gate. Both modes check the hold of the chip-facing ports, although in shift every scan flop of the cluster and of its neighbours takes its scan input, because the sign-off command keeps the hold check of every clocked port.

.. list-table:: Port timing in shift and capture (``test_clk`` at 10 ns)
   :header-rows: 1
   :widths: 14 34 22 30

   * - Ports
     - Tester
     - SDC delay
     - Derivation
   * - tester inputs (``scan_en``, ``scan_in``, ``rst_n``, ``apb_rst_n``)
     - change 1.0 to 2.0 ns after the edge
     - min 1.0 ns, max 2.0 ns
     - the earliest and the latest change
   * - tester outputs (``scan_out``)
     - strobed 7.5 ns after the edge, held 0.5 ns
     - max 2.5 ns, min 2.0 ns
     - 10 - 7.5 = 2.5 ns, and 10 - (7.5 + 0.5) = 2.0 ns
   * - distributor, egress, core and APB inputs
     - block on the same chip
     - min 0, max 2.0 ns
     - the function mode's minimum, the tester's latest change
   * - distributor, egress, core and APB outputs
     - block on the same chip
     - min 0, max 2.5 ns
     - the function mode's minimum, the tester's strobe

An input leaves the cluster 10 - 2.0 - 0.025 = 7.975 ns for setup. A tester input's hold counts from its earliest change, 1.0 ns after the edge, and a chip-facing input's from the edge itself. An output to the tester must be at its pin by the strobe, and the value that the next edge launches must not reach the pin before the end of the hold, 8.0 ns after the earlier edge.

The tester's window once applied to every port, to spare the hold buffers that a 0 ps minimum against the deeper test clock tree asked for. It cannot apply to ports whose far side runs on the forwarded clocks, so those ports are back at the function mode's minimum. The tile keeps its own scan budgets (section Port budgets).

Idle power
----------

Idle means clocks running and no traffic, and idle standard-cell power must stay within 15% of full load, because the chip's budget counts twelve clusters idling between bursts. The tiles' clocks are therefore stopped at their root gates (``u_power.u_root_gate0`` to ``3`` and ``u_power.g_root_gateN.u_root_gateN`` for N = 4 to 7).

When a tile has seen no ingress line, egress read or core request for 16 cycles, and ``CG_CTRL`` has auto sleep on and the tile's force-awake bit clear, the power manager raises ``pm_sleep``. The 16 cycles are counted at the power manager, which hears of an egress read one cycle, and of an ingress line or a core read or release valid two cycles, after the top's pins. The tile's core readies then fall 18 to 24 cycles after the last such request for the tile at the pins. A request that reaches the pins in the cycle of the fall or in the 4 cycles before it can come too late to stop the fall, and the tile then wakes for it as a sleeping tile does, so the 18 to 24 cycles count from the last request before those 5 cycles. The tile drops its core readies two cycles after ``pm_sleep`` rises, whatever it has in flight, and once nothing is in flight it raises ``pm_idle``. The power manager then closes the tile's root gate, which stops the tile's whole clock tree and every register in it. A tile is kept awake while the link-ups are down.

The power manager wakes a tile early enough that no latency changes. It hears of every egress read at edge 1 and of every ingress line at edge 2, and opens the gate before the edge at which the request reaches the tile's input register. A core's read or release valid is registered twice on its way to the power manager: first in a flop without reset that the placer puts between the die edge and the spine, then in the power manager's request flop (run cluster-1). The power manager opens the gate first and lowers ``pm_sleep`` after, and the tile then raises its readies. A core read offered to a sleeping tile is accepted about 6 cycles after it is first offered. The power manager closes a gate only while ``pm_idle`` is high and no wake is pending for that tile. After a core reset every gate is open.

What keeps running at idle is the clock root and muxes, the ungated spine branch with the forwarded clock buffers, the power manager, the APB domain and the leakage of every cell. The spine's wide pipeline registers load only with a valid, so the foot and branch registers do not switch without traffic. Leakage counts in full at idle, so SLVT cells are used only on paths that need them. The idle figure comes from comparing the standard-cell power of an idle stretch (clocks running, every tile asleep, no traffic) with that of the workload, across both levels and without the SRAMs and the PLL. It measured 5.95%, 18.3 of 308.0 mW (run cluster-21 with tile-6, estimate).

What the protocol models found
------------------------------

The slot and link protocol is model-checked in Murphi before and beside the RTL, at the smallest size at which requests collide. The link model is the message model of the distributor link, placement, descriptors, releases, both credit lanes, egress reads and the core reset, and its receivers treat every message that their state does not expect as an error. The allocator model is the tile's slot allocator cycle by cycle, with its flop maps, pre-grants, slot map port, release pending queue and the bank choice around the reads. Together they check ownership of slots, the data a read returns, credit balance, order, and freedom from deadlock. The Protocol models notes give their sizes and checks.

Each finding below is a counterexample of a model or of a variant with one rule weakened, and each forced a rule that this specification states. Each trace is kept in ``tests/cases`` under the case name in the table, and the testbench run named beside it carries a directed check of the case. Every one of these runs passes on the RTL (Top-level testbench notes).

.. list-table:: Model findings
   :header-rows: 1
   :widths: 5 35 38 22

   * - No.
     - Counterexample
     - Rule it forced
     - Testbench run (case)
   * - 1
     - A release in the descriptor-transfer cycle was reported as a valid release being ignored.
     - Held slots (section Protocols): held from the cycle after the transfer, delivered bit set by the end of that cycle, a release in the transfer cycle ignored and counted.
     - test=releases (``model_release_in_transfer_cycle``)
   * - 2
     - Empty pre-grants after reset broke the pre-grant rule (an artefact of the model).
     - The model's pre-grants reset to row 0. The RTL loads them in the first cycle after reset, long before a line can arrive.
     - test=core_reset (``model_pregrant_after_reset``)
   * - 3
     - A release applied before an earlier read of its slot, so that the read returns a freed slot (link model).
     - Release and earlier reads (section Protocols).
     - test=banks (``model_release_before_read``)
   * - 4
     - A release behind a blocked read: the read of the released slot waits behind an older read that egress holds off. A rule that watched only reads of the same bank, or only the issue register, fails.
     - The count-down of every waiting core read, a read accepted in the release's cycle included.
     - test=banks (``model_release_behind_blocked_read``)
   * - 5
     - A pre-grant search that does not skip the current pre-grant grants a slot twice.
     - Pre-grants (section Protocols): search past the current pre-grant, no bypass, a freed slot granted two cycles later at the earliest.
     - test=banks (``model_pregrant_search``)
   * - 6
     - A write bank chosen against the egress read only collides with the core read.
     - The write takes a bank that neither read takes at the same edge.
     - test=banks (``model_write_around_core_read``)
   * - 7
     - A ``core_rel_ready`` that ignores the release input register overflows the pending queue.
     - ``core_rel_ready`` counts the entries held, the release in the input register and the one it may admit.
     - test=releases (``model_release_ready``)
   * - 8
     - A release waiting for allocations reaches the free-slot bound.
     - Stated as a bound: up to 255 allocations, with ``core_rel_ready`` low meanwhile.
     - test=spill (``model_release_behind_allocations``)
   * - 9
     - The spine leaves reset before a tile enters it, and the egress engine receives stale data.
     - The spine and every tile are in reset together for at least one cycle (section Resets).
     - test=core_reset (``model_reset_parts_overlap``)
   * - 10
     - The links rise before the distributor has seen them fall, and credits no longer balance.
     - Each link-up stays low until every far side has seen it low (section Protocols, Link-up).
     - test=core_reset (``model_link_down_seen``)

One variant survived: counting one read too few for a release. The bank choice always gives a waiting core read its bank before the write, which hides the missing count, so the RTL counts every read all the same.

The models leave out the following, which the testbench and the timing checks cover instead.

.. list-table:: What the models leave out
   :header-rows: 1
   :widths: 20 80

   * - Model
     - Left out
   * - link
     - path timing (lanes and the ingress pipeline are unordered counts), the lane-1 order, L2 fill notices, egress data, the descriptor copy (one event), the APB reset, sleep and wake, and the bank arbitration
   * - allocator
     - the L2 slice, core reads of slots not held, the response FIFO, handle values, sleep and reset, and every bank beyond two (2 banks of 2 rows)

Two further possible faults were found by reasoning while the models were written, and lie outside both models. Registered ready inputs would break valid/ready transfers, and the RTL uses ``core_desc_ready``, ``core_rsp_ready`` and ``cmp_lane1_ready`` in the cycle they are high (section Protocols, Transfers). A core reset pulse too short for the APB side's synchronizer would skip the descriptor copy, and the RTL has the core side ask for the copy itself (section Protocols, Descriptor copy). The Design review lists both.

You run the models with ``make model``. It needs the Debian package ``rumur``, turns each model into a C verifier with 4 threads, compiles it with ``cc -O2 -mcx16`` and runs it under a limit of 300 s, with products and logs in ``build/model/``. A model passes only when its verifier exits with status 0, prints ``No error found.`` and its state count is read. A missing tool, a crash, a time-out or a report that cannot be read fails the target. The target is not part of CI.

.. list-table:: make model at this commit (rumur 2025.02.02, 4 threads)
   :header-rows: 1
   :widths: 30 35 35

   * - Model
     - States
     - Time (s)
   * - link
     - 992,412
     - 32
   * - allocator
     - 187,750
     - 145, mostly its liveness proof

Both models report no error.

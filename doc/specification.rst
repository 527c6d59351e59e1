Specification
=============

Design
------

The packet stash cluster takes 64-byte packet lines from the cluster's packet distributor, one line per cycle at 1.25 GHz (640 Gb/s). For each line it decides which core should see it and writes the line into that core's tile, either into the tile's scratchpad or into its L2 data slice. The core then reads the line through its own port, and the egress engine can read any line of any tile over the spine. When the cluster gives up a line, a credit carrying the line's handle returns to the distributor. You program the region descriptors and the PLL through a 32-bit APB port.

The design is built in ASAP7 and is signed off at two levels. The chip carries twelve such clusters.

.. list-table:: Levels
   :header-rows: 1
   :widths: 12 16 44 14 14

   * - Level
     - Module
     - Contents
     - Cells (estimate)
     - Macros
   * - top
     - ``stash_cluster``
     - spine logic, ``TILES`` tile instances, the PLL
     - 32,000 (spine)
     - up to 8 tiles, 1 PLL
   * - partition
     - ``stash_tile``
     - one core's scratchpad, L2 data slice, slot allocator, bank crossbar and core port
     - 36,000
     - 16 ``fakeram7_64x256``, 1 ``fakeram7_256x34``
   * - black box
     - ``cluster_pll``
     - the clocking team's PLL, with views written by this project
     - none
     -

The parameter ``TILES`` (4 to 8, default 8) sets the size of the top. The tiles are instances ``u_tile0`` to ``u_tile7``, of which only those below ``TILES`` are built, and the PLL is ``u_pll``. The tile is a hardened block with no parameters. At eight tiles the cluster places 8 x 17 SRAM macros and the PLL, 137 macros in all.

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
     - matches each handle against the 16 core-domain descriptor copies and picks the core and the stash bit, or drops the line
   * - spine pipeline
     - spine
     - one register stage per branch in each direction: the south branch (rows 0 and 1) at the row 0 to row 1 channel, the north branch (rows 2 and 3) just north of the PLL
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
     - clock mux, root clock gates, ungated spine branch, forwarded clock buffers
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
     - one write and two reads a cycle on eight banks, with the write's bank chosen around the reads
   * - descriptor ready queue
     - tile
     - 16 entries of slot and handle toward the core
   * - core port
     - tile
     - read requests, a 6-entry response FIFO, releases, L2 fill notices, link-up
   * - release pending queue
     - tile
     - 4 accepted releases waiting for a free cycle of the slot map port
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

Protocols
---------

This section gives the rules. The Interface Specification gives what is seen at the ports, cycle by cycle.

**Translation.** A handle matches descriptor ``n`` when ``(handle & MASK) == (MATCH & MASK)`` and the descriptor is enabled. The lowest-numbered enabled matching descriptor wins and gives the core and the stash bit. A line that no enabled descriptor matches, or whose winning descriptor names a core at or above ``TILES``, is dropped, counted in ``DROP_COUNT``, and credited on lane 0 at the same fixed latency as an L2 line.

**Distributor credits.** The distributor sends a line only while it holds a credit, and the cluster never refuses a line. The credit count is one for each scratchpad slot of eight tiles (8 x 256) plus 64 for the pipeline and the return backlog, so that lane-0 credits return before the distributor runs dry. The cluster returns exactly one credit for each line it gives up, with the line's handle. Lane 0 carries lines given up on the ingress path (written to L2 or dropped) at a fixed latency from acceptance, so lane 0 needs no arbitration. Lane 1 carries the handles of released scratchpad slots, taken round-robin from the tiles' release queues. The spine raises a tile's ``cmp_lane1_ready`` only when it has room for the handle on its way to the foot.

**Bank arbitration.** Each cycle a tile serves one egress read, one core read and one write. The egress read never waits, so egress data keeps its fixed latency. The core read waits only when the egress read takes the same bank, and the wait repeats for as long as egress reads keep taking that bank. The write never waits either, because the tile puts it in a scratchpad slot or an L2 way whose bank neither read takes in that cycle. Two reads can take at most two of the four banks of an array, so at least two remain for the write. The allocator sees both reads in the cycle before their bank access, from the egress read about to enter its issue register and from the core request register. There is no write buffer.

**Slot map port.** Allocation and release are the only users of the slot map port, and allocation has priority. An allocation writes the handle and state of its slot. A release is checked against the flop maps in the cycle after it is accepted, and a valid one enters the release pending queue (4 entries). The queue reads the slot map for the handle in a cycle that no allocation uses, then sets the slot free in the free map and passes the handle to the release queue. ``core_rel_ready`` is low whenever the pending queue could overflow. A slot set free can be granted again two cycles later, because the pre-grant search runs a cycle ahead.

**Release.** Only a release of a slot in the delivered state is valid. A release of a slot that is free, or queued (its descriptor not yet taken by the core), or already released, is ignored and counted in ``REL_IGNORED_COUNT``. A release is applied to the free map only after every core read accepted before it, or in the same cycle, has read its bank, so such a read never returns a line written after the release. The RTL carries an assertion of this rule.

**Link-up.** ``dist_ready``, ``egr_up`` and every ``coreN_up`` are low while the core domain is in reset. When one falls, the far side drops what it holds on that port. They rise together, in one cycle, only after every built tile reports ``rst_done`` and the descriptors have been copied into the core domain again, so the first transfer after they rise meets logic that is running.

**Descriptor crossing.** A descriptor write is stored in the APB-side register, and then the whole descriptor (index, match, mask and control) crosses to the core domain by a four-phase request and acknowledge handshake, with the data held until the acknowledge. The core side updates its copy in one edge, so every line is translated with either the old or the new descriptor, never a mix. The APB write completes only after the acknowledge. Reads of descriptors and of the core-domain counters cross by the same handshake, and the core side holds the read data until the acknowledge. Descriptors read back from the core copies, so software always sees what routes traffic.

Placement
---------

A line whose descriptor has the stash bit goes to the scratchpad when the tile has a pre-granted free slot in a bank that neither read of the write's cycle takes, and its descriptor ready queue has room. The slot map port never stops it, because allocation has priority. Otherwise the line goes to the L2 slice, and so does every line without the stash bit.

An L2 line goes to set ``handle[7:2]``, in one of the banks 4 to 7 that neither read of the write's cycle takes. The tile rotates among those ways, so that successive lines of one set tend to land in different ways. The exact way, and which eligible bank a scratchpad line takes, are the RTL's choice. The testbench accepts any legal choice and checks data by the index that the descriptor or fill notice names.

The L2 slice is a cache of packet lines whose master copy is the packet buffer named by the handle. A fill overwrites whatever was at its index, whether or not a core has read it. This loss is by design, because the distributor's credit counts cluster buffer space and the line's data stays in the buffer that its handle names. A read of an L2 index returns the line written there last before the read reaches the bank, and the fill notice tells the core which handle now lives at that index.

Under sustained stash traffic to one tile, the scratchpad takes every line while a slot is pre-granted in a bank free of reads and the descriptor queue has room. Releases then wait in the pending queue until a cycle comes without a scratchpad allocation, which at the latest happens when the tile's scratchpad is full and its lines go to L2.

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
     - generated on port ``fwd_clk_south`` from ``core_clk``
     - 0.8
     - func
     - forwarded to the distributor and the egress engine
   * - ``fwd_clk_core_0`` to ``fwd_clk_core_7``
     - generated on ports ``fwd_clk_core[7:0]`` from ``core_clk``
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

The PLL output drives one ``clock_mux`` input a few micrometres south of the PLL. With ``scan_mode`` high that mux selects ``test_clk``, and so does a second ``clock_mux`` at the APB clock root. ``scan_mode`` also makes the reset synchronizers pass the reset ports straight through and removes the lock term from the core reset, because the PLL is bypassed in test and need not lock. ``scan_mode`` and ``scan_en`` are held constant within each mode.

**Forwarded clocks.** No other core clock leaves the cluster, so the far side of every synchronous port gets its clock from the cluster. ``fwd_clk_south`` serves the distributor and egress ports at the south edge, and ``fwd_clk_core[N]`` serves core port N beside that core's pins. Each is driven by a ``clock_buffer`` from the ungated spine branch, and ``fwd_clk_core[N]`` is driven for every N, also for tiles that are not built. The far side launches and captures its port signals on these clocks. The port budgets count from the mean clock arrival at the cluster's registers, and the trees are balanced so that each forwarded clock reaches its pin at that mean. In shift and capture the forwarded clocks carry ``test_clk``, and no port budget refers to them there.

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
     - four-phase handshake, request and acknowledge through synchronizers, data held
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

The core domain is in reset while ``rst_n`` is low or the PLL reports no lock. ``rst_n`` passes a ``reset_sync`` in the core domain, and the PLL's ``lock`` passes a ``synchronizer``. The two are combined and pipelined through a few registers to the spine logic and to every tile's ``rst``. The link-up state is cleared from the first stage of that pipeline, so the link-ups are low before any logic behind a port applies its reset. A core reset alone, in mid-traffic, does the following:

* ``dist_ready``, ``egr_up`` and every ``coreN_up`` fall together, and every ready and valid output of the core-domain ports is low from that cycle on.
* Lines, reads, responses, descriptors, fill notices and credits in flight are discarded. No credit returns for a line accepted before the link-ups fell.
* The free maps return to all free and the delivered maps to empty. Every queue and FIFO empties.
* The core-domain descriptor copies clear (every descriptor disabled) and the four counters clear.
* The power manager opens every root clock gate and lowers every ``pm_sleep``, because the tiles' synchronous reset needs their clock.

The SRAM contents, the APB registers, the PLL controls and ``CG_CTRL`` are kept. The APB side stays up, and while the core domain is unavailable it ends every access to a core-domain register with PSLVERR.

When ``rst_n`` is high and the PLL has lock again, the reset leaves the pipeline and every tile raises ``rst_done``. The core side then asks the APB side for a copy, and the APB side sends all 16 descriptors from its registers. Only then do ``dist_ready``, ``egr_up`` and every ``coreN_up`` rise, together and registered. The first transfer after they rise meets empty tiles with every slot free, descriptors equal to the APB registers, counters at zero, and a distributor that holds its full credit.

APB reset
~~~~~~~~~

``apb_rst_n`` passes a ``reset_sync`` in the APB domain. An APB reset alone, in mid-traffic, returns the APB registers to their reset values: ``PLL_CTRL`` to enable 1 and multiply 8, ``CG_CTRL`` to auto sleep on with no tile forced awake, and the APB-side descriptor registers to zero. ``apb_pready`` is low while the APB domain is in reset, so an access started then waits. Traffic continues on the core copies of the descriptors, and the core counters and the link-ups are not touched. If ``PLL_CTRL`` held other values before the reset, the PLL changes its output and loses lock, and a core reset follows.

After the APB reset ends, and before it answers any access, the APB side reloads its 16 descriptor registers from the core copies through the read handshake, with ``apb_pready`` held low for every access during the reload. If the core domain is unavailable, the reload is skipped and the APB registers stay at zero, which matches the cleared core copies. If the core side is asking for a copy at that time (its own reset has just ended), the copy runs instead of the reload, because the core copies were cleared and the APB registers are the ones to keep. The first access after an APB reset therefore meets descriptor registers equal to the core copies.

Resets in sequence
~~~~~~~~~~~~~~~~~~

An APB reset followed later by a core reset leaves routing as it was. The reload puts the core copies into the APB registers, and the copy after the core reset puts them back.

When the two resets overlap so that both the APB registers and the core copies are cleared before a copy or reload completes, no copy of the descriptors survives. Every descriptor then reads zero and routes nothing until software programs it again. The same holds for the descriptors that a reload had not reached when the core domain became unavailable. The descriptor registers always show this state, because they read back from the core copies.

PLL stopped or relocking
~~~~~~~~~~~~~~~~~~~~~~~~

Writing ``PLL_CTRL`` enable to 0 stops the PLL, so ``clk_out`` and ``lock`` go low. The core clock and the forwarded clocks stop, and the core domain holds its state with no clock edge, so no port transfers anything. In the APB domain the core becomes unavailable as soon as the synchronized lock falls, so core-domain accesses end with PSLVERR and none hangs. When enable is written to 1 again, the clock runs at once and lock follows after 32 ``ref_clk`` cycles of steady multiply (PLL model, estimate). The core domain sees lock low within a few cycles of the clock's return and runs a full core reset, which ends as above once lock is high. A change of multiply also drops lock and gives a core reset. The design is timed only at multiply 8.

Tile reset
~~~~~~~~~~

A tile's ``rst`` comes only from the core reset pipeline. The tile captures ``rst`` and every other spine input in a register first. While ``rst`` is high the tile's outputs are low (``egr_rsp_data`` and ``cmp_lane0_handle`` are zero) and its core port is closed. ``rst_done`` is high from the first cycle after ``rst`` falls.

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

The lane-0 credit of an L2 line leaves the tile from a register in the same cycle as the fill notice, then passes the branch register and the foot's output register, reaching the top's pins 8 cycles after acceptance. A dropped line's credit is delayed at the foot to the same latency.

A core read is registered at the outer edge (edge 1 from its request), moved to the issue register (edge 2), read from the bank (edge 3) and registered back at the outer edge (edge 4), where it loads the response FIFO. Each cycle of bank wait adds one edge. With registered readies the loop from a request to the freeing of its FIFO entry is five cycles, and a bank wait adds one, so the FIFO has six entries and sustains one line per cycle.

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

Figures in this section that rest on the macro sizes come from the abstract SRAM and PLL views and are estimates. The outline is set at RTL freeze from the first synthesis, with the rules below.

Tile
~~~~

The tile is drawn in its east orientation (R0), with the spine edge on the west and the outer edge on the east. Its macros stand in four columns of four, one macro row per bank of each array.

.. list-table:: Tile columns, west to east
   :header-rows: 1
   :widths: 34 14 52

   * - Column
     - Width (um)
     - Contents
   * - spine-edge zone
     - 30
     - input registers, allocator, free and delivered maps, slot map macro, release queues, egress output registers
   * - macro column 1 (MY)
     - 33.25
     - scratchpad banks 0 to 3, bits 255:0
   * - logic column A
     - 38
     - scratchpad write and read muxes
   * - macro column 2 (R0)
     - 33.25
     - scratchpad banks 0 to 3, bits 511:256
   * - macro column 3 (MY)
     - 33.25
     - L2 banks 4 to 7, bits 255:0
   * - logic column B
     - 38
     - L2 write and read muxes
   * - macro column 4 (R0)
     - 33.25
     - L2 banks 4 to 7, bits 511:256
   * - outer-edge zone
     - 25
     - core port, response FIFO, descriptor queue

The macros' pins lie on their west edge on M4, so the macros on the west of a logic column are mirrored (MY) to face it. The columns sum to 264 um, and the tile is 265 um wide. Its height is four macro rows (4 x 46.8 = 187.2 um) plus 7.8 um for the gaps between macro rows and at the edges, 195 um. Both are snapped to the row and track grid.

The outline follows from the cell and macro area at 62% utilization, with utilization counted as standard-cell and macro area over the tile's core area.

.. list-table:: Tile area (estimate)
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
   * - outline 265 x 195
     - 51,675
   * - 62% of the outline
     - 32,038.5
   * - standard cells that the outline holds (32,038.5 - 25,272.7)
     - 6,765.8

That is 0.188 um\ :sup:`2` a cell at the estimated 36,000 cells. At RTL freeze the height stays at 195 um and the width becomes W = (25,272.7 + A) / (0.62 x 195) um, where A is the synthesized standard-cell area. The logic columns and edge zones take the extra width. The tile is widened further only if the global-route congestion map asks for it.

Data crosses the macro columns on M5 and M6, which the macros leave free (they block M1 to M4). About 1,600 M6 tracks are needed over the two middle macro columns, out of about 2,300 that the power grid leaves. Each logic column carries about 1,540 vertical nets (the write bus and two read buses) past its four banks against about 1,800 M3 and M5 tracks in 38 um, so these buses also use the M5 tracks over the macro columns beside it (about 1,100 more). The gaps between macro rows add M2 and M4 tracks where the map shows crowding. These counts are the tile's main routing risk. Every port is registered within about 15 um of its pin.

**Pins.** The tile has pins only on its spine edge and its outer edge, on M4 and M6. Mirroring about the vertical axis (MY) keeps the height of every pin on those two edges, so one pin order serves both orientations. On the spine edge, ``ing_data[k]`` and ``egr_rsp_data[k]`` sit side by side in bit order along the edge, and the control, credit, reset, power-manager and scan pins sit together at mid-height around ``clk``. On the outer edge, ``core_rsp_data`` runs in bit order along the edge and the other core pins sit together at mid-height. The spine edge holds about 1,150 pins against about 4,000 M4 tracks.

Top
~~~

The tiles stand in four rows of mirrored pairs across a vertical spine. West tiles (0, 2, 4, 6) are mirrored MY and east tiles (1, 3, 5, 7) stand in R0, so every spine edge faces the spine and every outer edge faces a side of the die. Tile ``N`` sits in row ``N / 2`` (integer division).

.. list-table:: Top outline at eight tiles (estimate)
   :header-rows: 1
   :widths: 60 40

   * - Item
     - um
   * - width: 2 x 265 (tiles) + 80 (spine) + 2 x 10 (core-pin strips)
     - 630
   * - height: 60 (foot) + 4 x 195 (rows) + 3 x 10 (channels)
     - 870
   * - die with a 5 um core margin on each side
     - 640 x 880

With fewer tiles the northern rows are left out. With R = ceil(TILES / 2) rows the die height is 60 + 205 x R um (880, 675 and 470 um for 4, 3 and 2 rows), and the width stays 640 um.

.. list-table:: Tile origins (lower-left corner of the outline, die coordinates)
   :header-rows: 1
   :widths: 30 35 35

   * - Tile
     - x (um)
     - y (um)
   * - west, N even
     - 15
     - 65 + 205 x (N / 2)
   * - east, N odd
     - 360
     - 65 + 205 x (N / 2)

The channels between rows are 10 um. The spine runs from x = 280 to 360 um. The foot is the band under row 0, 60 um high across the die, and holds the port registers, translation unit, egress engine, completion tracker and APB registers. The east and west strips, 10 um wide, hold the core-port pins and their buffers.

**PLL.** The PLL (24 x 30 um, pins on its south side on M5, ``VDD_PLL`` pins on M7) sits on the spine's centre line at the centre of the rows that are built, at y = 65 + (205 x R - 10) / 2 um for its centre. That is between rows 1 and 2 at eight tiles (y = 470), at the middle of row 1 at five or six tiles, and between rows 0 and 1 at four tiles. A placement blockage reaches 6 um around it (36 x 42 um), and routing blockages cover M1 to M6 over its outline while leaving its south pins reachable. The spine buses pass it in the 22 um on each side of the blockage and on M7 above it, clear of its ``VDD_PLL`` pins. The power manager, the clock root and the north branch register move with the PLL. At four tiles there is no north branch, and the south branch register sits just south of the PLL's blockage.

**Pin edges.** The distributor, egress, APB, reset, test and scan ports, ``ref_clk`` and ``fwd_clk_south`` enter on the south edge, on M5 and M7, above their foot registers. Core ports leave on the east edge (odd cores) and the west edge (even cores) on M4 and M6, each at the height of the tile pin that it connects to, with ``fwd_clk_core[N]`` beside core N's pins. The pins of a core whose tile is not built follow those of the last built core on the same edge. The north edge has no pins.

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
     - spine signals, east and west pins, supply straps
   * - M7
     - vertical
     - not used
     - signals over the tiles and the PLL, south pins
   * - M8, M9
     - horizontal, vertical
     - not used
     - power grid

Tiles route signals on M1 to M6. The top routes its spine and foot logic on M1 to M7 and crosses the tiles on M7 only.

Power grid and IR drop
----------------------

Each tile's grid uses M1 and M2 rails with M5 and M6 straps, and its supply pins lie on M6. The top's grid uses M8 and M9 over the whole die, with via stacks down to the tiles' M6 pins and to the spine's straps. Bumps are assumed on a 40 um grid for each of VDD and VSS. Two dedicated bumps feed the PLL's ``VDD_PLL`` net, which has its own M8 and M9 straps down to the PLL's M7 pins. ``VSS`` is shared.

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

The analysis uses 3.5 mW per ``fakeram7_64x256`` and 1.2 mW per ``fakeram7_256x34`` at full rate, 57.2 mW of macros per tile, and 3 mW for the PLL (all estimates). Standard-cell power comes from the workload's activity.

Clock tree and skew
-------------------

The PLL output drives the core ``clock_mux`` a few micrometres south of the PLL, outside its blockage, for a load of about 3 fF against the PLL's 8 fF limit (estimate). The mux drives the clock root. The root feeds one ``clock_gate`` per built tile, placed beside it, with its enable from the power manager and its test enable tied to ``scan_en``, and an ungated branch for the spine and the forwarded clock buffers. Each gate drives a trunk to its tile's ``clk`` pin at mid-height of the spine edge. The trunks are matched in delay, so that mirrored tiles arrive together by symmetry and the rows near the PLL are padded to match the far rows. The ungated spine tree and the forwarded clocks are balanced to the same mean arrival. The reference clock is buffered from the south edge to the PLL so that its transition at the PLL is under 30 ps.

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

Hold at the SRAM inputs needs 50 ps (estimate, from a typical-only view) on about 4,200 macro inputs per tile. The macro clock pins are planned in the tile's tree with the registers that drive them, and the write data leaves its registers through a fan-out tree, so that hold is met by structure rather than by thousands of hold buffers.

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
     - 800 - 25 - 360 = 415 ps between the pin and a foot register within 60 um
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
     - 5 ns outside, up to 900 um and buffers
     - 5.0 + 0.5 = 5.5 ns
     - 6.0 ns
     - 3.975 ns

"Left in the tile" is 800 - 25 - the budget (10,000 - 25 - 6,000 for scan). The tile needs about 60 ps of it on inputs (a buffer, 15 um and setup) and about 130 ps on outputs. The 90 ps that the spine-edge input budget leaves on the top's side covers OCV and the clock offset between a branch register and the tile's registers, which is at most the top's 60 ps share of skew. The minimum delay is 0 on every port of both levels. At the top, ``scan_in``, ``scan_out`` and the reset ports in capture mode take 5 ns of the 10 ns ``test_clk`` period.

Sizing
------

``TILES`` is set once, after the first synthesis, to the value from 4 to 8 whose cluster comes nearest 320,000 placed standard cells (tap and fill cells excluded):

   cells(TILES) = TILES x tile cells + spine cells at TILES

Each level must also fit the sign-off machine, about 110,000 synthesized cells per level on ASAP7. The top level counts only the spine's cells, because the tiles are hardened blocks, so the tile count does not push a level past that limit.

.. list-table:: Cell counts
   :header-rows: 1
   :widths: 34 22 44

   * - Figure
     - Estimate
     - First synthesis
   * - ``stash_tile`` cells
     - 36,000
     - to be filled from the first synthesis run
   * - spine cells at ``TILES`` = 8
     - 32,000
     - to be filled from the first synthesis run
   * - cluster cells at ``TILES`` = 8
     - 320,000
     - to be filled from the first synthesis run
   * - ``TILES`` chosen
     - 8
     - to be filled from the first synthesis run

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

The chains of a level are balanced in length and stitched in placement order. The spine chains hold both the core-domain and the APB-domain flops, which share ``test_clk`` in test. A synchronizer's first stage may sit inside a chain but never at its end, so that a scan output port never carries a value that may be metastable in functional mode. For a tile that is not built, the top ties its four ``scan_out`` bits low and leaves its ``scan_in`` bits unused. Shift runs at 100 MHz with ``scan_mode`` and ``scan_en`` high, every clock gate open and the resets passed through from the ports. Chain lengths are given after the first scan insertion.

Idle power
----------

Idle means clocks running and no traffic, and idle standard-cell power must stay within 15% of full load, because the chip's budget counts twelve clusters idling between bursts. The tiles' clocks are therefore stopped at their root gates.

When a tile has seen no ingress line, egress read or core request for 16 cycles, and ``CG_CTRL`` has auto sleep on and the tile's force-awake bit clear, the power manager raises ``pm_sleep``. The tile first drops its core readies, and once nothing is in flight it raises ``pm_idle``. The power manager then closes the tile's root gate, which stops the tile's whole clock tree and every register in it.

The power manager wakes a tile early enough that no latency changes. It hears of every egress read at edge 1 and of every ingress line at edge 2, and opens the gate before the edge at which the request reaches the tile's input register. A core's read or release request reaches the power manager from registers beside the core-port pins through the row channels. The power manager opens the gate first and lowers ``pm_sleep`` after, and the tile then raises its readies. The power manager closes a gate only while ``pm_idle`` is high and no wake is pending for that tile. After a core reset every gate is open.

What keeps running at idle is the clock root and mux, the ungated spine branch with the forwarded clock buffers, the power manager, the APB domain and the leakage of every cell. The spine's wide pipeline registers are clock-gated by their valids, so the foot and branch registers take no clock pulses without traffic. Leakage counts in full at idle, so SLVT cells are used only on paths that need them. The project's idle power script compares the standard-cell power of an idle stretch (clocks running, every tile asleep, no traffic) with that of the workload.

What the protocol models found
------------------------------

The slot and link protocol is model-checked in Murphi (``make model``) at the smallest size at which requests collide. The models check the rules decided above: allocation first on the slot map port with valid releases queued, releases checked against the flop maps in the cycle after they are accepted, a release applied only after every earlier core read has read its bank, exactly one credit for each line given up, and the far side dropping its state when a link-up falls. Their findings, what they leave out, and what their writing required to be decided are added to this section when the models have run. Each counterexample becomes a testbench run.

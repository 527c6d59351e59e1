Interface specification
=======================

The cluster meets the outside world on five groups of ports: the distributor link and the egress port on the south edge, eight core ports on the east and west edges, the APB port, and the clock, reset and test ports. Inside, each tile meets the spine on its spine edge and its core on its outer edge. The Specification gives the design behind these ports.

Conventions
-----------

Every port except the APB port, ``ref_clk``, the resets and the test ports is synchronous to ``core_clk``. The far side launches and captures these ports on the forwarded clock of its port (section Forwarded clocks). A cycle is one period of ``core_clk``, and cycle ``t`` is the cycle in which a transfer is at the top's pins. At the tile, cycle ``c`` is the cycle in which values are at the tile's pins. A core port's pins at the top connect to the tile's core pins through buffers only, so a cycle at one is the same cycle at the other.

A valid/ready transfer happens in every cycle in which valid and ready are both high at the pins, and only then. A ready output never depends on the valid of the same cycle, because every ready output is driven from a register. Valids, readies and link-ups are always defined after reset. Data fields carry meaning only while their valid is high, except ``egr_rsp_data``, ``dist_credit_handle`` (per lane) and the tile's ``egr_rsp_data`` and ``cmp_lane0_handle``, which are zero while their valid is low.

Every data and control output of both levels comes from a register, and every synchronous input ends at a register in the cycle it arrives, so no path runs from an input to an output within a cycle. The ready inputs act in the cycle they are high: ``coreN_desc_ready`` and ``coreN_rsp_ready`` (``core_desc_ready`` and ``core_rsp_ready`` at the tile) and the tile's ``cmp_lane1_ready`` decide in that cycle whether the head register of their queue loads the next entry, so the next entry can be offered in the next cycle. Every other tile input goes into the tile's input registers first. The forwarded clocks come from clock buffers, and the outputs of a core port whose tile is not built are tied low.

Top-level ports
---------------

``stash_cluster`` has the parameter ``TILES`` (4 to 8, default 8).

.. list-table:: Clocks, resets and test
   :header-rows: 1
   :widths: 18 7 7 16 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``ref_clk``
     - in
     - 1
     -
     - 156.25 MHz reference, feeds only the PLL
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core-domain reset, active low
   * - ``fwd_clk_south``
     - out
     - 1
     -
     - forwarded core clock for the distributor and egress ports
   * - ``fwd_clk_core``
     - out
     - 8
     -
     - forwarded core clock, bit N for core port N, driven for every N
   * - ``test_clk``
     - in
     - 1
     -
     - 100 MHz test clock, selected at both clock roots while ``scan_mode`` is high
   * - ``scan_mode``
     - in
     - 1
     - static
     - selects test mode (test clock, resets passed through, lock ignored)
   * - ``scan_en``
     - in
     - 1
     - ``test_clk``
     - scan shift enable, also opens every clock gate
   * - ``scan_in``
     - in
     - 36
     - ``test_clk``
     - chain inputs, tile N on bits 4N+3:4N, spine on bits 35:32
   * - ``scan_out``
     - out
     - 36
     - ``test_clk``
     - chain outputs, as ``scan_in``, low for tiles that are not built

.. list-table:: Distributor link (far side on ``fwd_clk_south``)
   :header-rows: 1
   :widths: 22 7 7 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``dist_valid``
     - in
     - 1
     - a line is offered
   * - ``dist_data``
     - in
     - 512
     - the 64-byte line
   * - ``dist_handle``
     - in
     - 32
     - the line's buffer handle
   * - ``dist_ready``
     - out
     - 1
     - link-up of the distributor link, high while every offered line is accepted
   * - ``dist_credit_valid``
     - out
     - 2
     - bit 0 a credit on lane 0, bit 1 a credit on lane 1
   * - ``dist_credit_handle``
     - out
     - 64
     - bits 31:0 the lane-0 handle, bits 63:32 the lane-1 handle

.. list-table:: Egress port (far side on ``fwd_clk_south``)
   :header-rows: 1
   :widths: 22 7 7 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``egr_up``
     - out
     - 1
     - link-up of the egress port
   * - ``egr_req_valid``
     - in
     - 1
     - a read is offered
   * - ``egr_req_ready``
     - out
     - 1
     - reads are accepted, equal to ``egr_up``
   * - ``egr_req_tile``
     - in
     - 3
     - tile to read
   * - ``egr_req_array``
     - in
     - 1
     - 0 scratchpad, 1 L2
   * - ``egr_req_index``
     - in
     - 8
     - scratchpad slot, or L2 index ``{set, way}``
   * - ``egr_rsp_valid``
     - out
     - 1
     - read data is valid
   * - ``egr_rsp_data``
     - out
     - 512
     - read data, zero while ``egr_rsp_valid`` is low

.. list-table:: APB port (``apb_clk``)
   :header-rows: 1
   :widths: 22 7 7 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``apb_clk``
     - in
     - 1
     - 100 MHz APB clock
   * - ``apb_rst_n``
     - in
     - 1
     - APB-domain reset, active low, asynchronous
   * - ``apb_psel``
     - in
     - 1
     - select
   * - ``apb_penable``
     - in
     - 1
     - access phase
   * - ``apb_pwrite``
     - in
     - 1
     - 1 write, 0 read
   * - ``apb_paddr``
     - in
     - 12
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data, zero except in the last cycle of a read, or of a write to ``PLL_CTRL`` or ``CG_CTRL``, that ends without error
   * - ``apb_pready``
     - out
     - 1
     - ends the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - error, valid while ``apb_pready`` is high, low otherwise

.. list-table:: Core port N, N = 0 to 7 (far side on ``fwd_clk_core[N]``)
   :header-rows: 1
   :widths: 22 7 7 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``coreN_up``
     - out
     - 1
     - link-up of core port N
   * - ``coreN_desc_valid``
     - out
     - 1
     - a scratchpad descriptor is offered
   * - ``coreN_desc_ready``
     - in
     - 1
     - the core takes the descriptor
   * - ``coreN_desc_slot``
     - out
     - 8
     - slot that holds the line
   * - ``coreN_desc_handle``
     - out
     - 32
     - the line's handle
   * - ``coreN_fill_valid``
     - out
     - 1
     - L2 fill notice, one cycle per L2 line, no ready
   * - ``coreN_fill_index``
     - out
     - 8
     - L2 index ``{set, way}`` written
   * - ``coreN_fill_handle``
     - out
     - 32
     - handle of the line now at that index
   * - ``coreN_rd_valid``
     - in
     - 1
     - a read is offered
   * - ``coreN_rd_ready``
     - out
     - 1
     - reads are accepted
   * - ``coreN_rd_array``
     - in
     - 1
     - 0 scratchpad, 1 L2
   * - ``coreN_rd_index``
     - in
     - 8
     - slot, or L2 index
   * - ``coreN_rsp_valid``
     - out
     - 1
     - read data is offered
   * - ``coreN_rsp_ready``
     - in
     - 1
     - the core takes the read data
   * - ``coreN_rsp_data``
     - out
     - 512
     - read data
   * - ``coreN_rel_valid``
     - in
     - 1
     - a release is offered
   * - ``coreN_rel_ready``
     - out
     - 1
     - releases are accepted
   * - ``coreN_rel_slot``
     - in
     - 8
     - slot released

For a core whose tile is not built (N at or above ``TILES``), every output of core port N is held low, its inputs are ignored, and ``fwd_clk_core[N]`` still runs.

The instances that constraints, views and debugging refer to are listed below. Names inside generate blocks carry the block's name, and the tiles and gates of index 4 to 7 exist only when ``TILES`` is above the index.

.. list-table:: Instances of ``stash_cluster``
   :header-rows: 1
   :widths: 46 18 36

   * - Instance
     - Module
     - Role
   * - ``u_tile0`` to ``u_tile3``, ``g_tile4.u_tile4`` to ``g_tile7.u_tile7``
     - ``stash_tile``
     - tiles
   * - ``u_pll``
     - ``cluster_pll``
     - PLL, ``core_clk`` defined on ``u_pll/clk_out``
   * - ``u_clocks.u_core_clock_mux``, ``u_clocks.u_apb_clock_mux``
     - ``clock_mux``
     - test clock selection at the core and APB clock roots
   * - ``u_clocks.u_fwd_south_buffer``, ``u_clocks.u_fwd_core_buffer0`` to ``7``
     - ``clock_buffer``
     - forwarded clocks
   * - ``u_power.u_root_gate0`` to ``3``, ``u_power.g_root_gate4.u_root_gate4`` to ``u_power.g_root_gate7.u_root_gate7``
     - ``clock_gate``
     - root clock gate of each tile
   * - ``u_branch_south``, ``g_branch_north.u_branch_north``
     - ``spine_branch``
     - branch registers, the north one only when ``TILES`` is above 4
   * - ``u_reset``
     - ``spine_reset``
     - reset synchronizers, reset pipeline, link-up registers
   * - ``u_apb``, ``u_crossing``
     - ``spine_apb``, ``spine_crossing``
     - APB registers and the two sides of the descriptor crossing

Tile ports
----------

``stash_tile`` has no parameters. Every port is synchronous to ``clk``, which carries ``core_clk`` in function and ``test_clk`` in test.

.. list-table:: ``stash_tile`` ports
   :header-rows: 1
   :widths: 20 7 7 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - tile clock, from the tile's root clock gate
   * - ``rst``
     - in
     - 1
     - synchronous reset, active high
   * - ``ing_valid``
     - in
     - 1
     - a line for this tile
   * - ``ing_stash``
     - in
     - 1
     - the descriptor's stash bit
   * - ``ing_handle``
     - in
     - 32
     - the line's handle
   * - ``ing_data``
     - in
     - 512
     - the line
   * - ``egr_req_valid``
     - in
     - 1
     - an egress read of this tile
   * - ``egr_req_array``
     - in
     - 1
     - 0 scratchpad, 1 L2
   * - ``egr_req_index``
     - in
     - 8
     - slot, or L2 index
   * - ``egr_rsp_valid``
     - out
     - 1
     - egress read data is valid
   * - ``egr_rsp_data``
     - out
     - 512
     - egress read data, zero while ``egr_rsp_valid`` is low
   * - ``cmp_lane0_valid``
     - out
     - 1
     - lane-0 credit of an L2 line
   * - ``cmp_lane0_handle``
     - out
     - 32
     - its handle, zero while ``cmp_lane0_valid`` is low
   * - ``cmp_lane1_valid``
     - out
     - 1
     - the release queue holds a handle
   * - ``cmp_lane1_ready``
     - in
     - 1
     - the spine takes the handle
   * - ``cmp_lane1_handle``
     - out
     - 32
     - handle of a released slot
   * - ``pm_sleep``
     - in
     - 1
     - the power manager asks the tile to sleep
   * - ``pm_idle``
     - out
     - 1
     - the tile sleeps and its clock may stop
   * - ``rst_done``
     - out
     - 1
     - the tile has left reset
   * - ``link_up``
     - in
     - 1
     - the core port may open
   * - ``stat_rel_ignored``
     - out
     - 1
     - one-cycle pulse for each ignored release
   * - ``core_up``
     - out
     - 1
     - link-up of the core port
   * - ``core_desc_valid``
     - out
     - 1
     - a scratchpad descriptor is offered
   * - ``core_desc_ready``
     - in
     - 1
     - the core takes the descriptor
   * - ``core_desc_slot``
     - out
     - 8
     - slot that holds the line
   * - ``core_desc_handle``
     - out
     - 32
     - the line's handle
   * - ``core_fill_valid``
     - out
     - 1
     - L2 fill notice, no ready
   * - ``core_fill_index``
     - out
     - 8
     - L2 index ``{set, way}`` written
   * - ``core_fill_handle``
     - out
     - 32
     - handle of the line now at that index
   * - ``core_rd_valid``
     - in
     - 1
     - a read is offered
   * - ``core_rd_ready``
     - out
     - 1
     - reads are accepted
   * - ``core_rd_array``
     - in
     - 1
     - 0 scratchpad, 1 L2
   * - ``core_rd_index``
     - in
     - 8
     - slot, or L2 index
   * - ``core_rsp_valid``
     - out
     - 1
     - read data is offered
   * - ``core_rsp_ready``
     - in
     - 1
     - the core takes the read data
   * - ``core_rsp_data``
     - out
     - 512
     - read data
   * - ``core_rel_valid``
     - in
     - 1
     - a release is offered
   * - ``core_rel_ready``
     - out
     - 1
     - releases are accepted
   * - ``core_rel_slot``
     - in
     - 8
     - slot released
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 4
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - chain outputs

Forwarded clocks
----------------

The cluster forwards its core clock, because no other copy of it leaves the cluster. ``fwd_clk_south`` serves the distributor link and the egress port, and ``fwd_clk_core[N]`` serves core port N. Each is a buffer of the ungated spine clock, declared in the SDC as a generated clock on its port (``fwd_clk_south``, ``fwd_clk_core0`` to ``fwd_clk_core7``). Each forwarded clock reaches its pin at the mean clock arrival of the cluster's registers, within 60 ps before or after it, and every port budget counts from that arrival. The far side launches its inputs to the cluster on the rising edge of the forwarded clock and captures the cluster's outputs on the next rising edge. The Integration notes, section Forwarded clocks, say how the far side times its ports.

.. list-table:: Port budgets outside the cluster (``core_clk`` at 0.8 ns)
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Input delay
     - Output delay
   * - ``dist_*``
     - 360 ps
     - 360 ps
   * - ``egr_*``
     - 400 ps
     - 400 ps
   * - ``coreN_*``
     - 280 ps
     - 280 ps
   * - ``apb_p*`` (``apb_clk`` at 10 ns)
     - 5 ns
     - 5 ns

The forwarded clocks stop while the PLL is stopped. In shift and capture they carry ``test_clk``, and the ports keep the minimums of these budgets with the test modes' maximums (Specification, section Tester timing).

Distributor link
----------------

The distributor offers a line by raising ``dist_valid`` with ``dist_data`` and ``dist_handle``. While ``dist_ready`` is high, every line offered is accepted in the cycle it is offered, and the cluster never refuses one. ``dist_ready`` is a link-up, not a per-cycle ready. While it is low, ``dist_valid`` is ignored.

**Credit rule.** The distributor loads 2,112 credits in the cycle ``dist_ready`` rises and spends one on each line it offers. It may offer a line in that first cycle. It must never offer a line without a credit. The cluster returns exactly one credit for each line it gives up, carrying the line's handle:

* Lane 0 (``dist_credit_valid[0]``, ``dist_credit_handle[31:0]``) carries every line written to L2 and every dropped line, in the 8th cycle after the line was accepted (cycle t + 8).
* Lane 1 (``dist_credit_valid[1]``, ``dist_credit_handle[63:32]``) carries every scratchpad line after its slot is released. A tile's lane-1 credits come in the order in which its releases were accepted. The order between tiles and the delay are free.

Both lanes can carry a credit in the same cycle. When ``dist_ready`` falls, the distributor sets its credit count to zero and forgets every line it has sent, because no credit returns for them.

.. list-table:: A line accepted in cycle t
   :header-rows: 1
   :widths: 24 76

   * - Cycle
     - At the pins
   * - t
     - ``dist_valid`` and ``dist_ready`` high, line accepted
   * - end of t + 5
     - the line is written into its bank (edge 6 in the Specification, section Pipeline and latency)
   * - t + 6
     - ``coreN_fill_valid`` with ``coreN_fill_index`` and ``coreN_fill_handle``, for an L2 line
   * - t + 6 or later
     - ``coreN_desc_valid`` with slot and handle, for a scratchpad line, after every earlier descriptor of that core
   * - t + 8
     - lane-0 credit with its handle, for an L2 line or a dropped line
   * - after its release
     - lane-1 credit with its handle, for a scratchpad line

Egress port
-----------

``egr_req_ready`` equals ``egr_up``, so the egress engine may offer a read in every cycle while the port is up. A read accepted in cycle t returns its data with ``egr_rsp_valid`` high in cycle t + 9, exactly. Responses come in request order, one per accepted read, with no ready. A read of a tile at or above ``TILES`` returns zeros at the same latency and is counted in ``EGR_MISS_COUNT``. An egress read never waits at a bank, and it wakes a sleeping tile with no change of latency.

The data is the line held at the index when the read reaches its bank, at the end of cycle t + 4 (section Where requests meet).

**Reads of L2 indexes.** A read of an L2 index returns the line written to that index last before the read reaches its bank. Every L2 line of the tile whose handle has the same ``handle[7:2]`` goes to the same set and overwrites one of its four ways. The core learns of each overwrite from its fill notice. The egress port has no fill notice, and the cluster adds no handle to a line's data, so an egress read of an L2 index can return a later line than the one you meant, with nothing at the port to show it.

Read an L2 index from the egress port only when you can tell the line by its own data, for example when your line format carries the handle in a known word. Compare that handle with the one you expect, and treat a mismatch as a miss, to be served from the packet buffer that the handle names, which holds the line's master copy. If your line format carries no such field, the egress port cannot tell you which line an L2 read returned, and you must not rely on such a read. Note that an L2 line's credit returns at once on lane 0, so the distributor can reuse its handle for another line while the old copy stays in the slice. A matching handle then shows only that the line was sent with that handle, and whether it is the packet you want is for your system to know, for example from a sequence field of your own in the line. Reads of scratchpad slots do not have this hazard while the slot is held by its core, because a held slot is never written.

Core port
---------

**Descriptors.** Each scratchpad line gives its core one descriptor, offered on ``coreN_desc_valid`` with ``coreN_desc_slot`` and ``coreN_desc_handle`` and held until ``coreN_desc_ready``. The descriptor is taken in the cycle in which both are high, and the next one can be offered in the next cycle. Descriptors come in the order in which the lines were accepted. The descriptor of a line accepted in cycle t is offered in cycle t + 6, or in the cycle after the core takes the previous descriptor if that is later. A descriptor is offered only after its line has been written, so a read issued on receipt of it returns the line. Taking the descriptor moves the slot to the delivered state, in which the core owns it until it releases it.

**Fill notices.** Each L2 line gives its core one fill notice, in cycle t + 6 for a line accepted in cycle t. The notice has no ready, and the core's L2 controller must take one in every cycle. The index is ``{set, way}`` with the set equal to ``handle[7:2]``, and the way is any of the four. The notice tells the core that the line with that handle now lives at that index, replacing whatever was there.

**Reads.** The core offers a read with ``coreN_rd_valid``, ``coreN_rd_array`` and ``coreN_rd_index``. An index selects bank ``4 x array + index[1:0]`` and row ``index[7:2]``. Reads are answered in order on ``coreN_rsp_valid`` and ``coreN_rsp_data``, each held until ``coreN_rsp_ready``. A response is taken in the cycle in which ``coreN_rsp_valid`` and ``coreN_rsp_ready`` are both high, and the next one can be offered in the next cycle. A read holds one of six credits from the cycle it is accepted through the cycle after its response is taken. ``coreN_rd_ready`` is registered and counts a read for every cycle in which it was high. It is high in cycle n + 1 only while the port is up, the tile is not asked to sleep, and the reads accepted before cycle n + 1 that still hold credits in it, plus one if ``coreN_rd_ready`` was high in cycle n and no read was offered, number fewer than six. With five reads holding credits and none offered it is therefore high every other cycle, and a read offered in a low cycle is accepted in the next. With ``coreN_rsp_ready`` held high and no egress read on its banks, the port accepts and answers one read in every cycle.

A read accepted in cycle c reaches its bank at the end of cycle e, where e is the later of c + 2 and one cycle after the previous read's bank edge. While the egress read that reaches the tile's banks at the end of cycle e takes the same bank (same array and the same ``index[1:0]``), e moves on by one cycle. That egress read is the one accepted at the top in cycle e - 4. The response is offered in cycle e + 2 when the FIFO holds no earlier response, and otherwise after the earlier responses.

**Releases.** The core releases a delivered slot with ``coreN_rel_valid`` and ``coreN_rel_slot``. A release is valid when the slot's descriptor was taken in an earlier cycle and the slot has not been released since. A valid release frees the slot, once every read accepted in the same or an earlier cycle has reached its bank, and returns the line's credit on lane 1. Any other release is ignored and counted in ``REL_IGNORED_COUNT``. ``coreN_rel_ready`` is low while the port is down, while the power manager asks the tile to sleep, and while the release pending queue could overflow. The port can take one release in every cycle.

.. list-table:: A core read, with no bank wait and an empty FIFO
   :header-rows: 1
   :widths: 24 76

   * - Cycle
     - At the core pins
   * - c
     - ``coreN_rd_valid`` and ``coreN_rd_ready`` high, read accepted
   * - end of c + 2
     - bank read
   * - c + 4
     - ``coreN_rsp_valid`` high with the data, held until ``coreN_rsp_ready``

**Sleep.** A sleeping tile holds both readies low. When the core holds ``coreN_rd_valid`` or ``coreN_rel_valid`` high, the tile wakes and the matching ready rises within 12 cycles. A read offered to a sleeping tile is accepted about 6 cycles after it is first offered.

Link-up
-------

``dist_ready``, ``egr_up`` and every ``coreN_up`` of a built tile rise together in one cycle and fall together in one cycle. In every cycle in which they are high, no logic behind their ports is in reset. Each stays low until every far side has seen it low, which the descriptor copy after a core reset guarantees with a wide margin. While they are low:

* every valid and ready output of the distributor, egress and core ports is low (``dist_credit_valid``, ``egr_req_ready``, ``egr_rsp_valid``, ``coreN_desc_valid``, ``coreN_fill_valid``, ``coreN_rsp_valid``, ``coreN_rd_ready``, ``coreN_rel_ready``),
* every input of those ports is ignored.

When a link-up falls, the far side drops what it holds on that port:

* the distributor drops its credits and every line it has sent,
* the egress engine drops every outstanding read, because no response comes for it,
* a core drops its outstanding reads and responses, the descriptors it has not taken, every slot it holds (it must not release them later), and its L2 tags for the tile, because a fill written just before the fall may have lost its notice.

When they rise, in cycle R, the distributor loads its credits, and a transfer on any port in cycle R itself is accepted and served normally. The tile's lines are gone but the SRAM contents are not cleared, so a read of an index that no line has been written to since returns old data.

APB port and registers
----------------------

The APB port follows APB3 with ``apb_pready`` and ``apb_pslverr``. An access has a setup phase in cycle s (``apb_psel`` high, ``apb_penable`` low) and an access phase from cycle s + 1 until ``apb_pready`` is high. ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` come from registers. ``apb_prdata`` carries the register's value in the last cycle of a read that ends without error, and is zero otherwise, with one exception. A write to ``PLL_CTRL`` or ``CG_CTRL`` returns the register's value before the write, which you ignore as APB3 allows. ``apb_rst_n`` resets the APB master as well, so an access in progress when it falls is abandoned.

.. list-table:: Register map (32-bit words)
   :header-rows: 1
   :widths: 12 20 8 10 14 36

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - APB
     - 0x5354_0000 + TILES
     - identification and tile count
   * - 0x004
     - ``STATUS``
     - RO
     - APB
     - 
     - live status, fields below
   * - 0x008
     - ``PLL_CTRL``
     - RW
     - APB
     - 0x0000_0081
     - PLL enable and multiply
   * - 0x00C
     - ``CG_CTRL``
     - RW
     - APB
     - 0x0000_0001
     - clock-gating control
   * - 0x010
     - ``DROP_COUNT``
     - RO
     - core
     - 0
     - lines dropped because no enabled descriptor matched or the core was not built
   * - 0x014
     - ``EGR_MISS_COUNT``
     - RO
     - core
     - 0
     - egress reads of a tile that is not built
   * - 0x018
     - ``REL_IGNORED_COUNT``
     - RO
     - core
     - 0
     - releases ignored, summed over all tiles
   * - 0x01C
     - ``LINE_COUNT``
     - RO
     - core
     - 0
     - lines accepted on the distributor link, dropped lines included
   * - 0x100 + 16n
     - ``DESC_MATCH[n]``
     - RW
     - core copy
     - 0
     - 32-bit handle match value, n = 0 to 15
   * - 0x104 + 16n
     - ``DESC_MASK[n]``
     - RW
     - core copy
     - 0
     - 32-bit mask
   * - 0x108 + 16n
     - ``DESC_CTRL[n]``
     - RW
     - core copy
     - 0
     - enable, stash and core, fields below
   * - 0x10C + 16n
     - reserved
     - RO
     - APB
     - 0
     - reads 0

Bits not listed in the field tables read 0 and ignore writes. An address outside the map, or one that is not a multiple of 4, ends with PSLVERR. A write to a read-only address ends with PSLVERR and changes nothing. The four counters wrap at 2\ :sup:`32` and clear on a core reset. ``REL_IGNORED_COUNT`` adds every ignored release of a cycle, also when several tiles ignore one in the same cycle. A counter read returns the value of one core cycle between the setup phase and the end of the access. A counter includes an event at most 8 cycles after the event is at the pins.

.. list-table:: Fields
   :header-rows: 1
   :widths: 20 12 68

   * - Register
     - Bits
     - Meaning
   * - ``STATUS``
     - 0
     - core available (``rst_n`` high and PLL lock, synchronized to ``apb_clk``)
   * - 
     - 1
     - PLL lock, synchronized
   * - 
     - 2
     - links up, synchronized
   * - 
     - 3
     - descriptor copy or reload in progress
   * - ``PLL_CTRL``
     - 0
     - enable (reset 1)
   * - 
     - 7:4
     - multiply (reset 8). The design is rated at 8 only, and its behaviour at other values is not specified.
   * - ``CG_CTRL``
     - 0
     - auto sleep enable (reset 1)
   * - 
     - 15:8
     - force awake, bit 8 + N for tile N (reset 0). Bits of tiles that are not built hold their value and act on nothing. A write that sets a sleeping tile's force-awake bit, or clears auto sleep, wakes the tile, and its readies follow the rules of an awake tile within 12 cycles after the write ends.
   * - ``DESC_CTRL[n]``
     - 0
     - enable
   * - 
     - 1
     - stash (lines may go to the scratchpad)
   * - 
     - 6:4
     - core (tile) that receives the lines

Registers in the APB domain answer at once. A descriptor or counter access crosses to the core domain and back through a handshake, and it ends with PSLVERR if the core domain is unavailable (``STATUS`` bit 0 low), so that no access waits on a stopped clock.

.. list-table:: Access outcomes
   :header-rows: 1
   :widths: 44 30 8 18

   * - Access
     - ``apb_pready`` high in
     - PSLVERR
     - Effect
   * - APB-domain register, or read of a reserved word
     - s + 1
     - 0
     - done
   * - write to a read-only address, or an address outside the map
     - s + 1
     - 1
     - none
   * - core-domain register, core available in cycle s
     - after the core side's acknowledge: s + 5 when a core-domain access ended in cycle s - 1, s + 4 otherwise, at most s + 16 when no copy or reload runs
     - 0
     - done
   * - core-domain register, core unavailable in cycle s
     - s + 1
     - 1
     - none
   * - core-domain register, core becomes unavailable while the access waits, or a core reset too short for the APB side's ``rst_n`` synchronizer comes before the acknowledge
     - the cycle that ends at the 4th rising edge of ``apb_clk`` after ``rst_n`` or lock falls, or the 5th when the synchronizer's first stage misses the fall
     - 1
     - none, a descriptor write leaves the APB register as it was
   * - core-domain register while the copy after a core reset runs
     - after the copy, then as above
     -
     -
   * - core-domain register after a core reset that the APB side has not yet seen
     - once the APB side sees the copy request, at the latest in the cycle that ends at the 5th rising edge of ``apb_clk`` after ``rst_n`` or lock falls
     - 1
     - none
   * - any access while the APB domain is in reset or reloads after its reset
     - after the reload, then as above
     -
     -

An acknowledge already on its way when the core domain becomes unavailable wins, and the access completes without error. A core reset too short for the APB side's ``rst_n`` synchronizer ends a waiting access through the copy request instead. The core side raises that request at the 7th rising edge of ``core_clk`` after ``rst_n`` falls (the 8th when its synchronizer's first stage misses the fall), at most 6.4 ns later, so the APB side's synchronizer takes it at the first or second ``apb_clk`` edge and the access ends by the 5th edge as above. The core side refuses every access raised after a core reset until the copy has ended, so such an access never returns the cleared core copy.

**Descriptor writes.** A write to ``DESC_MATCH[n]``, ``DESC_MASK[n]`` or ``DESC_CTRL[n]`` sends the whole descriptor n, as its three registers stand with the new word in place, to the core copy in one update. Once the core side's acknowledge has returned, the APB register takes the new word at the edge that raises ``apb_pready``. A write that ends with PSLVERR leaves the APB register as it was, and the copy after the core reset that caused the error restores the core copy from it. A write whose request is held across a core reset is never applied after it. Every line accepted before the write's setup phase uses the old descriptor, and every line accepted after the write has ended uses the new one. A line accepted in between uses one or the other as a whole, and once a line has used the new one every later line does. To change a descriptor that routes traffic without lines seeing a mix of old and new fields, you clear its enable bit first, then write match and mask, then set enable again.

**Descriptor reads** return the core copy, which is what routes traffic.

Tile spine edge
---------------

The spine drives every tile input from a register and captures every tile output in a register. Cycle c counts at the tile pins.

**Ingress.** The spine offers a line on ``ing_valid`` with ``ing_stash``, ``ing_handle`` and ``ing_data`` for one cycle, in any cycle, with no ready. The tile accepts it also while ``pm_sleep`` is high. For a line at the pins in cycle c, the SRAM write is at the end of c + 2. An L2 line gives ``cmp_lane0_valid`` with its handle and ``core_fill_valid`` in cycle c + 3. A scratchpad line enters the descriptor queue and is offered on ``core_desc_valid`` from c + 3 at the earliest. Cycle c is cycle t + 3 of the top.

**Egress.** The spine offers a read on ``egr_req_valid`` with ``egr_req_array`` and ``egr_req_index`` for one cycle, with no ready. A read at the pins in cycle c reads its bank at the end of c + 2, and ``egr_rsp_valid`` and ``egr_rsp_data`` are at the pins in cycle c + 4. Cycle c is cycle t + 2 of the top.

**Lane 1.** The tile offers the head of its release queue on ``cmp_lane1_valid`` and ``cmp_lane1_handle``, held until taken. A handle is taken in a cycle in which ``cmp_lane1_valid`` and ``cmp_lane1_ready`` are both high at the pins, and the next handle can be offered in the next cycle. The spine drives ``cmp_lane1_ready`` from a branch register and always has room for the handle. The completion tracker raises it for one tile per cycle, round-robin among the tiles whose ``cmp_lane1_valid`` it has seen, so a tile can pass one handle per cycle while it is the only one waiting. A ready that reaches a tile whose queue has just emptied takes nothing. A valid release at the core pins in cycle r puts its handle on ``cmp_lane1_valid`` in cycle r + 5 at the earliest.

**Sleep.** The tile answers the power manager as follows, where in flight means any valid in the ingress, egress or core read pipeline (input registers included), or a non-empty response FIFO, descriptor queue, release pending queue or release queue, or a fill notice or lane-0 credit still to be sent:

* ``core_rd_ready`` and ``core_rel_ready`` are low in cycle x + 2 when ``pm_sleep`` is high in cycle x, whatever is in flight. They can rise again in the second cycle after ``pm_sleep`` falls.
* ``pm_idle`` is high in cycle x + 1 when ``pm_sleep`` is high in cycles x - 1 and x, and in cycle x both readies are low and nothing is in flight. It is low in the cycle after ``pm_sleep`` is low.

The readies fall at least a cycle before ``pm_idle`` rises, so that a request taken in the last cycle with ready high is seen in flight. In flight also covers an ignored-release pulse still to be sent. The spine closes the tile's root gate only while ``pm_idle`` is high and no wake is pending, opens it before the edge at which a request for the tile reaches the tile's input register, and opens it before it lowers ``pm_sleep``.

**Reset and link.** ``core_up`` in cycle x + 1 is ``link_up`` in cycle x. The tile registers ``rst`` once, and that register also holds ``core_up`` low, from the second cycle after ``rst`` rises until the first cycle after it falls. The spine lowers ``link_up`` one cycle before it raises ``rst`` and raises it long after ``rst`` falls, so at the pins ``core_up`` follows ``link_up`` one cycle later. While ``core_up`` is low, ``core_desc_valid``, ``core_rd_ready`` and ``core_rel_ready`` are low and the tile sends no fill notice or response. ``rst_done`` is high from the first cycle after ``rst`` falls, and low from the first cycle after ``rst`` rises.

**Statistics.** ``stat_rel_ignored`` is high for one cycle for each ignored release, in cycle r + 3 for a release at the core pins in cycle r.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - grant and release of one slot in one cycle
     - Cannot meet. A grant takes a free slot and a release applies to a slot that is not free. A slot set free at one edge is not granted before the second edge after it. A grant and a release of different slots in one cycle both take effect.
   * - a write and a read on one bank
     - Cannot meet. The tile picks the write's bank among those that neither read of that cycle takes.
   * - an egress read and a core read on one bank in one cycle
     - The egress read goes first. The core read reaches the bank one cycle later, and again later while egress reads keep taking that bank (section Core port).
   * - an egress read and a core read of the same index in one cycle
     - Both return the same line, because no write reaches that bank at either edge.
   * - allocation and release on the slot map port
     - Allocation first. A valid release waits in the pending queue for a cycle without allocation. ``coreN_rel_ready`` falls when the queue could overflow.
   * - two enabled descriptors match one handle
     - The lower-numbered one decides, also when it names a core that is not built (the line is then dropped).
   * - a descriptor written during traffic
     - From the line given in section APB port and registers, Descriptor writes. No line uses a mix of old and new fields of one update.
   * - a core read and a release of one slot
     - A read accepted in the same cycle as the release, or earlier, reaches its bank before the slot is freed, so it returns the line at its index at that bank edge, never a line written after the release. A read accepted after the release returns the line last written to the slot before the read reaches its bank, which may be a new line.
   * - a release in the same cycle as the taking of that slot's descriptor
     - Ignored and counted. The release must come in a later cycle.
   * - two releases of one slot in successive cycles
     - The first is valid, the second is ignored and counted. One credit returns.
   * - a release of a free slot or of a slot whose descriptor is still queued
     - Ignored and counted.
   * - an egress or core read of an L2 index racing a fill of it
     - The read returns the line written to that index last before the read reaches its bank. A fill whose notice is at the core pins in cycle n was written at the end of cycle n - 1. So an egress read accepted in cycle t returns the last fill of the index whose notice came no later than t + 4, and a core read with bank edge e the last one whose notice came no later than e. A fill never lands on the bank of a read at the same edge. The egress port sees no fill notice, so an egress client cannot learn from the port which line it received (section Egress port).
   * - an egress read of a scratchpad slot racing the write of a new line to it
     - Same rule. A line accepted in cycle u is written at the end of cycle u + 5.
   * - successive L2 lines of one set
     - Each overwrites the way it is given. Which way is free to the tile, and lines of one set rotate among the eligible ways.
   * - a stash line with no pre-granted slot in a bank free of reads, or a full descriptor queue
     - The line goes to L2 with a fill notice and a lane-0 credit.
   * - lane-0 and lane-1 credits in one cycle
     - Both are sent in that cycle.
   * - handles of several tiles waiting for lane 1
     - One per cycle. The order between tiles is free, and each tile's order is kept.
   * - a read of an index that no line has been written to
     - Returns whatever the SRAM holds. The testbench does not check its data.
   * - requests for a sleeping tile
     - Egress and ingress latencies are unchanged. Core readies rise within 12 cycles of a request.
   * - a counter read during traffic
     - The value of one core cycle between the setup phase and the end of the access.

Resets at the ports
-------------------

**Core reset alone.** The core domain is in reset while ``rst_n`` is low or the PLL has no lock. Hold ``rst_n`` low for at least two ``core_clk`` cycles, because a shorter pulse may be ignored. In mid-traffic:

* The link-ups fall together no later than the 8th rising edge of ``core_clk`` after ``rst_n`` falls or lock falls. As built they fall at the 5th edge, or the 6th when the synchronizer's first stage misses the change. Transfers accepted before they fall are discarded, with no response, descriptor, fill notice or credit after the fall. The Specification, section Core reset, gives the sequence edge by edge.
* The APB side stays up. Accesses to the APB-domain registers are answered, and core-domain accesses end with PSLVERR while the core is unavailable.
* The counters and the core copies of the descriptors clear. The APB registers, ``PLL_CTRL`` and ``CG_CTRL`` keep their values, and the SRAMs keep their contents.

After ``rst_n`` rises with lock high and the APB domain out of reset, every built tile leaves reset, the APB side copies its 16 descriptors into the core copies, and the link-ups rise together in cycle R, within 200 ``apb_clk`` cycles. As built they rise about 1,220 ``core_clk`` cycles (about 100 ``apb_clk`` cycles) after a short core reset ends. ``STATUS`` bit 3 is high during the copy. A core reset too short for the APB side's synchronizer to see still leads to the copy, because the core side asks for it, and a core-domain access waiting across it ends with PSLVERR (section APB port and registers). The copy ends only when descriptors 0 to 15 have been sent in order after the core reset, so a copy under way when the reset comes is sent again from descriptor 0. The first transfer, in cycle R itself, meets every slot free, every queue empty, the descriptors equal to the APB registers, counters at zero, and a distributor with 2,112 credits.

**APB reset alone.** In mid-traffic, traffic continues on the core copies of the descriptors, and the counters and link-ups are not touched. ``PLL_CTRL`` returns to enable 1 and multiply 8. If it held other values, the PLL relocks and a core reset follows. ``CG_CTRL`` returns to auto sleep on with no tile forced awake. After ``apb_rst_n`` rises, the APB side waits three cycles and then reloads its 16 descriptor registers from the core copies, within 200 ``apb_clk`` cycles, and it holds ``apb_pready`` low for every access until the reload ends. An access started in the first cycle after ``apb_rst_n`` rises therefore waits, completes about 105 ``apb_clk`` cycles later, and meets registers equal to the core copies. If the core domain is unavailable, the reload is skipped, the registers read zero like the cleared core copies, and the first access is answered once the three cycles have passed.

**APB reset, then a core reset.** The descriptors survive. The reload after the APB reset fills the APB registers from the core copies, and the copy after the core reset restores the core copies from them. When a core reset ends while the APB domain is still in reset, the APB side sees the copy request, skips the reload and copies its cleared registers into the core copies, so every descriptor reads zero afterwards.

**Overlapping resets.** When the APB registers and the core copies are both cleared before a copy or reload completes, every descriptor reads zero afterwards and routes nothing until you program it again. A reload cut short by a core reset, during an entry or between two entries, clears every APB register, also those it had already reloaded. An APB reset during the copy skips the reload because the copy request is still seen. Either way the copy then writes the cleared APB registers into the core copies.

**PLL stopped.** With ``PLL_CTRL`` enable 0, the core clock and the forwarded clocks stop, so no port transfers, and the link-ups hold the value they had. ``STATUS`` bits 0 and 1 read 0, and core-domain accesses end with PSLVERR in cycle s + 1, or at the 4th or 5th rising edge of ``apb_clk`` after lock falls when one is waiting as the PLL stops. Registers in the APB domain are answered as usual. When enable is set again, the clock returns before lock, the core domain runs a core reset (link-ups low within 8 cycles of the clock's return), and the reset ends as above once lock is high. Writing a new multiply has the same effect without stopping the clock.

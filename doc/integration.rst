Integration notes
=================

The packet stash cluster is delivered to chip integration as one hard block, ``stash_cluster``, 615.060 x 877.500 um (539,715 um\ :sup:`2`) at ``TILES`` = 8. It holds eight hardened ``stash_tile`` blocks in four mirrored rows, the spine between them, and the ``cluster_pll`` black box at the spine's centre. The chip carries twelve such clusters. Signals enter and leave on the south, east and west edges, and the north edge has no pins. The block draws ``VDD`` and ``VSS`` from bumps over the whole die and ``VDD_PLL`` from two dedicated bumps. The Specification gives the design and the Interface Specification the behaviour at every port. These notes collect what you need to place, connect, time and test the block.

Hand-off
--------

The hand-off consists of the items below. Every item is built from a checkout of the repository with the installed tools, and ``make handoff`` gathers them in ``build/handoff/`` (one folder for each level and one for the PLL, with a SHA256SUMS list). The build output is never committed. ``make handoff-check`` then compares every item that a sign-off run read with the file that it read (the run's ``report.json`` lists each input with its checksum), and the tile's LEF and Liberty with the tile cell inside the assembled GDS (outline and pins). The state column names the runs of the current layouts, tile-6 and cluster-21. On the sign-off runs at commits 45011fd (tile) and 5800158 (top), with both GDS written without dates, ``make handoff-check`` found every item to be the one that sign-off judged.

.. list-table:: Hand-off items
   :header-rows: 1
   :widths: 26 12 34 28

   * - Item
     - Level
     - Source or make target
     - State
   * - assembled GDS (top with its tiles merged in, the PLL as its abstract's empty area)
     - top
     - final stage of the top flow (``make cluster``)
     - built (cluster-21), the file that the top's sign-off judged
   * - tile GDS
     - tile
     - final stage of the tile flow (``make tile``)
     - built (tile-6), the file that the tile's sign-off judged and the top merged
   * - tile LEF abstract
     - tile
     - views stage of the tile flow
     - built (tile-6)
   * - tile Liberty at the slow, typical and fast corners
     - tile
     - views stage of the tile flow, one session for each corner, from an SDC without the driving cells
     - built (tile-6)
   * - top LEF abstract and Liberty at the slow, typical and fast corners
     - top
     - ``make cluster-views``, one session for each corner. The core clock starts at the PLL's output, so no port clock times the core-clock ports and the Liberty holds only the reference and APB arcs. Time the core-clock ports from the port budgets and the forwarded clocks below.
     - built (cluster-21)
   * - PLL abstract views (LEF, Liberty SS, TT and FF, Verilog model)
     - PLL
     - ``views/cluster_pll/``, written by ``python3 views/cluster_pll/generate_views.py``
     - committed, estimates
   * - routed netlists
     - both
     - final stage of each flow
     - built (tile-6, cluster-21)
   * - SPEF
     - both
     - ``make tile-spef``, ``make cluster-spef``: the router's extraction rules, which hold one corner. The top's file holds the top's nets, with each tile as one instance, so a flat analysis reads the tile's file once for each tile instance.
     - built (tile-6, cluster-21)
   * - SDC by mode (func, shift, capture, with the shared interfaces.sdc, and at the top tester.sdc for the tester's timing in shift and capture)
     - both
     - ``constraints/stash_tile/`` and ``constraints/stash_cluster/``. Each file sources interfaces.sdc by its repository path and the sign-off command's helper for the mean clock arrival (``/opt/signoff/sdc.tcl``).
     - committed
   * - tile budgets
     - tile
     - ``constraints/stash_tile/interfaces.sdc`` and section Port budgets below
     - committed; the top's paths lie outside them on six pin groups (section Port budgets)
   * - flat timing across both levels
     - both
     - ``make flat-timing`` on both levels' sign-off netlists and parasitics
     - met in every mode at both corners (cluster-21 with tile-6): func setup +3.64 ps at SS, hold +25.90 ps at SS and +9.52 ps at FF, shift and capture hold +9.39 ps at FF
   * - static IR drop
     - both
     - sign-off of each level; ``make combined-drop`` for the two levels together; ``make pll-drop`` for ``VDD_PLL`` by the router's grid analysis; ``make supply-drop`` for the core rails with each tile's current spread along its straps (section Static IR drop)
     - tile 0.90% (tile-6); top with the tiles' current spread VDD 1.299% and VSS 1.095%, at most 0.90% at the tiles, combined 1.80% and 1.77% against 2.5% (cluster-21); the command's one-point draw 3.68% and 4.29% at the tiles, a 'tool:' row; ``VDD_PLL`` 1.31% by sign-off and 0.68% by the router (cluster-21); all estimates

Forwarded clocks
----------------

No copy of the core clock leaves the cluster other than the forwarded clocks, so every far side of a synchronous port runs on one of them.

.. list-table:: Forwarded clocks
   :header-rows: 1
   :widths: 22 28 50

   * - Port
     - Serves
     - Place
   * - ``fwd_clk_south``
     - distributor link, egress port
     - south edge, beside ``ref_clk`` under the spine centre
   * - ``fwd_clk_core[N]``
     - core port N
     - west edge (even N) or east edge (odd N), near the middle of core N's pins

Each is driven by a clock buffer from the ungated spine clock (``u_clocks.u_fwd_south_buffer``, ``u_clocks.u_fwd_core_buffer0`` to ``7``), runs whenever the core clock runs, and is driven for every N, also for a core whose tile is not built. The SDC declares each as a generated clock on its port, divided by 1 from ``u_pll/clk_out``. The clock trees are balanced so that each forwarded clock reaches its pin at the mean clock arrival of the cluster's registers, and every port budget counts from that arrival. The forwarded edge at the pin may lie up to 60 ps before or after that arrival.

The SDC's output delays on the forwarded clock ports time nothing, because the timer treats a port that carries a generated clock as a clock source. The top's clock report checks the window instead, at the end of every layout stage from the clock tree on (clock tree, route, ECO and finishing). At SS and FF, on ``core_clk`` and on the test clock, it compares each forwarded clock's arrival at its port with the mean arrival at the top's registers, and it fails the stage when one of the 36 arrivals lies outside 60 ps. The window narrowed to 5 ps (``FORWARDED_WINDOW_PS``) failed the final stage of an earlier layout of the same flow, with 26 of the 36 arrivals outside.

.. list-table:: Forwarded clock arrivals against the mean register arrival (run cluster-21, the clock report of the flow's final stage)
   :header-rows: 1
   :widths: 14 20 22 22 22

   * - Corner
     - Clock
     - Mean at the top's registers
     - Forwarded clocks, earliest to latest
     - Outside 60 ps
   * - SS
     - ``core_clk``
     - 520.0 ps (6,564 registers)
     - +14.2 to +29.9 ps
     - 0 of 9
   * - FF
     - ``core_clk``
     - 319.5 ps (6,564 registers)
     - -3.7 to +9.1 ps
     - 0 of 9
   * - SS
     - ``test_clk``
     - 794.0 ps (7,820 registers)
     - +16.3 to +32.0 ps
     - 0 of 9
   * - FF
     - ``test_clk``
     - 489.0 ps (7,820 registers)
     - -3.3 to +9.5 ps
     - 0 of 9

You time the far side against the forwarded clock at the cluster's pin, and you plan for an edge anywhere in the window:

* For an input of the cluster, your clock insertion from the forwarded clock pin to your launching register, its clock-to-output time and the wire to the cluster's pin must fit the input delay of the port (table below) less 60 ps. The cluster's minimum input delay is 0 against the mean arrival, so hold your value until 60 ps after the forwarded edge at the pin.
* For an output of the cluster, the wire from the cluster's pin and your setup time, less your clock insertion, must fit the output delay of the port less 60 ps. The cluster's minimum output delay is 0, so an output can change as early as 60 ps before the forwarded edge at the pin. Your capturing register must meet hold against that, which means a short clock insertion or added delay on your side.

The forwarded clocks stop while the PLL is stopped. In shift and capture they carry ``test_clk`` within the same window, and the ports keep the minimum of 0 of their budgets (section Scan and test).

Port budgets
------------

Budgets are the external delays of each level's SDC in the function mode, at 0.8 ns for ``core_clk`` with 25 ps of setup and 8 ps of hold uncertainty and 5% OCV. Every minimum is 0.

.. list-table:: Top budgets (outside the cluster)
   :header-rows: 1
   :widths: 34 20 22 24

   * - Ports
     - Clock
     - Input delay (max)
     - Output delay (max)
   * - ``dist_*``
     - ``fwd_clk_south``
     - 360 ps
     - 360 ps
   * - ``egr_*``
     - ``fwd_clk_south``
     - 400 ps
     - 400 ps
   * - ``coreN_*``
     - ``fwd_clk_core[N]``
     - 280 ps
     - 280 ps
   * - ``apb_p*``
     - ``apb_clk`` (10 ns)
     - 5 ns
     - 5 ns

``rst_n`` and ``scan_mode`` are asynchronous inputs whose wires are bounded to one core period, and ``apb_rst_n`` to 5 ns. In function mode the scan inputs and outputs carry nothing and are not timed, except where the stitching by location begins a spine chain on an APB register: that path crosses from ``core_clk``, which the scan ports' budgets count from, into ``apb_clk``, and keeps the 5 ns bound of ``apb_rst_n``, since the crossings' one core period would count the scan port's budget from the core clock's mean arrival as well. A chain that ended on an APB register would take the crossings' 800 ps at its ``scan_out``; no layout so far ends one there.

Tile budgets
~~~~~~~~~~~~

Each tile is signed off alone, against budgets at its own pins that count from the mean clock arrival at the tile's registers. That arrival lies one tile insertion after the clock edge at the tile's ``clk`` pin. The insertion is 216.0 ps at SS and 142.4 ps at FF, the mean over the 6,609 register clock pins in the tile's sign-off run tile-6. The tile therefore expects its ``clk`` edge one insertion before the top's mean register arrival, to which the top's clock trees are balanced.

.. list-table:: Clock at the tile's ``clk`` pin (cluster-21 with tile-6)
   :header-rows: 1
   :widths: 20 16 22 20 22

   * - Mode, corner
     - Tile insertion
     - Top's mean register arrival
     - Expected at ``clk``
     - Measured at the eight ``clk`` pins
   * - func, SS
     - 216.0 ps
     - 539.0 ps
     - 323.0 ps
     - 335.3 to 348.1 ps
   * - func, FF
     - 142.4 ps
     - 335.7 ps
     - 193.3 ps
     - 202.7 to 208.7 ps
   * - shift, SS (``test_clk``)
     - 216.0 ps
     - 821.2 ps
     - 605.2 ps
     - 620.3 to 633.1 ps
   * - shift, FF (``test_clk``)
     - 142.4 ps
     - 512.6 ps
     - 370.2 ps
     - 380.6 to 386.6 ps

A measured arrival is taken midway between the early and the late arrival at the pin, which lie 51 to 53 ps apart at SS in the function mode and about 90 ps apart in shift, under the 5% OCV derate.

The Specification, section Port budgets, derives the budgets. The tile's core budget is the top's 280 ps plus 40 ps for the top's port buffer and up to 20 um of wire, so the core pins of a tile must stay beside the top's own pins. The three ready inputs ``core_desc_ready``, ``core_rsp_ready`` and ``cmp_lane1_ready`` use their budget on the path to the load enable of a queue's head register.

Tile boundary at the top
~~~~~~~~~~~~~~~~~~~~~~~~

``make tile-boundary`` measures the top's side of every tile pin and compares it with the tile's budget. Set ``FIGURES_TOP_RUN`` and ``FIGURES_TILE_RUN`` to the two levels' sign-off runs and ``TILE_BOUNDARY_VIEWS`` to the tile's views. The check reads the top's sign-off netlist and parasitics in sta with each tile as its Liberty view, one session for each mode and corner. The function mode judges every pin except the scan pins, which carry data only in the test modes and are judged in shift, and ``scan_en``, which shift holds at 1 and which is judged in capture. SS gives the latest times and FF the earliest. Each figure counts from the tile's reference, which is the clock's arrival at that tile's ``clk`` pin plus the tile insertion:

* An input delay is the data arrival at the pin from the top's paths, less the reference. At SS it must be at most the budget, and at FF at least 0.
* A maximum output delay is 800 ps less 25 ps of setup uncertainty, plus the reference, less the time by which the top needs the data at the pin. It must be at most the budget, so that the top leaves the tile at least the time that the tile was signed off with.
* A minimum output delay is the reference plus 8 ps of hold uncertainty, less the time after which the top allows the pin to change. It must be at least 0.

The uncertainty is taken off the top's required times once, because the tile's own check already applies it. Each table gives the worst pin over all eight tiles in run cluster-21 (the top's sign-off netlist and parasitics, from its sign-off at commit 5800158) with run tile-6 (the tile's views, and its sign-off at commit 45011fd). The check exits with 1 on a miss and with 2 when it cannot judge, and ``make test-tile-boundary`` shows it failing on a tightened scan budget, on a tightened scan enable budget and on a missing SPEF. Its ``worst_paths.rpt`` gives the path of least slack through each group, which is not always the rising or falling edge that sets the group's figure (in cluster-21 not for ``pm_sleep`` and ``core_rsp_data[205]`` at SS, nor for ``core_rd_valid`` and ``rst`` at FF), so the paths below were traced in separate sessions. Section Budgets that cover the top derives budgets from the same figures, and the paragraph Scan enable in section Scan and test gives those of ``scan_en`` in capture.

.. list-table:: Ingress (``ing_valid``, ``ing_stash``, ``ing_handle``, ``ing_data``)
   :header-rows: 1
   :widths: 12 14 32 28 14

   * - Pins
     - Budget, max and min
     - Top at SS (latest)
     - Top at FF (earliest)
     - Result
   * - inputs
     - 400 ps, 0 ps
     - 553.2 ps at ``g_tile7.u_tile7/ing_data[477]``, 1,704 of 4,368 pins over
     - 14.4 ps at ``u_tile2/ing_data[306]``
     - miss at SS

The worst ingress bit leaves a north branch register whose clock arrives at 574.7 ps (35.7 ps after the top's mean). It takes 93.7 ps of clock to output and 440.6 ps of inverter and buffers to tile 7, which it reaches at 1,109.0 ps, 553.2 ps after that tile's registers at 555.8 ps. The budget planned for 100 ps of clock to output and 210 ps of wire. Every tile misses, and tiles 6 and 7 miss by the most, up to 153 ps.

.. list-table:: Egress (``egr_req_*`` in, ``egr_rsp_*`` out)
   :header-rows: 1
   :widths: 12 14 32 28 14

   * - Pins
     - Budget, max and min
     - Top at SS (latest)
     - Top at FF (earliest)
     - Result
   * - inputs
     - 400 ps, 0 ps
     - 483.8 ps at ``g_tile7.u_tile7/egr_req_valid``, 26 of 80 pins over
     - 31.7 ps at ``u_tile2/egr_req_valid``
     - miss at SS
   * - outputs
     - 400 ps, 0 ps
     - 486.6 ps at ``g_tile7.u_tile7/egr_rsp_data[427]``, 412 of 4,104 pins over
     - 10.1 ps at ``g_tile5.u_tile5/egr_rsp_data[204]``
     - miss at SS

``egr_req_valid`` leaves its north branch register at 576.1 ps and reaches tile 7 at 1,039.6 ps, after 110.2 ps of clock to output and 353.3 ps of inverter and buffers, 483.8 ps after the tile's registers at 555.8 ps. From ``egr_rsp_data[427]`` of tile 7 the path on to the north branch register takes 425.3 ps of buffers and the OR merge, so the top needs the data at the pin by 844.2 ps. That leaves the tile 288.4 ps after its registers, where the budget promised 375 ps.

.. list-table:: Credit lanes (``cmp_lane1_ready`` in, ``cmp_lane0_*``, ``cmp_lane1_valid`` and ``cmp_lane1_handle`` out)
   :header-rows: 1
   :widths: 12 14 32 28 14

   * - Pins
     - Budget, max and min
     - Top at SS (latest)
     - Top at FF (earliest)
     - Result
   * - inputs
     - 400 ps, 0 ps
     - 347.1 ps at ``u_tile1/cmp_lane1_ready``
     - 32.7 ps at ``u_tile3/cmp_lane1_ready``
     - within
   * - outputs
     - 400 ps, 0 ps
     - 434.9 ps at ``u_tile0/cmp_lane0_handle[29]``, 19 of 528 pins over
     - 11.3 ps at ``g_tile4.u_tile4/cmp_lane1_valid``
     - miss at SS

``cmp_lane0_handle[29]`` of tile 0 passes three buffers and the south branch's lane 0 logic (an OR4 and an AO32), 370.7 ps in all, on its way to ``u_branch_south.lane0_handle[29]``. The top needs it at the pin by 891.3 ps, 340.1 ps after tile 0's registers at 551.3 ps.

.. list-table:: Core port (``core_*``)
   :header-rows: 1
   :widths: 12 14 32 28 14

   * - Pins
     - Budget, max and min
     - Top at SS (latest)
     - Top at FF (earliest)
     - Result
   * - inputs
     - 320 ps, 0 ps
     - 530.9 ps at ``u_tile2/core_rel_slot[2]``, all 168 pins over
     - -13.1 ps at ``u_tile0/core_rd_valid``, 8 of 168 pins under
     - miss at SS and FF
   * - outputs
     - 320 ps, 0 ps
     - 354.8 ps at ``u_tile0/core_rsp_data[205]``, 4,261 of 4,784 pins over
     - 48.2 ps at ``u_tile0/core_fill_valid``
     - miss at SS

The core ports pass straight from the cluster's pins, whose 280 ps count from the late arrival at the top's reference register, 578.7 ps at SS and 39.7 ps after the top's mean. ``core2_rel_slot[2]`` then takes the port buffer and six hold buffers, 232.1 ps, to tile 2, which it reaches at 1,092.9 ps, 530.9 ps after that tile's registers at 562.0 ps. At FF the reference register's early arrival is 312.6 ps, 23.1 ps before the top's mean, and ``core0_rd_valid`` reaches tile 0 through one buffer at 331.9 ps, 13.1 ps before that tile's registers at 345.1 ps. The eight pins under the minimum are the ``core_rd_valid`` pins of the eight tiles. On the output side ``core0_rsp_data[205]`` passes a hold buffer and the port buffer, 102.2 ps, on its way to its port, against the 40 ps that the budget planned for.

.. list-table:: Power manager (``pm_sleep`` in, ``pm_idle`` out)
   :header-rows: 1
   :widths: 12 14 32 28 14

   * - Pins
     - Budget, max and min
     - Top at SS (latest)
     - Top at FF (earliest)
     - Result
   * - inputs
     - 400 ps, 0 ps
     - 397.4 ps at ``g_tile7.u_tile7/pm_sleep``
     - 39.5 ps at ``u_tile3/pm_sleep``
     - within
   * - outputs
     - 400 ps, 0 ps
     - 338.0 ps at ``g_tile6.u_tile6/pm_idle``
     - 14.9 ps at ``u_tile2/pm_idle``
     - within

``pm_sleep`` of tile 7 leaves ``u_power.tile_pm_sleep[7]``, whose clock arrives at 588.4 ps, with 157.9 ps of clock to output, and an inverter and two buffers take it to the pin in 206.9 ps. It arrives at 953.2 ps, 397.4 ps after tile 7's registers at 555.8 ps and 2.6 ps inside the budget.

.. list-table:: Reset and status (``rst`` and ``link_up`` in, ``rst_done`` and ``stat_rel_ignored`` out)
   :header-rows: 1
   :widths: 12 14 32 28 14

   * - Pins
     - Budget, max and min
     - Top at SS (latest)
     - Top at FF (earliest)
     - Result
   * - inputs
     - 400 ps, 0 ps
     - 292.4 ps at ``g_tile7.u_tile7/link_up``
     - 21.4 ps at ``u_tile0/rst``
     - within
   * - outputs
     - 400 ps, 0 ps
     - 351.9 ps at ``g_tile5.u_tile5/stat_rel_ignored``
     - 3.8 ps at ``u_tile3/rst_done``
     - within

.. list-table:: Scan (``scan_in`` in, ``scan_out`` out, in shift on ``test_clk``)
   :header-rows: 1
   :widths: 12 14 32 28 14

   * - Pins
     - Budget, max and min
     - Top at SS (latest)
     - Top at FF (earliest)
     - Result
   * - inputs
     - 6.0 ns, 0 ps
     - 3,097.8 ps at ``g_tile7.u_tile7/scan_in[2]``
     - 1,063.6 ps at ``u_tile1/scan_in[3]``
     - within
   * - outputs
     - 6.0 ns, 0 ps
     - 3,423.2 ps at ``g_tile7.u_tile7/scan_out[0]``
     - 2,155.6 ps at ``u_tile1/scan_out[1]``
     - within

In the function mode the tile's SDC gives the scan pins 400 ps, which the top never uses, because its function mode carries no data on them. ``scan_en`` is timed only in capture (section Scan and test).

The top as built does not keep within the tile's budgets. At SS the ingress, egress, lane output and core-port pins exceed them by up to 211 ps, and at FF the ``core_rd_valid`` pins arrive up to 13.1 ps before the tile's registers. Every path through the judged pins still meets setup and hold in the same sessions against the tile's view, the tightest by 4.7 ps of setup at SS and 32.9 ps of hold at FF, because the tile's own paths behind its pins are shorter than the budgets allow for. A miss therefore means that the tile's sign-off does not cover the top as built, not that a path fails. The misses are open. Either the top's spine-edge wires and core-port buffers are brought back to what the budgets assume, or the budgets are raised and the tile is signed off again against them.

Note the following about these figures:

* The tile's sign-off counts its input delays from the late arrival at its reference register, 232.0 ps at SS, which is 16.0 ps after the mean used here. The top's ports count from the late arrival at the top's reference register in the same way.
* The tile insertion comes from the tile's sign-off, whose ``clk`` port sees a 51 ps edge from its driving cell. In cluster-21 the top's clock reaches the tile's pins with an edge of 18.8 to 19.5 ps at SS, at which the tile's view gives about 4 ps less insertion.
* The top's clock plan counts the tile's insertion as the maximum clock tree path of the tile's view at the edge of its pins. At the edges of cluster-21 (about 19 ps at SS and 11 ps at FF) this is 217.7 ps and 151.1 ps, 1.7 ps and 8.7 ps above the mean used here.
* In sta the tiles' ``clk`` pins count among the top's registers, which the top's sign-off session leaves out as macros. This moves the top's mean arrival by up to 0.2 ps and can change the register from which the top's ports count.
* In capture only ``scan_en`` is judged. The other functional pins carry data there on the 10 ns test clock, against the tile's test-mode budgets of 320 ps, and are not judged.

Budgets that cover the top
~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets below cover the top's figures of cluster-21 with tile-6. Each maximum is the top's worst figure at SS plus 25 ps, rounded up to 5 ps, and a budget that already lies 25 ps or more above the figure is kept. The 25 ps were set to cover what moves when the top is built again on a new tile. In cluster-19 the eight ``clk`` pins spread over 11.1 ps at SS and lay up to 8.5 ps from the expected arrival, and between cluster-17 and cluster-19 the tile's insertion in the top's clock plan moved by up to 4.6 ps, which adds up to 24.2 ps. In cluster-21 the pins spread over 12.8 ps and lie up to 25.1 ps after the expected arrival (section Tile budgets), which adds up to 42.5 ps by the same count, so budgets set on these figures need a larger margin or a top whose tile clocks stay nearer the expected arrival. The core-port inputs take a minimum of -40 ps, their worst figure at FF less the same margin, and every other minimum stays at 0.

.. list-table:: Budgets from the top's figures (ps, counted from the mean clock arrival at the tile's registers)
   :header-rows: 1
   :widths: 28 16 12 16 12 16

   * - Pins
     - Top at SS
     - Max
     - Top at FF
     - Min
     - Change
   * - ingress inputs
     - 553.2
     - 580
     - 14.4
     - 0
     - max from 400
   * - egress inputs
     - 483.8
     - 510
     - 31.7
     - 0
     - max from 400
   * - egress outputs
     - 486.6
     - 515
     - 10.1
     - 0
     - max from 400
   * - credit lanes input (``cmp_lane1_ready``)
     - 347.1
     - 400
     - 32.7
     - 0
     - none
   * - credit lanes outputs
     - 434.9
     - 460
     - 11.3
     - 0
     - max from 400
   * - core-port inputs
     - 530.9
     - 560
     - -13.1
     - -40
     - max from 320, min from 0
   * - core-port outputs
     - 354.8
     - 380
     - 48.2
     - 0
     - max from 320
   * - power manager input (``pm_sleep``)
     - 397.4
     - 425
     - 39.5
     - 0
     - max from 400
   * - power manager output (``pm_idle``)
     - 338.0
     - 400
     - 14.9
     - 0
     - none
   * - reset and status inputs
     - 292.4
     - 400
     - 21.4
     - 0
     - none
   * - reset and status outputs
     - 351.9
     - 400
     - 3.8
     - 0
     - none

A larger output budget means that the tile must deliver earlier, and a negative input minimum means that the tile must hold its own paths for longer. A tile built with the same rule on the figures of cluster-19 did not close in run tile-7. The global route left 1,129 gcell edges over capacity against the flow's limit of 60, and setup at -52.7 ps, and a second build with the ready inputs' minimums taken from their own figures and a lower placement density still left 600 edges and -26.6 ps. The ready inputs ``core_desc_ready`` and ``core_rsp_ready`` cannot meet a 460 ps maximum and a negative minimum together through the logic to their queues' head registers, and the ingress input registers keep about 140 ps at SS for their data against about 40 ps of hold at FF. The tile's SDC therefore keeps the budgets of the Specification, and the misses above stay open. A top placed and repaired against those budgets did not meet them either (run cluster-22): after global routing the ingress inputs still missed by up to 129.7 ps and the core-port inputs by 124.2 ps, and the foot's own paths then missed by 96.5 ps. Repeaters bound the spine's long routes, so M6 and M7 did not make them faster, and the two cycles from the foot to the far row are some 54 ps short together. New budgets must therefore come with a shorter first cycle up the spine and a core-port split that leaves the top room for its port buffer and the tiles' clock lag. Most of the core-port inputs' excess came from the top's ECO stage, whose repair on the extracted wires padded all 168 of them (617 hold buffers for 65 ends that missed). With its hold repair padding only the ends under its margin (``make cluster ECO_HOLD_MISSED_ONLY=1``, run cluster-23, not yet adopted) the core-port inputs arrive at most 463.6 ps after the tiles' mean clock at SS, within the 474.6 ps that the tile's layout takes (``make tile-budget-room``), while the ``core_rd_valid`` pins arrive 24.3 ps before it at FF.

Pins
----

**Top, south edge.** The south pins stand in bands measured from the spine's centre line at x = 307.530 um, on M5 and M7. Within a band the pin placer orders the pins. Each south port's register is held within 40 um of the edge, above its band. The bands below are rounded to 0.1 um.

.. list-table:: South edge bands, west to east
   :header-rows: 1
   :widths: 40 24 12 24

   * - Ports
     - x (um)
     - Pins
     - Reason
   * - ``apb_*`` (with ``apb_clk`` and ``apb_rst_n``)
     - 7.5 to 107.5
     - 83
     - APB registers at the foot's west end
   * - ``dist_data``
     - 107.5 to 247.5
     - 512
     - ingress line bus
   * - ``dist_valid``, ``dist_handle``
     - 247.5 to 267.5
     - 33
     - translation starts here
   * - ``dist_ready``, ``dist_credit_valid``, ``dist_credit_handle``
     - 267.5 to 301.5
     - 67
     - credits come down the spine
   * - ``ref_clk``, ``test_clk``, ``fwd_clk_south``, ``rst_n``
     - 305.530, 307.530, 309.530, 311.530
     - 4
     - under the PLL and the spine's reset synchronizer, on M5
   * - ``egr_up``, ``egr_req_*``
     - 313.5 to 327.5
     - 15
     - egress engine
   * - ``egr_rsp_valid``, ``egr_rsp_data``
     - 327.5 to 467.5
     - 513
     - egress data bus
   * - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 473.5 to 573.5
     - 74
     - test

**Top, east and west edges.** Core N's pins leave on the west edge for even N and the east edge for odd N. Each ``coreN_*`` pin sits at the height and on the layer (M4 or M6) of the tile pin that it connects to, so the order along the edge is the tile's outer-edge order below, starting 2.16 um above the lower edge of tile N. At eight tiles 4,952 core-port pins are placed this way. ``fwd_clk_core[N]`` sits on a free M4 track near the middle of core N's pins. With ``TILES`` below 8, the pins of a core whose tile is not built go anywhere on their side edge.

**Tile.** The tile's pins stand on its spine edge (west in R0) and its outer edge (east in R0) only. Along each edge they follow the order below from south to north, spread evenly from 2.16 um above the south edge to 2.16 um below the north edge and placed alternately on M4 and M6. A pin moves up a track where it would come too close to the one before or where an M6 pin would fall under a supply strap. Buses run in bit order. Mirroring a tile about its vertical axis (MY) keeps every pin height, so this order serves both the west and the east tiles.

.. list-table:: Tile spine edge, south to north
   :header-rows: 1
   :widths: 76 24

   * - Pins
     - Count
   * - ``ing_data[k]`` and ``egr_rsp_data[k]`` side by side, k = 0 to 255
     - 512
   * - ``cmp_lane0_valid``, ``cmp_lane0_handle``
     - 33
   * - ``ing_valid``, ``ing_stash``, ``ing_handle``
     - 34
   * - ``egr_req_valid``, ``egr_req_array``, ``egr_req_index``, ``egr_rsp_valid``
     - 11
   * - ``rst``, ``link_up``, ``pm_sleep``, ``clk``, ``pm_idle``, ``rst_done``, ``stat_rel_ignored``
     - 7
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 9
   * - ``cmp_lane1_valid``, ``cmp_lane1_ready``, ``cmp_lane1_handle``
     - 34
   * - ``ing_data[k]`` and ``egr_rsp_data[k]`` side by side, k = 256 to 511
     - 512

.. list-table:: Tile outer edge, south to north
   :header-rows: 1
   :widths: 76 24

   * - Pins
     - Count
   * - ``core_rsp_data[255:0]``
     - 256
   * - ``core_up``, ``core_desc_valid``, ``core_desc_ready``, ``core_desc_slot``, ``core_desc_handle``
     - 43
   * - ``core_fill_valid``, ``core_fill_index``, ``core_fill_handle``
     - 41
   * - ``core_rd_valid``, ``core_rd_ready``, ``core_rd_array``, ``core_rd_index``
     - 11
   * - ``core_rsp_valid``, ``core_rsp_ready``
     - 2
   * - ``core_rel_valid``, ``core_rel_ready``, ``core_rel_slot``
     - 10
   * - ``core_rsp_data[511:256]``
     - 256

The tile's supply pins lie on M6.

Supplies and bumps
------------------

The block has three supplies: ``VDD`` (0.7 V) for the core, ``VSS`` shared by all, and ``VDD_PLL`` (0.7 V) for the PLL alone.

The top's grid stands on an assumed bump lattice with a 40 um pitch for each net. The ``VDD`` lattice is laid from the PLL's centre. At eight tiles its sites lie at x = 307.488 + 40i um and y = 483.728 + 40j um. The ``VSS`` lattice is the same shifted by half a pitch, 20 um, in x and y. M9 straps, 3.2 um wide, run north to south through every site of each lattice. M8 carries a ``VDD`` and ``VSS`` pair, 1.6 um wide and 2.7 um apart, every 10 um over the whole die, tiles included. Over each tile, M7 pairs 0.544 um wide cross the tile's M6 supply straps every 10.8 um, one pair over the tile's centre line, and vias join every crossing of two straps of one net. The spine's M5 straps reach the M8 lines directly. Your bump map must put a ``VDD`` and a ``VSS`` bump on every site of these lattices that the die covers, or the grid must be laid again for your map.

``VDD_PLL`` has two dedicated bumps, on the two ``VDD`` lattice sites just south and north of the PLL, at (307.488, 443.728) and (307.488, 483.728) um at eight tiles. The top's ``VDD_PLL`` port has its pins on M9 there. An M9 strap along the PLL's centre line and M8 straps over the PLL carry the net down to the PLL's M7 pins, and the core mesh is cut around them. Keep the ``VDD_PLL`` bumps on a quiet supply of their own.

The lattice and the two ``VDD_PLL`` sites move with the PLL when ``TILES`` changes (section Tile count).

Static IR drop
~~~~~~~~~~~~~~

The drops of the two levels add, so the specification's limits are shared out between them. The top's sign-off limit of 1.5% applies to every net of the top, so ``VDD_PLL`` is held to 1.5% against its own limit of 2%.

.. list-table:: Static IR drop budget and last measured drop (rail at 0.7 V)
   :header-rows: 1
   :widths: 40 14 14 32

   * - Net and level
     - Share
     - Drop
     - Last measured
   * - core rail inside a tile (tile pins to cells and macros)
     - 1.0%
     - 7.0 mV
     - 0.90%, 6.27 mV (tile-6, sign-off, estimate)
   * - core rail at the top (bumps to tile pins and spine cells)
     - 1.5%
     - 10.5 mV
     - with each tile's current spread along its straps, VDD 1.299%, 9.10 mV at the clock roots under the PLL, VSS 1.095%, at most 0.90% at the tiles (cluster-21, ``make supply-drop``, estimate); the command's one-point draw reads VDD 3.68% and VSS 4.29% at the tiles' centre nodes (cluster-21, sign-off, estimate, a 'tool:' row)
   * - core rail in total (the specification's limit)
     - 2.5%
     - 17.5 mV
     - VDD 1.80%, VSS 1.77% with the tiles' current spread (cluster-21 with tile-6, ``make supply-drop``, estimate)
   * - ``VDD_PLL`` (limit 2%, 14 mV)
     - held to 1.5%
     - 10.5 mV
     - 1.31%, 9.16 mV (cluster-21, sign-off) and 0.68%, 4.78 mV (cluster-21, the router's grid analysis), at 3 mW, estimates

The tile's analysis counts 3.5 mW per ``fakeram7_64x256`` and 1.2 mW per ``fakeram7_256x34``, and standard-cell power from the workload's activity. The top's analysis counts each tile with the power of its own sign-off run (101.3 mW in tile-6) and 3 mW for the PLL, and feeds the grid at the assumed bumps. It draws each tile's current at one point on each of the tile's M6 supply straps, at the tile's centre line, so its figure gathers at those points and their vias. On cluster-20 it reads 3.68% and 4.29% there, while the same grid with the current spread along the straps meets the top's share (run cluster-20 gives the grids tried and their figures).

Spread tile current
^^^^^^^^^^^^^^^^^^^

Sign-off draws each tile's current at one node on each supply strap, so its figure at the tiles is mostly the drop along 0.288 um of M6 from the strap's centre to the nearest via stack. A real tile draws its current through the cells and SRAMs under the whole strap. ``make supply-drop`` gives the project's own figure for the top's core rails with that current spread out, by the router's grid analysis of the final top database. Set ``BUILD`` to judge another build. The figures of the table above come from this model:

.. list-table:: Model of ``make supply-drop``
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Model
   * - tiles
     - Each tile is replaced by a stand-in of the same outline and orientation whose only pins lie on the tile's own ``VDD`` and ``VSS`` straps, read from the tile's LEF in the database. Each strap is cut into segments of ``SUPPLY_DROP_SEGMENT`` um (2.16 by default, 118 a strap) and each segment is a pin of its own, a square of the strap's width at the segment's centre, while the straps themselves are laid as wiring of the net. Every segment draws the same share of the tile's ``power_mw`` from the tile's sign-off report, and the stage stops if that figure is missing.
   * - spine cells
     - static timing's power analysis at the typical corner, function mode, on the router's extraction of the final layout, with the workload's loaded window from ``make idle-power`` (``SUPPLY_DROP_SAIF``). An empty ``SUPPLY_DROP_SAIF`` takes the default activity, and the summary says which was used and how many pins were left at the default.
   * - feed
     - the floorplan's assumed bumps (``bumps.toml``), each feed point a 1.6 um square on M9 held at 0.7 V or 0 V
   * - resistance
     - M1 to M7 and the vias V1 to V8 from the platform's ``setRC.tcl``, M8 and M9 from its extraction rules (``rcx_patterns.rules``) for a 40 nm wire, as for the ``VDD_PLL`` figure
   * - limits
     - the worst drop of each net at 1.5% of 0.7 V, and per rail the tile's ``ir_drop_pct`` plus the top's worst drop on that tile's straps at 2.5%

``VDD`` and ``VSS`` are solved side by side, in two sessions of two threads, which took about 30 s and 3.2 GB each on cluster-19. The stage writes ``NET.voltage.csv`` and ``NET.summary.txt`` for each net into ``build/stash_cluster/supply_drop``, and ``scripts/supply_drop.py`` judges them. It exits 1 on a miss and 2 on a file or line that it cannot read. ``make test-supply-drop`` shows it passing on a good input and failing on a missing CSV, an unparsed line, a drop over the limit, a missing stand-in and a tile report without the figure.

To check the model against sign-off, set ``SUPPLY_DROP_SEGMENT=0``, which takes each strap whole with one pin at its centre, as sign-off does:

.. list-table:: Top core-rail drop at the tiles on cluster-19
   :header-rows: 1
   :widths: 40 20 20 20

   * - Analysis
     - VDD
     - VSS
     - Worst tile, VDD and VSS
   * - sign-off, one node a strap
     - 13.90%
     - 15.54%
     - tiles 7 and 6
   * - ``make supply-drop``, whole straps
     - 14.82%
     - 15.90%
     - tiles 7 and 0
   * - ``make supply-drop``, 2.16 um segments
     - 5.83%
     - 5.44%
     - tiles 7 and 1

With whole straps the model lands within one percentage point of sign-off. It forces an equal share into every strap, where sign-off's one node lets the share follow each strap's conductance, and its spine cells draw 59.7 mW at the loaded window against about 30 mW in sign-off's own analysis (841 mW on ``VDD`` less eight tiles at 101.3 mW). With the current spread, the drop at the tiles falls to 5.83% and 5.44%, which is the drop of the top's mesh and stacks, worst at the ends of the straps. The worst ``VDD`` drop then lies in the east side strip (12.08% at the port buffers near x = 607 um), where the ``VDD`` lattice has no strap, and it is larger than sign-off's 4.3% there, with the spine's power at the loaded window about twice sign-off's. The core-port buffers of tile 7 in that strip draw 1.29 mW at the loaded window. With the default activity (``SUPPLY_DROP_SAIF=``) the spine draws 53.7 mW, but no activity reaches those buffers through the tiles' timing views, so they draw 0.03 mW and the worst ``VDD`` drop is the 5.83% at tile 7.

The model leaves out the following:

* the tile's own grid, whose drop is added from the tile's sign-off figure, and with it the currents that the tile's lower layers carry between straps, which would even out the drop at the tiles;
* where in the tile the power is drawn, since every segment draws the same share whatever cells and SRAMs lie beneath it;
* the package and bump resistance, and any dynamic drop;
* the activity of cells that the SAIF does not name. The SAIF comes from the sign-off netlists, so on a new layout the repair buffers that were renamed or added take the default activity, and the summary counts them.

Power
-----

The figures below are the last measured. Each rests on the abstract SRAM or PLL views, or on both, and is an estimate.

.. list-table:: Power at full load and idle
   :header-rows: 1
   :widths: 46 30 24

   * - Item
     - Power
     - Run
   * - whole cluster at full load, the top's sign-off power on the workload with each tile at its own run's power
     - 843.6 mW
     - cluster-19
   * - one tile at full load, sign-off power on the workload (standard cells and its 17 SRAMs)
     - 101.3 mW
     - tile-6
   * - standard cells of both levels (spine and eight tiles), full load
     - 308.6 mW
     - cluster-19 with tile-6
   * - standard cells of both levels, idle (clocks running, tiles asleep, no traffic)
     - 18.8 mW, 6.09% of full load (limit 15%)
     - cluster-19 with tile-6
   * - SRAM macros of one tile at full rate (3.5 mW per ``fakeram7_64x256``, 1.2 mW per ``fakeram7_256x34``)
     - 57.2 mW
     - the specification's figures
   * - PLL
     - 3 mW
     - the PLL's views

The idle comparison leaves out the SRAMs and the PLL. At idle the tiles' clocks stop at their root gates, so the SRAMs are not clocked, but no run has measured their idle power.

Resets and link-up
------------------

``rst_n`` (core domain) and ``apb_rst_n`` (APB domain) are asynchronous and active low, and each passes a synchronizer inside the cluster. The core domain is also held in reset while the PLL has no lock. After ``rst_n`` rises with lock high, the link-ups ``dist_ready``, ``egr_up`` and every ``coreN_up`` of a built tile rise together within 200 ``apb_clk`` cycles, once every tile has left reset and the descriptors have been copied back into the core domain. After a core reset you need not program the descriptors again. After an APB reset the APB side reloads its registers from the core domain and holds ``apb_pready`` low until then. The Interface Specification, section Resets at the ports, gives the details.

A bring-up from power-on runs as follows:

#. Run ``ref_clk`` (156.25 MHz) and ``apb_clk`` (100 MHz), hold ``rst_n`` and ``apb_rst_n`` low, and hold ``scan_mode``, ``scan_en`` and ``test_clk`` low.
#. Raise ``apb_rst_n``. The PLL runs on its reset settings (enabled, multiply 8) and locks 32 ``ref_clk`` cycles after it starts (PLL model, estimate).
#. Raise ``rst_n``. Once lock is seen the core domain leaves reset, every built tile reports ``rst_done``, and the APB side copies the descriptors into the core domain.
#. The link-ups rise together within 200 ``apb_clk`` cycles of the end of the core reset, about 1,220 ``core_clk`` cycles as built.
#. Program the descriptors through the APB port. They are disabled after power-on, so until you enable one every line is dropped, counted and credited on lane 0.

The far sides must follow these rules:

* Every link-up falls within 8 ``core_clk`` edges of ``rst_n`` or the lock falling, and stays low until every far side has seen it low. Treat every output of a port as meaningless while its link-up is low, and send nothing that you expect the cluster to keep.
* The distributor loads 2,112 credits in the cycle ``dist_ready`` rises and may send a line in that cycle. It spends one credit per line and never sends without one. When ``dist_ready`` falls it sets its credit count to zero and forgets every line it has sent, because no credit returns for them.
* The egress engine may send a read in every cycle while ``egr_req_ready`` (equal to ``egr_up``) is high, and gets each response exactly 9 cycles after its acceptance, with no ready. When ``egr_up`` falls it drops every outstanding read.
* A core takes every fill notice in the cycle it is offered. When ``coreN_up`` falls it drops its outstanding reads and responses, the descriptors it has not taken, every slot it holds (it must never release them later), and its L2 tags for the tile.

Writing ``PLL_CTRL`` enable to 0 stops the PLL, with the core clock and the forwarded clocks, and writing a new multiply drops its lock. Either way a full core reset follows once the clock runs and lock returns. The design is timed only at multiply 8, the reset value.

Egress reads of L2 indexes
--------------------------

A read of an L2 index returns the line written to that index last before the read reaches its bank, and a later L2 line of the same set can overwrite the way at any time. The core learns of every overwrite from its fill notice, but the egress port has no fill notices, and the cluster stores a line's 64 bytes as the distributor sent them, with no handle added. An egress client therefore cannot learn from the cluster which line an L2 read returned.

Read an L2 index over the egress port only when you can tell the line by its own data, for example from a handle that your line format carries in a known word. Compare it with the handle you expect, and serve a mismatch from the packet buffer that the handle names, which holds the master copy. Because an L2 line's credit returns at once, the distributor may reuse a handle while the old copy stays in the slice, so a matching handle shows only that the line was sent with that handle. If your line format carries no such field, do not rely on egress reads of L2 indexes. A scratchpad slot is never written while its core holds it, so egress reads of held slots have no such hazard. The Interface Specification, section Egress port, states the rule.

Tile count
----------

``TILES`` (4 to 8, default 8) sets how many tiles the top builds. The block is built, timed and signed off only at 8, and every figure and hand-off item in these notes is for 8 tiles. With fewer tiles the following changes:

* The rows that hold no tile are left out. With R = ceil(``TILES`` / 2) rows the die is about 469, 673 and 877.5 um high for 2, 3 and 4 rows, and stays 615.060 um wide. At 5 or 7 tiles the last row holds only its west tile.
* The PLL sits at the centre of the rows that are built: between rows 0 and 1 at 4 tiles, at the middle of row 1 at 5 or 6. The bump lattice and the two ``VDD_PLL`` sites are laid from the PLL's centre, so they move with it.
* At 4 tiles there is no north branch register.
* Core port N of a tile that is not built holds its outputs low and ignores its inputs, its pins go anywhere on their side edge, and ``fwd_clk_core[N]`` still runs. The tile's ``scan_out`` bits are low and its ``scan_in`` bits unused.
* ``ID`` reads 0x5354_0000 + ``TILES``. A line for a core that is not built is dropped, counted in ``DROP_COUNT`` and credited on lane 0. An egress read of a tile that is not built returns zeros at the usual latency and is counted in ``EGR_MISS_COUNT``.

The port list, the south pin bands, the latencies and the distributor's 2,112 credits do not change. No bench, layout, timing or sign-off run of fewer than 8 tiles is recorded yet, and the floorplan check has judged only the 8-tile layout.

Scan and test
-------------

The design has full scan through 36 chains. ``scan_in[4N+3:4N]`` and ``scan_out[4N+3:4N]`` serve tile N, and bits 35 to 32 the spine. The bits of a tile that is not built are unused and their outputs low. The SRAM macros and the PLL are outside the chains.

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocking and resets
   * - func
     - 0
     - 0
     - PLL output on the core root, ``apb_clk`` on the APB root, ``test_clk`` held low
   * - shift
     - 1
     - 1
     - ``test_clk`` at 100 MHz on both roots, every clock gate open, resets passed straight from the ports, lock ignored
   * - capture
     - 1
     - 0
     - ``test_clk`` on both roots, clock gates follow their enables, resets passed straight from the ports, lock ignored

Hold ``scan_mode`` and ``scan_en`` constant within each mode, and hold ``apb_clk`` low in shift and capture. The layout flow swaps every flop for its scan version after the floorplan and stitches the chains by location after global placement, and the project's scan shift check passed through all 36 chains of run cluster-19. While ``scan_en`` is high every scan flop takes its scan input, so its functional input captures nothing. In shift only ``scan_in``, the chains and ``scan_out`` carry data, and the values on the other inputs do not matter. The SDC of shift still checks hold on the distributor, egress, core and APB ports, as capture does.

**Tester timing.** Your tester must follow this timing on its own pins (``scan_en``, ``scan_in``, ``rst_n``, ``apb_rst_n`` and ``scan_out``) in shift and capture, with ``test_clk`` at a 10 ns period:

* It changes every input 1.0 to 2.0 ns after the test clock's edge.
* It strobes every output 7.5 ns after the edge, and needs the value held 0.5 ns after the strobe.

The edge is counted at the mean clock arrival at the cluster's registers, like every port budget, which lies one clock insertion after the edge at the ``test_clk`` pin. You can take ``fwd_clk_south`` as the reference instead. It carries ``test_clk`` in these modes and reaches its pin within 60 ps of that mean, so keep 60 ps inside each window when you time from it.

The distributor, egress, core and APB ports face blocks on the same chip, which run on the test clock through the forwarded clocks. In shift and capture these ports keep their function budgets' minimum of 0, with a maximum of 2.0 ns on inputs and 2.5 ns on outputs.

.. list-table:: Tester timing as the SDC of shift and capture sets it
   :header-rows: 1
   :widths: 16 34 20 30

   * - Ports
     - Tester
     - SDC delay
     - Derivation
   * - ``scan_en``, ``scan_in``, ``rst_n``, ``apb_rst_n``
     - change 1.0 to 2.0 ns after the edge
     - min 1.0 ns, max 2.0 ns
     - the earliest and the latest change
   * - ``scan_out``
     - strobe at 7.5 ns, hold 0.5 ns
     - max 2.5 ns, min 2.0 ns
     - 10 - 7.5 = 2.5 ns, and 10 - (7.5 + 0.5) = 2.0 ns

The Specification, section Tester timing, gives the derivation.

**Scan enable.** ``scan_en`` is held low by case analysis in the function mode and high in shift, and is timed in capture at both levels. At the top it arrives within the tester's window and is timed to every scan flop's scan enable pin and every clock gate's test enable. At each tile's ``scan_en`` pin it is timed for hold only, because the tile's view carries no setup arc for it. The tile's capture SDC gives its ``scan_en`` pin a budget of 4.0 ns, which is meant to cover the tester's window and the top's wire to the tile, and leaves the rest of the 10 ns period to the tile's own scan enable tree. The top's sign-off does not check the arrival at the tile pins against that budget, so ``make tile-boundary`` judges it in capture. In run cluster-21 it arrives 3,920.6 ps after the tiles' mean clock at SS, 79 ps inside the budget, and 1,245.7 ps after it at FF. The tile's layout SDC leaves out the setup of ``scan_en`` at the functional clock, because the enable changes only between shift and capture, and keeps its hold. In run cluster-21 the top's ``scan_en`` reaches its own scan flops with 5,697 ps of setup to spare at SS and 945 ps of hold at FF, and the tile's tree meets its budget with 2,121 ps of setup at SS and 41 ps of hold at FF (the tile's run at 83b7fad).

Estimates
---------

These figures rest on abstract models and are estimates. Every timing, power and IR result that uses them is an estimate too.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Model
     - Figures of the model
     - Results that rest on it
   * - SRAM macros (``fakeram7_64x256``, ``fakeram7_256x34``)
     - sizes, pin places, a typical-only timing view (218 ps clock to output, derated by 10% in the SDC), 50 ps hold at the inputs, 3.5 mW and 1.2 mW at full rate
     - every SRAM read and hold path, the tile's power (101.1 mW) and the tile's IR drop (0.90%)
   * - PLL (``cluster_pll``)
     - views written by this project from the specification's figures: 24 x 30 um, 3 mW, 8 fF on ``clk_out``, 30 ps on ``ref_clk``, lock after 32 reference cycles, corner scaling and output timing derated by 10% in the SDC
     - the core clock's insertion from the PLL's output pin, the lock time, the ``VDD_PLL`` drop (0.68%) and the top's power and IR drop
   * - bumps
     - the 40 um lattice for ``VDD`` and ``VSS`` and the two ``VDD_PLL`` sites
     - every IR drop figure of the top

What was not checked
--------------------

* LVS traces the GDS's metal and vias to the cells' pins, with no device extraction, because the kit has no LVS deck. The SRAMs and the PLL are black boxes taken as their LEF pins.
* The kit has no antenna rules, so no antenna check runs.
* SRAM timing comes from typical-only views with a 10% derate, and SRAM and PLL power from the specification's figures.
* The top's core-rail IR drop misses its share (section Static IR drop), and the top's sign-off judges it with each tile's current drawn at one point on each supply strap.
* The top's timing of the tile pins lies outside the tile's own budgets on six pin groups (section Port budgets), while every path meets at the top and flat. A tile built with budgets that cover the top did not close (run tile-7).
* The design is timed only at PLL multiply 8, and the SPEF holds one corner of the router's extraction rules.
* Sign-off's bench runs are at 8 tiles; the bench at 4 tiles runs in CI only. The bench does not simulate scan shift. The Top-level testbench notes list its other weaknesses.

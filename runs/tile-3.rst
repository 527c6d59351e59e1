tile-3: read-mux bands, a wider tile and the first routed tile
==============================================================

Global routing of tile-2's placement put 32,599 gcell edges over capacity (44,625 tracks, 30,175 of them on M6) and left -530 ps after global route. The congestion picture showed the cause. Each bit's read mux gathers that bit from all four macro rows, so the placer put every mux at mid-height, and about 1,500 read and write bus nets crossed the two middle macro columns within about 60 um of M6.

The placement stage of the tile now holds each bit's read mux, array merge and write-data register in a band at the height of that bit's port pins, which spreads the crossings over the whole height as the pins are spread. M6 keeps back 0.10 of its capacity instead of 0.25, because the crossings over the macros are straight M6 runs with no vias. The logic columns still lacked vertical tracks, so the tile was widened from 257.472 to 264.816 um as the congestion map asked, close to the plan's 265 um. Utilization is 61% at placement.

.. list-table::
   :header-rows: 1

   * - Layout
     - edges over capacity
     - WNS after global route
   * - tile-2 placement
     - 32,599
     - -530 ps
   * - with read-mux bands
     - 5,498
     - -170 ps
   * - with the M6 adjustment
     - 14
     - -45 ps before repair
   * - tile-3, 264.816 um, after the tree and repair
     - 31 to 50, one track each
     - met after repair

Detailed routing was started with up to 60 such edges left, each one track over the adjusted capacity with free real tracks beside it, and finished with no violation in 35 s. The SRAM clock pins get their own tree and arrive 26 to 37 ps ahead of the register mean at the slow corner, so hold at the SRAM inputs needed no buffer. About 1,840 hold buffers went onto input-port registers, 512 of them on the ingress data.

The sign-off command's slack, electrical and clocks checks passed on this layout:

.. code-block:: text

   PASS  slack        setup/func/SS 0.0375 ns, u_bank0.u_high.u_macro/rd_out[226] to
                      u_core_port.u_response_fifo.out_data[482]; hold at FF +0.0105 ns
   PASS  electrical   worst slew 0.29 ns at SS (limit 0.32)
   PASS  clocks       skew 20.3 ps, port-register skew 10.8 ps (limit 40), clock slew 28 ps (limit 60)

The first timing run failed electrical because ``link_up`` had no port buffer. The placement stage now buffers every input port that drives gates directly. DRC, LVS, IR drop and power were not run in this record.

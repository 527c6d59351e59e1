tile-6: the 62% utilization width
==================================

Tile flow at commit fe5ebe6, built from a clean checkout of that commit
into empty build folders at THREADS=8. Against tile-5 the tile is
257.472 um wide instead of 264.816 um, the width that the 62% utilization
target gives, and the port-register query no longer takes a macro (no
change at the tile, which has none on a port path).

The narrower tile had been set aside in tile-3, whose congestion map of
the 257.472 um tile with the read-mux bands and the M6 adjustment showed
14 gcell edges over capacity and -45 ps before repair. That tile was
widened before it was ever routed in detail. This run starts detailed
routing with the edges that remain, as the flow's overflow limit of 60
allows. It is the first of the attempts that the die-area goal asks for,
and no other was needed.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-5 (264.816 um)
     - tile-6 (257.472 um)
   * - Die area
     - 51,480 um2
     - 50,053 um2 (goal: at most 50,250)
   * - Utilization at placement
     - 60.52%
     - 62.5%
   * - Edges over capacity after global route
     - 31 to 50, one track each
     - 25, one track each (22 horizontal, 3 vertical)
   * - Router violations after detailed routing
     - 0
     - 0 (1,704 in the first pass, 0 after the last)
   * - Flow setup / hold
     - +21.2 / +11.2 ps
     - +11.7 / +10.2 ps
   * - Sign-off setup / hold
     - +85.7 / +7.7 ps
     - +61.0 / +9.8 ps
   * - Power (estimate)
     - 101.1 mW
     - 101.3 mW
   * - IR drop, VDD / VSS
     - 0.877% / 0.896%
     - 0.896% / 0.810%
   * - Cells
     - 34,805
     - 34,822 (17.8% SLVT)

Sign-off, whole run with ``--record`` (out build/signoff/stash_tile of a
worktree of fe5ebe6, 22 minutes at -j 6):

.. code-block:: text

   PASS  slack        setup/func/SS 0.060991 ns, link_up to u_core_port.core_rd_ready
   PASS  clocks       port_skew/func/SS/core_clk 0.019601 ns (at most 0.04)
   PASS  ir           drop/VDD 0.89557 % (at most 1), drop/VSS 0.81014 %
   PASS  goals        die_area_um2 50053 (at most 50250)
   SIGNOFF PASS stash_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check read N/A because the worktree lies where the locked files
cannot be found; the same lock check, run from the project's own
checkout on the same files, passed. The mutants check of this run still
kept release_control out (its entry was removed in a later commit). The
sign-off setup sits on link_up, an input port, and leaves out the 140 ps
that the layout adds on the two ready inputs (tile-5).

Second whole run
----------------

The top's whole run on cluster-19 failed its levels check: the tile's run
above had been made at fe5ebe6, and the tile's restored assertions
(e1ca87e), its recoded release queue (1fa1ffe) and the testbench's new
checks came in after it. The tile was signed off again with ``--record``
from a clean checkout of 3f8ef11, whose tile netlist and layout are those
of fe5ebe6 byte for byte (out build/signoff/stash_tile, 29 minutes at -j 6
beside the CI run):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1449 s
           note: survivor 13 (all): rtl/tile/stash_tile.v:385: 'line_valid | egress_valid' stuck at 0, in the logic of u_sleep_control.tile_busy
           note: survivor 102 (control): rtl/tile/release_control.v:116: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_release_control.read_pending
   SIGNOFF PASS stash_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The figures equal the first run's. The mutants check now places mutants
in release_control, and the two survivors are proved equivalent at the
cluster's ports by make proofs (Top-level testbench notes). The top's
levels check, run alone from the same checkout against this run, passed
(1 of 1 items).

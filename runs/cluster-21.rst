cluster-21: the mended descriptor crossing and the restored test-mode checks
===========================================================================

Top flow at THREADS=8 on the tile of tile-6 (rebuilt, netlist unchanged), from
the tree of commit 83b7fad. The grid is that of cluster-20. Four things
changed against cluster-20:

- The descriptor crossing in the spine (commit 24067f1). The core side
  serves no access or reload entry that was raised before a core reset
  ended or before the APB side saw it, the APB side waits for an echo of
  its request before it launches the next one, and the copy request clears
  only after a whole copy of descriptors 0 to 15 after the last reset.
- The ports that face blocks on the same chip (distributor, egress, cores,
  APB) keep the function mode's minimum of 0 in shift and capture, where the
  tester's 1.0 ns and 2.0 ns had stood since cluster-19, and the flow's
  repairs time capture beside the function mode. A first SDC cut those
  ports' hold in shift, where both sides' scan flops take their scan
  inputs. Sign-off's constrained check keeps the hold check of every
  clocked port (port_hold failed on 6,173 ports in the early run), so shift
  checks it again. It times the same paths as capture, so the layout did
  not change.
- Capture leaves ``scan_en`` free at both levels, so its wire is timed.
- The top's clock report fails a stage when a forwarded clock lies more
  than 60 ps from the mean arrival at the top's registers, at both corners,
  on ``core_clk`` and on the test clock.

Cause
-----

The crossing's four failures are in the commit message of 24067f1 and in
the testbench's new cases of commit 2944756, each of which fails on the RTL
of cluster-20 and passes on the mend. The test modes' 1.0 ns minimum had
been chosen in cluster-19 to spare the function mode the hold buffers that
the deeper test clock asked on the handle and line-data inputs. Those
ports meet blocks on the same chip, whose outputs change one clock to
output after the forwarded edge, so the minimum is 0 in every mode. The
forwarded clocks' output delays had timed nothing: a port that carries a
generated clock is a clock source to the timer.

Figures
-------

.. list-table:: cluster-20 against cluster-21
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - cluster-20
     - cluster-21
   * - top cells (final)
     - 54,867
     - 56,737
   * - flow, hand-off SDC, setup / hold
     - +15.9 / +8.8 ps (e75d39e)
     - +1.9 / +8.4 ps
   * - global route overflow
     - 1 gcell edge
     - 5 gcell edges, 0 router violations after detailed routing
   * - test-mode minimum on the chip's ports
     - 1.0 ns in, 2.0 ns out
     - 0 in, 0 out
   * - forwarded clocks against the mean, SS / FF, ``core_clk``
     - +22.2 to +34.2 / -11.5 to +1.6 ps (not judged)
     - +14.2 to +29.9 / -3.7 to +9.1 ps, 0 of 18 outside 60 ps
   * - forwarded clocks against the mean, SS / FF, test clock
     - not reported
     - +16.3 to +32.0 / -3.3 to +9.5 ps, 0 of 18 outside 60 ps

Some 1,870 buffers more went onto the south and core inputs for hold in
capture. The handle compare keeps the narrowest window: in the top's
sign-off timing it reads +0.6 ps of setup at SS in the function mode
(``dist_handle[19]`` into ``u_translate.hit_register[3]``) and +7.5 ps of
hold at FF in capture (``dist_handle[2]`` into ``hit_register[2]``).

The forwarded-clock check was seen to fail: with its window narrowed to
5 ps (``FORWARDED_WINDOW_PS=5``) the final stage of cluster-20's layout
stopped with 26 of its 36 arrivals outside.

Sign-off
--------

The tile's whole run from a checkout of 83b7fad passed (SIGNOFF PASS, 27
checks, figures recorded): capture now times ``scan_en`` into its 4.0 ns
budget, and 62,613 endpoints are timed against 56,004 before. The top's
whole run is in the next section.

The top's whole run with ``--record``, from the project's own checkout at
commit 3892e95, at -j 12, 2 h 34 min, ended SIGNOFF OPEN: 29 checks passed, IR stays open on its 'tool:' row, and the record check wrote its 22 figures to runs/signoff.csv. Two earlier whole runs were
stopped when they had shown a fault that the run could not pass: the first
on the hold cut in shift (the early run's port_hold), the second on the
crossing's two new signals, which the configuration did not yet list
(crossings: 78 unlisted crossings from ``u_apb.hold_copy`` and
``u_crossing.request_seen``).

.. code-block:: text

   PASS  crossings    10 of 10 items passed
   PASS  mutants      2 of 2 items passed (30 of 30 and 20 of 20 caught)
   PASS  slack        54 of 54 items passed
   OPEN  ir           1 of 3 items passed
           fail drop/VDD: 3.683 % (at most 1.5), 25.8 mV at g_tile7.u_tile7
           fail drop/VSS: 4.2871 % (at most 1.5), 30 mV at u_tile2
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  clocks       18 of 18 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          31 of 31 items passed
   PASS  routing      6 of 6 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF OPEN stash_cluster (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record

Own figures from this run and the tile's: flat timing passes every mode at
both corners (function mode +3.64 ps of setup at SS, +9.52 ps of hold at
FF; shift and capture +9.39 ps of hold at FF), skew across both levels is
76.67 ps at SS and 57.77 ps at FF, idle power 5.95% of full load, and the
combined drop misses only through the command's IR figure (4.579% and
5.097%). The tile pins still lie outside the tile's budgets (row
tile_boundary). The drop with the tiles' current spread along their
straps (``make supply-drop``) and the PLL supply's own analysis were not
run during that session, because their make targets would have rebuilt the
top's stages under the running sign-off. They were run on this layout in
the next session, after the flow had rebuilt it byte for byte:

.. code-block:: text

   supply drop: PASS VDD drops 9.10 mV, 1.299% of 0.7 V at forward_fwd_clk_core_6_135455/VDD (311.0940, 440.9100)
   supply drop: PASS VDD combined: tile 0.896% + top 0.900% at tile 6's straps = 1.796% (at most 2.5%)
   supply drop: PASS VSS drops 7.66 mV, 1.095% of 0.7 V at forward_fwd_clk_core_6_135455/VSS (311.0940, 441.1800)
   supply drop: PASS VSS combined: tile 0.896% + top 0.871% at tile 2's straps = 1.767% (at most 2.5%)
   pll drop: PASS VDD_PLL drops 4.78 mV, 0.684% of 0.7 V, within the 2.0% limit

A second whole run of the top on this layout, with both levels' GDS
written without dates, is in runs/signoff.rst (commit 5800158).

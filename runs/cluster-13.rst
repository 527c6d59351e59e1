cluster-13
==========

Top flow at commit a8b5879: the layout's function mode again leaves every
scan port path out, as up to cluster-11, and the ECO times the core inputs
into the tiles with an 18 ps setup margin. Placement, tree and route came
out as in cluster-9 to cluster-11 (55,808 cells after the route stage),
and the ECO stage as in cluster-10.

- Flow, after the ECO stage: +0.5 ps setup at SS with that margin; the
  tiles' test-mode hold in the flow's own extraction -10.5 ps; 56,376 top
  cells; 0 router violations, no net without wire.
- Sign-off, slack group alone (out build/signoff/top_slack13, with the
  function-mode SDC of commit a8b5879): hold -0.004 ps at FF in shift and
  capture on core6_desc_ready into tile 6, as in cluster-10, with
  core5_desc_ready, which missed setup in cluster-11, now met; setup
  -576.5 ps at SS on scan_in[32] into the chain head
  u_apb.copy_mask[177], the one scan port path into an APB register,
  since the crossings' 800 ps bound counted the port's budget from the
  core clock's mean arrival (559 ps). Commit a770418 bounds such a path at
  5 ns without changing the layout.
- Whole sign-off run at commit a770418 (out build/signoff/full-cluster,
  -j 12): see runs/signoff.rst.
- The core inputs into the tiles have a window of a ps or two between
  setup in the function mode at SS and hold in the test modes at FF, which
  the ECO's hold buffers cross in steps of some 25 ps at SS: with a 16 ps
  margin one port misses setup (cluster-11), with 18 or 20 ps another
  misses hold (cluster-10, cluster-13). Runs tile-5 and cluster-14 widen
  that window at the tile.

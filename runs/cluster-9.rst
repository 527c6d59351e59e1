cluster-9
=========

Top flow at commit f0665de of an earlier session, which did not land: the handle compare's 16 clock pins are timed
with sign-off's offsets read in cluster-8 (17 ps hold uncertainty in the
test modes, 21 ps setup uncertainty in the function mode), and the repairs
after the tree work to a 20 ps setup margin.

- Flow, after the ECO stage: +3.8 ps setup at SS, +5.4 ps hold, 0 router
  violations, no net without wire, four gcell edges over at the last
  global route; 55,808 cells in the top.
- Whole sign-off run (out build/signoff/full-cluster): see runs/signoff.rst.
  Slack: function mode passes at every corner (setup +2.6 ps at SS, on
  egr_req_tile into u_egress.read_tile); the handle compare passes in
  every mode; hold in shift and capture at FF -3.9 ps on one endpoint,
  core7_desc_ready into tile 7, the one path class whose test-mode hold
  the flow had left to sign-off.
- Own figures on this layout and the tile's sign-off parasitics: flat
  timing FAIL in the function mode at SS (-16.4 ps, 67 endpoints, input
  ports into the spine's registers, counted from a mean arrival that now
  takes in the tiles' 53,008 registers), every test-mode session passes
  (hold +3.5 ps at FF, +22.4 ps at SS), function-mode hold +9.7 ps at FF.
  Clock skew across both levels 59.5 ps at SS and 40.6 ps at FF (limit
  120 ps). Idle standard-cell power 5.85% of full load (17.7 of 302.8 mW,
  estimate). SLVT share 12.8% at the top, 14.0% in the tile; widest channel
  9.888 um.

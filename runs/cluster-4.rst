cluster-4
=========

Top flow at the commit after 617dea1, on a new machine, from an empty build
folder. The tile was built anew from the same sources (its sign-off run:
SIGNOFF PASS, the same figures as tile-3). The flow's test-mode hold now
also covers the dist_data ports.

- Flow, after routing: +6.9 ps setup at SS, +8.1 ps hold, 0 router
  violations, two gcell edges over at the last global route.
- Sign-off, slack group only (SIGNOFF PARTIAL, 47 of 54 items): the line
  data pass. setup/func/SS -7.3 ps on 5 endpoints (core ports into tiles 3,
  5 and 7). hold in shift and capture: -10.0 ps SS (26 endpoints,
  dist_handle into u_translate.hit_register and egr_req_valid into
  u_egress.read_index), -15.6 ps TT (35), -21.0 ps FF (53, egr_req_index
  and egr_req_array into u_egress).
- Cause of the setup miss: sign-off's extraction gives the spine's clock
  nets more capacitance than the router's. The register nearest the mean
  arrival moved from 556.1 ps in the flow to 571.9 ps in sign-off
  (u_translate.mask_table[248]: 553.1 ps against 571.9 ps). The input
  budgets count from that register, while the tiles' trunks extracted the
  same in both.
- Sign-off, layout and deck groups on the same layout: placement, grid,
  macros, routing, antenna and LVS passed; their pending rows were removed.

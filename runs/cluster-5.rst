cluster-5
=========

Top flow with the test-mode hold of the dist_* and egr_req_* ports repaired
in the flow, and the core clock's input budgets timed 20 ps later in the
layout, for setup only (dist, egress and core ports).

- Flow, after routing: -4.2 ps setup at SS (u_translate.hit_register, with
  the 20 ps margin), -2.5 ps hold (the same registers in shift), 0 router
  violations, five gcell edges over at the last global route.
- Sign-off, slack group only: function mode passes at every corner (setup
  +6.4 ps at SS on a spine register into tile 7, hit_register +20.3 ps).
  hold in shift and capture: -10.0 ps SS and -19.6 ps FF on
  core2_rd_valid into u_power.core_request_edge[2], and -6.2 ps FF on
  dist_handle into hit_register.
- Read from it: the 20 ps margin belongs on the core ports into the tiles
  alone, since a spine register's clock moves with the mean. Sign-off read
  hit_register's setup some 2 ps better than the flow and its test-mode
  hold some 4 ps worse. A core port can also end at a spine register, whose
  hold the flow had left to sign-off.
- Own checks on this layout: floorplan, SLVT share (13.3% at the top,
  14.0% in the tile), scan shift at both levels and the four-state run
  passed.

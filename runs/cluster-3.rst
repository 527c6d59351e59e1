cluster-3
=========

Top flow at commit 892fc4f, from an empty build folder on the tile of that
commit (the tile's sign-off run there: SIGNOFF PASS, the same figures as
tile-3). The APB mux's test input comes from the end of the test-clock
chain beside the core mux; the shift mode is timed in the tree, route and
final stages; the routed top gets a repair on extracted wires.

- Flow, after routing: +8.2 ps setup at SS, +8.2 ps hold, 0 router
  violations, one gcell edge one track over at the last global route.
- Clock plan on the test clock: APB registers 33.0 ps before the spine's at
  SS and 14.8 ps at FF (some 650 ps before in cluster-2).
- Sign-off, slack group only (SIGNOFF PARTIAL, 47 of 54 items):
  setup/func/SS -4.2 ps on 2 endpoints (core5_desc_ready into tile 5);
  hold/shift and hold/capture -15.9 ps SS, -15.3 ps TT, -19.8 ps FF on the
  dist_data input ports into u_ingress.line_data (60, 119, 203 endpoints).
  Function-mode hold and the APB-to-core crossings pass.
- Not run on this layout: every other group of the top, and the own
  figures (flat timing, skew, idle power).

cluster-12
==========

Top flow at commit 2a1edc3: sign-off's function-mode SDC ends its false
paths on the scan ports at the core_clk registers, so that a chain head on
an APB register keeps the crossings' bound (the CI's early run on the
placed top had failed constrained there), and the ECO times the core
inputs into the tiles with an 18 ps setup margin. The flow read the same
function-mode SDC.

- The few scan port paths into and out of APB registers that the flow now
  timed changed its placement and clock tree from floorplan on. After the
  tree 1,048 endpoints missed hold (the tree step inserted 2,827 hold
  buffers), the route stage ended at -39.1 ps of hold, and the ECO stage
  left +1.3 ps of setup and -39.2 ps of hold at the fast corner in shift
  and capture, on dist_handle[14] into u_translate.hit_register[3], whose
  clock arrived 57 ps after the core clock's mean in the function mode
  (366.7 ps against 309.3 ps at the fast corner). 59,905 top cells, 0
  router violations, no net without wire.
- Not taken to sign-off. The next run keeps sign-off's SDC and has the
  flow leave every scan port path out of the function mode, as before.

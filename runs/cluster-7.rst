cluster-7
=========

Top flow with a 10 ps setup margin in the repairs after the tree and on the
global routes, so that the handle compare is sped up past zero and its hold
has slack to be padded with.

- Flow, after routing: +13.9 ps setup at SS, -0.5 ps hold (hit_register[10]
  in shift, fast corner), 0 router violations, four gcell edges over at the
  last global route. The route stage's repair on extracted wires works to
  the setup margin and stopped short of hold.
- Not signed off. cluster-8 continues from this route stage, which
  cluster-8 rebuilt exactly.

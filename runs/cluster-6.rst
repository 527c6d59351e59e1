cluster-6
=========

Top flow with the setup margin on the core ports into the tiles only, and
the test-mode hold false only from the core ports to the tiles' input pins.

- Flow, after routing: +0.7 ps setup at SS and -0.8 ps hold in shift at the
  fast corner, both on dist_handle into u_translate.hit_register. This is
  the narrowest window in the top. No gcell edge over at the last global
  route, and 0 router violations.
- Sign-off was started on it and stopped in favour of cluster-7, since the
  flow's figures and the offsets read in cluster-5 already put its hold
  some 5 ps short.

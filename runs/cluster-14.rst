cluster-14
==========

Top flow at commit b7d924a on the tile of run tile-5, built from a worktree
of that commit's sources with a build folder of its own.

- The tile's new timing view moved the top's placement and tree: 56,467
  cells after the route stage, 57,124 after the ECO; +0.9 ps setup at SS
  and -6.6 ps hold in the flow's own view, the hold on the handle compare
  (u_translate.hit_register[7] and [10] in the test modes at FF, timed
  with the compare's 17 ps of hold uncertainty), where the ECO could not
  add a hold buffer without taking more setup than the register had at
  SS (+13.7 ps against the buffer's some 25 ps).
- The core inputs into the tiles now have room: core5_desc_ready took four
  hold buffers in the ECO and kept +4.7 ps of setup at SS with the ECO's
  18 ps margin.
- Sign-off, slack group alone (out build/signoff/top_slack_alt in that
  worktree, function-mode SDC of commit a8b5879): 51 of 54 items; setup
  -2.7 ps at SS on dist_valid into u_ingress.line_data[351] (4 endpoints,
  -6.9 ps in all), and hold -1.7 ps at FF in shift and capture on
  dist_handle[13] into u_translate.hit_register[10] (2 endpoints). Every
  core input into the tiles met both.

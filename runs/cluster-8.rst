cluster-8
=========

Top flow with an ECO stage of its own after the route: it loads the routed
database, extracts, repairs on the extracted wires with a 5 ps hold margin
and no setup margin, checks the changed wires and saves the stage that the
finishing stage reads. Its route stage equals cluster-7's.

- Flow, after the ECO stage: +0.5 ps setup at SS (hit_register[0]), +4.3 ps
  hold, 0 router violations, no net without wire. The ECO added 191 hold
  buffers.
- Sign-off, slack group only (out build/signoff/top_slack8): function mode
  passes at every corner (setup +5.2 ps at SS on dist_valid into
  u_ingress.line_data, +5.8 ps on hit_register[0]); shift passes at SS and
  TT; hold in shift and capture at FF -3.6 ps on dist_handle into
  u_translate.hit_register (5 endpoints listed, the 16 compare registers).
- Read from it: on the compare sign-off read hold 7 to 8 ps worse than the
  flow and setup 5.3 ps better, so the window that the flow saw was not the
  one that sign-off judged.
- A whole sign-off run was started on this layout and stopped after lock,
  size, structure, design, equiv, bench, coverage, rtl, gatesim, mutants
  and placement had passed, in favour of cluster-9.

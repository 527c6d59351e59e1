cluster-15
==========

Top flow at commit 7be9722 on the tile of run tile-5, built from a worktree
of that commit with a build folder of its own. The ECO takes its 5 ps hold
margin off the handle compare's own hold uncertainty, and times dist_valid
5 ps later. Route stage as cluster-14.

- Flow, after the ECO stage: +1.1 ps setup at SS and +5.1 ps hold in the
  ECO's own view; the ECO buffered the compare registers that it had left
  in cluster-14; 57,123 top cells; 0 router violations, no net without
  wire.
- Sign-off, slack group alone (out build/signoff/top_slack15 in that
  worktree): 53 of 54 items. Every hold check met in every mode and corner
  (worst +3.9 ps); setup -5.3 ps at SS in the function mode on dist_valid
  into u_ingress.line_data[351] (6 endpoints, -11.4 ps in all), worse than
  cluster-14's -2.7 ps although the ECO met those ends with the 5 ps
  margin in its own view. The cause was not read in this session: the
  next step is to compare that path's stages in the ECO's report and in
  sign-off's setup report.
- The early sign-off run on this placement with the constraints of commit
  fd56e9d passed lock, placement, exceptions, constrained and sdc.
- The tile of tile-5 has not been through the sign-off command.

cluster-10
==========

Top flow at commit 617f716 of an earlier session, which did not land: the ECO stage also times the test-mode hold
from the core ports into the tiles, which the earlier stages leave to
sign-off, with the core ports' setup still under flow.sdc's 20 ps margin.

- Flow, after the ECO stage: +1.5 ps setup at SS with that margin; the
  tiles' test-mode hold in the flow's own extraction stays at -10.5 ps,
  where the ECO ran out of setup to pad with. Route stage as cluster-9.
- Sign-off, slack group (out build/signoff/top_slack10, from a worktree of
  that commit whose build folder held this layout): function mode passes
  at every corner; shift and capture pass at SS and TT; hold in shift at
  FF 0.0 ps, rounded, and counted as a miss, on core6_desc_ready into
  tile 6. core7_desc_ready, short by 3.9 ps in cluster-9, passes.
- The whole sign-off run on cluster-9, started before this one, was killed
  by the kernel for want of memory while this run, the idle-power session
  and its own DRC windows ran beside it; its figures up to then stand in
  runs/cluster-9.rst and runs/signoff.rst.

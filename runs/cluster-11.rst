cluster-11
==========

Top flow at commit e329e9d of an earlier session, which did not land; commit 8276117 holds the same flow sources: the ECO stage times the core ports' inputs into
the tiles with a 16 ps setup margin over sign-off's offset, in place of
flow.sdc's 20 ps, to give their test-mode hold buffers room. Route stage as
cluster-9 and cluster-10.

- Flow, after the ECO stage: +0.5 ps setup at SS with that margin; the
  tiles' test-mode hold in the flow's own extraction -8.6 ps (cluster-10:
  -10.5 ps); 56,378 cells in the top; 0 router violations, no net without
  wire.
- Whole sign-off run (out build/signoff/full-cluster, -j 12, run alone
  after cluster-9's was killed for want of memory): see runs/signoff.rst.
  Slack: hold met in every mode at every corner (worst +2.5 ps in shift and
  capture at FF); setup -0.8 ps at SS in the function mode on
  core5_desc_ready into tile 5, where sign-off read the offset at 16.8 ps
  against the ECO's 16 ps margin.
- Next: an 18 ps margin in the ECO would leave that setup some 1 ps and
  take about 0.8 ps from that port's test-mode hold at FF; not run.

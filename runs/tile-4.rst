tile-4: a hold margin on the core inputs (not kept)
===================================================

Tile flow at commit a8b5879 with one uncommitted change to the tile's
layout constraints: the core inputs timed with a minimum input delay of
-40 ps, so that the tile pads its own short paths from them and the top
needs fewer hold buffers there. Built from a worktree of its own.

- The tile padded the pins' shared input nets rather than the short
  branches: at core_desc_ready the hold that the tile asks at the fast
  corner fell from 94.6 to 61.4 ps, but the setup that it asks at the slow
  corner rose from 126.2 to 170.2 ps, so the window that the top has
  between the two stayed as it was (229 ps of the two together against
  233 ps).
- Flow: +44.4 ps setup, +10.1 ps hold, 34,383 cells. Not taken further;
  tile-5 works on the setup side instead.

=============================================
Run 14: second repair round (stopped)
=============================================

``make eco ECO_FROM=eco ECO_VARIANT=eco2 ECO_SETUP_MARGIN=0.4`` on run 13's repaired database, with the
steps now in ``flow/eco_trees.tcl`` (``ECO_TREES=1``): every buf_1 and buf_2 on the reset trees sized up
to buf_4 (1,289 cells), and a buf_16 repeater at the far loads of each clock net that reached a load with
over 0.25 ns of slew (26 nets). The setup margin of 0.4 ns covers what sign-off read beyond the ECO
session's own timing in run 13 (0.42 ns).

Attempts
========

With the global-route estimate for the changed nets, the slew and capacitance repair stopped at once:

::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_hit_lane1/_4016_/Y' and net
   'u_hit_lane1/_1760_' at grid (1638000, 327600): found route to 1 pins, expected 2

With the Steiner-tree estimate (``ECO_ESTIMATE=placement``) the repair ran (setup repair ended at
-0.744 ns in the ECO session's own timing, 219 endpoints; hold met), 2,185 nets were routed again with
0 router violations after three antenna rounds, and the route session then stopped:

::

   Error: eco_route.tcl, 31 eco: the design has unrouted nets

The repaired database held 21 nets with two or more pins and no guides, all made by the repair (for
example ``net10506``, nine pins, and ``g_filter[0].u_filter_lane/net10601``). With that estimate the
incremental global route did not take the repair's new nets as changed. Run 13's repaired database has
none, and ``flow/eco.tcl`` now stops before the database is written if any net lacks guides.

Result
======

No database; run 13's stays the one that is judged. The reset and clock steps stay in
``flow/eco_trees.tcl``, off by default. Run 15 takes them from the flow's own routed database instead.

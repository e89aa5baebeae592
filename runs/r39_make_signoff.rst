===================================================
Run 39: make signoff at 4d1c011 (APB front end mend)
===================================================

Run 39 is ``make signoff`` from scratch on a clean clone of commit 4d1c011 (the APB front end's reset view
synchronized on both edges, the request high only in WAIT, ``down_seen`` before the clk side arms, the answer
without reset, scan_en timed in the shift mode, the saturating counters in the RTL), with ``build/`` a link to
an empty cache folder, the flow and the repair rounds at 12 threads and the sign-off run at 8 jobs. It
started at 16:30 UTC and ended at 18:01 (91 min). A first start at 9788596 was stopped in synthesis when the
reset-race simulation found the short-pulse case (DR-45) and is not a run. 16 of its 18 steps passed::

    failed steps: eco4 signoff
    signoff steps: 16 passed, 2 failed
    SIGNOFF FAIL tpp (not signed off): 27 passed; failed: mutants, crossings, clocks, record; not applicable: frozen, levels, faults

==================  ===========  =====================================================================
step                time         result
==================  ===========  =====================================================================
flow                31 min       synthesis 45,836 cells; detailed route 1,000 s, 0 violations; the
                                 flow's own final timing -0.223 ns setup, -0.052 ns hold
first round         15 min       port step: 671 port registers, worst 0.886 ns before, 0.285 ns after;
                                 the round's timing -0.042 ns setup, +0.047 ns hold
second round        9 min        -0.020 ns
third round         9 min        +0.273 ns (useful skew at filter lane 1's ``short_next``)
fourth round        3 min        stopped: GRT-0116 (congestion) at the incremental global route after
                                 one resize and nine hold buffers in the BIST area; no database
views, checks       25 min       passed (views, views self-test, power breakdown, floorplan, power
                                 sources, clock reports, scan shift and its self-test, four-state)
sign-off            12 min       on the third round's database (``sign-off run on the eco3 database``)
==================  ===========  =====================================================================

Sign-off on the third round's database: setup +0.040 ns (slow), +1.313 ns (typical), +1.669 ns (fast); hold
+0.041 ns (fast), +0.103 ns (typical), +0.167 ns (slow); shift mode, with scan_en timed from its pin: setup
+3.168 ns at the slow corner, hold +0.041 ns at the fast; 35.745 mW; clock-pin slew 118.7 ps; DRC, LVS,
antenna, IR, routing, equivalence and gate simulation passed. The failures and what was made of them:

- ``mutants``: 25 of 30 caught (at least 26). The new survivor was ``u_config.u_sync_down.stage2`` stuck at 1,
  which the locked bench cannot reach. The reset-pulse test added to the copy of the bench that sign-off
  runs catches it (85891f6; 26 of 30 after it).
- ``crossings``, functional mode: ``u_apb.state[2]`` to ``u_config.u_sync_req.stage1`` unlisted, and the entry
  for ``u_apb.req`` matched nothing. The request is high exactly in WAIT, and synthesis merged it with the
  state's one-hot WAIT flop. The entry and constraints/crossings.sdc now name that flop (9a379d1).
- ``crossings``, shift mode: 7,446 unlisted crossings from rst_n and presetn. With scan_en free the capture
  paths are searched in this mode, where test_mode bypasses the reset synchronizers. A shift-mode entry of
  scheme ``other`` lists the two reset pins (9a379d1). ``signoff run --only crossings`` with the new
  entries on this database: 10 of 10 passed.
- ``clocks``: port skew 0.660 ns at the slow corner at ``u_bist/sram_bm[44]`` (3.085 ns against a mean of
  2.425 ns; 4 of 671 port registers over 0.5 ns). A buf_2 at the end of a port chain drove four clock-pin
  buffers over 480 um (0.325 ns at the typical corner), which the first round had put beside the
  registers for slew. The fourth round, which would have come next, stopped on congestion. Both are mended
  in 9a379d1: the fourth round allows congestion in its incremental global route and swaps such chain
  buffers for buf_8 (``ECO_CLOCK_DRIVERS``).
- ``record``: the figures moved with the new RTL; a release run renews them.

The shift mode's port skew figure is now 1.023 ns (limit 1.2 ns): with scan_en timed, every scan flop is a
port register in that mode.

Trial of the fourth round's mends on this run's third-round database
=====================================================================

In the same clone, checked out at 9a379d1, ``make eco4`` ran again (4 threads, beside run 40): the round
swapped three port-chain buf_2 for buf_8 (``u_bist/port_delay_60_09313`` with its loads at 0.407 ns at the
typical corner, ``port_delay_61_09314`` at 0.189 ns, ``port_delay_72_19331`` at 0.205 ns), sized one cell,
put in nine hold buffers, finished its incremental global route with GRT-0115 (congestion, now a warning)
and routed 100 nets with 0 violations after one antenna repair. ``signoff run --only
parasitics,slack,clocks,routing,antenna,electrical`` on it passed all six: setup +0.058 ns, hold +0.041 ns,
port skew 0.312 ns at the slow corner (``u_fit_regfile/g_entry[16].entry[6]``), clock-pin slew 118.7 ps.
This trial is not a release: its database was built by two commits' scripts.

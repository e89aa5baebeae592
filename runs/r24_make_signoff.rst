=========================================================
Run 24: make signoff with the repair round's hold margins
=========================================================

``make signoff`` on a clean clone of commit 285bf5b beside the working copy, built from scratch: flow at 12
threads, repair round at 12, sign-off at 8 jobs. Later commits were pulled into the clone while the flow
ran, before the step that reads them started: 1f1e80a and 10a3131 (``flow/eco.tcl``, ``flow/eco_lib.tcl``
and the ``eco`` target, read by the repair round) and e22c2c2 and f2fc297 (the views). No file that the
flow's stages read differs between 285bf5b and those commits. The clone's ``scripts/signoff.sh`` stayed at
285bf5b for the whole ``make signoff``.

``make signoff`` ended with 11 steps passed and the ``signoff`` step failed (one setup miss and stale
pending rows, below). Two further repair rounds were then written and run by hand in the same clone, each
from the database of the one before (``make eco2`` at 4425d3e, ``make eco3`` at ed73585), and the
sign-off run with ``--record`` and the database-dependent steps of ``make signoff`` were run again on the
last one. That database gives SIGNOFF PASS. ``make signoff`` now runs both rounds, but no single
``make signoff`` has yet been run from a clean checkout with them.

Changes against run 23
======================

- Scan-in port buffers keep each port on the net of its own name (``flow/scan_stitch.tcl``).
- The repair round loads the typical corner as well as the slow and fast ones, repairs hold with a margin of
  0.1 ns, sets the minimum port delays 0.1 ns earlier and the hold uncertainty at the SRAM clock pins to
  0.15 ns for its own session, and puts a buffer beside every register or SRAM clock pin slower than
  120 ps at the typical corner (doc/floorplan.rst, Post-route repair).

Causes of run 23's misses
=========================

Hold at ``bist_din[63]`` (run 23: -0.022 ns at the typical corner, -0.068 ns at the fast). The register
``u_bist/sram_din[63]`` is clocked 0.24 ns after the mean, through a level-5 tree net of 303 fF that runs
round the event-buffer column, and its input is held against a minimum delay of 0 from the mean. Three
things left it short. The round did not load the typical corner at all. The flow's SDC gives each port one
reference pin for all corners, while sign-off picks the pin at the mean of each corner in a session of its
own: timed with sign-off's SPEF in a session of all three corners, the path read -0.03 ns at the fast corner
and +0.02 ns at the typical against sign-off's -0.068 and -0.022. And the round's slew repair put a buf_8
(``u_bist/wire10471``) on the port's long net, whose routed delay came out shorter than its estimate: the
round held the path by 0.052 ns and its own extraction after routing read -0.038 ns.

Clock-pin slew (run 23: 301 ps at ``u_bist/sram_din[39]/CLK``, typical corner). The pin hangs on
``clknet_7_36_0_clk_regs``, whose driver stands at (449, 401) um, north of EB0, and whose three far loads
stand at (522 to 557, 147 to 193) um, south of it. The tree builder counts the wire straight across the
SRAM; the router takes it round the west street, with guides down to x = 14 um. The net has 257 fF of wire
and 1,351 ohm, about 1.3 mm for 0.45 mm between the pins. The two leaf buffers on it see the same 300 ps
at their inputs, which sign-off does not count. ``clknet_5_14_0_clk_regs``, ahead of the late register
above, is routed the same way (1,275 ohm, 260 fF).

Structure and views (run 23): the scan-in port buffers left each port on a new net. Fixed in
``flow/scan_stitch.tcl`` before this run.

A trial round on run 23's routed database (``make eco`` at 3 threads in a clone at 285bf5b) showed two more
things. With the clock-pin buffer inserted ahead of the round's global route, the slew repair stopped on an
unrelated net (``RSZ-0074 ... net 'g_filter[1].u_filter_lane/_05345_' ... found route to 1 pins, expected
2``), so the buffer now goes in inside the incremental window (1f1e80a). With that, sign-off of the trial's
database (``--only parasitics,corners,slack,clocks,electrical``) passed electrical and clocks (the pending
slew row flagged as stale) and left one hold miss:

::

    fail hold/func/fast_1p32V_m40C: -0.002239 ns (at least 0), u_bist/sram_din[31]$_DFF_PN0_/Q to
        u_event_buffer/u_eb3/u_macro/A_BIST_DIN[31]; 1 of 15788 endpoints miss

The SRAM needs 0.384 ns of hold at that pin at the fast corner, and the data reaches it through two
repeaters from the round's slew repair (``wire9908``, 386 fF). Three more SRAM inputs lay within 0.01 ns.
The round now sets a hold uncertainty of 0.15 ns at the SRAM clock pins in its own session (10a3131).

Flow
====

==========================  =============  =====================================================
stage                       time           result
==========================  =============  =====================================================
synthesis to placement      10 min         as run 23
clock tree                  1.6 min        worst setup 0.00 ns, hold +0.05 ns after the repair
global route                16 min         no overflow (Metal2 66%, Metal3 64% of resources)
detailed route              123 min        0 violations; 30 antenna violations after it, 0 after
                                           the flow's repair
flow in all                 154 min
==========================  =============  =====================================================

The flow's stages repeat run 23 exactly up to global placement (the same database checksums in the flow's
stage table up to ``3_2_place_iop``); from the scan stitching on, the checksums differ because the scan-in
nets carry other names. The figures read at the tree (setup 0.00 ns, hold +0.05 ns), in the global-route
repair (-0.593 ns at ``u_event_buffer/fifo[82]`` before it) and at the start of the repair round (-1.536 ns,
36 setup and 17 hold endpoints, 201,723 instances) equal run 23's.

Repair round
============

The round (``make eco``, 42 minutes at 12 threads) read sign-off's slow, typical and fast SPEF:

::

    eco before: 36 setup and 17 hold endpoints failing
    eco: 720 minimum port delays set 0.1 ns earlier for the hold repair
    eco: hold uncertainty 0.15 ns at 12 SRAM clock pins
    [INFO RSZ-0046] Found 840 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 70 hold buffers.
    eco repaired: 0 setup and 0 hold endpoints failing
    eco: clock pin u_bist/sram_din[39]$_DFF_PN0_/CLK at 0.323 ns (typ) on clknet_7_36_0_clk_regs
    eco: 1 clock pins over 0.120 ns at typ, 1 buffers
    eco: 2927 nets to route again

The hold repair ended at +0.095 ns against its 0.1 ns margin (RSZ-0064), with the port and SRAM margins
counted in. Detailed routing of the 2,927 nets took 15 minutes and three antenna rounds 7 and 8 minutes
each (43, then 2, then 0 nets). The round's own extraction afterwards read setup +0.218 ns and hold
+0.081 ns without margins.

Sign-off of that database (the ``signoff`` step of ``make signoff``) passed everything but the stale pending
rows and one new setup miss:

::

    fail setup/func/slow_1p08V_125C: -0.036515 ns (at least 0), u_bist/select2[1]$_DFF_PN0_/Q to
        u_bist/bist_dout[59]$_DFFE_PN0P_/D; 2 of 15793 endpoints miss, by 0.05698 ns in all

The path is the BIST read word's 4:1 select: ``u_bist/select2[1]`` fans out through eight buffers (three of
them buf_1 at 0.35 ns each) across the column, and the word's input then passes two of the round's hold
cells (``hold10066``, a dlygate4sd3_1 of 0.74 ns, and ``hold10067``, a buf_1 of 0.59 ns driving 94 fF).
The round's setup repair had held it at +0.027 ns against a 0.02 ns margin.

A second round (``make eco2``, 15 minutes) then ran on the repaired database: setup alone, by gate sizing
and pin swaps, with the Steiner estimate for the nets it touches, since a global-route estimate on a
repaired database stopped the resizer in runs 14 and 17 (RSZ-0074), and sizing makes no net that would
need new guides. It was written and started after the first round's sign-off, in the same clone, and its
ORFS call merged the base GDS again on the way (the same file).

::

    [INFO RSZ-0094] Found 3 endpoints with setup violations.
    final |  0 |  2 |  0 |  0 |  2 |  +0.0% |  0.070 | ... | u_event_buffer/fifo\[8\]$_DFFE_PN0P_/D
    [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0043] Swapped pins on 2 instances.
    eco: 8 nets to route again

The 8 nets routed in 7 minutes with no antenna violation.

Sign-off
========

``signoff run signoff/tpp.toml -D variant=eco3 -j 12 --record`` with signoff/pending empty:

::

    PASS  slack        39 of 39 items passed, 172 s
    PASS  clocks ... PASS  electrical ... PASS  drc  3 of 3 ... PASS  lvs  11 of 11 ...
    SIGNOFF PASS tpp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==============================  ==================  =====================  =====================
figure                          run 23              run 24, first round    run 24, third round
==============================  ==================  =====================  =====================
setup, slow                     +0.028              -0.037 (2 endpoints)   +0.070
setup, typical / fast           +1.344 / +1.998     +1.360 / +2.006        +1.360 / +2.006
hold, slow                      +0.047              +0.312                 +0.312
hold, typical                   -0.022 (1)          +0.126                 +0.127
hold, fast                      -0.068 (2)          +0.055                 +0.056
clock-pin slew, typical         301 ps              92.6 ps                92.6 ps
port skew, slow (clk)           0.392 ns            0.382 ns               0.382 ns
structure                       8 undriven, 8 two   pass                   pass
                                drivers
cell area                       1,011,713 um2       1,023,084 um2          1,023,095 um2
power, workload                 74.00 mW            74.58 mW               74.58 mW
static drop VDD / VSS           0.88% / 0.34%       0.886% / 0.337%        0.886% / 0.337%
==============================  ==================  =====================  =====================

The worst paths left: setup at the slow corner ``u_event_buffer/read_buffer[0]`` to
``u_event_buffer/fifo[8]`` (+0.070 ns), hold at the fast corner ``u_bist/sram_din[31]`` to
``u_eb3/u_macro/A_BIST_DIN[31]`` (+0.056 ns), port skew ``u_bist/bist_dout[43]`` at 2.351 ns against a
mean of 1.969 ns, clock-pin slew 92.6 ps at a register-file entry. DRC ran the kit's 590 main rules
(extra rules off), LVS compared 196,262 instances (196,264 in the second round's sign-off, whose figure
this record first gave here). The second round's sign-off (same command, variant
eco2) had failed only on ``setup/func/slow_1p08V_125C: -0.021414 ns ... u_bist/bist_on$_DFF_PN0_/Q to
u_hit_lane1/u_pos/u_gate/u_cell/GATE``: the round's estimate had put that path at +0.07 ns and the routed
database kept it where it was (-0.0205 ns after the first round). Its path runs through ``fanout10421``,
a buf_1 of the first round's slew repair driving 113 fF at 716 ps, which the third round sizes to buf_4
(``flow/eco_resize.txt``). The third round read the path at -0.021 ns before the change, as sign-off did.

runs/signoff.csv holds this sign-off run's figures.

Project steps
=============

Inside ``make signoff`` (on the first round's database): floorplan targets, power sources, clock report,
scan shift and its self-test, four-state and its self-test, views and their self-test passed; only the
``signoff`` step failed. Again on the third round's database, in the clone by hand:

=========================  ======  ==========================================================
step                       result  figures
=========================  ======  ==========================================================
check-floorplan            pass    utilization 0.5618 at RTL freeze, 0.5659 for this netlist
                                   at floorplan, 0.7207 now; 8 chains, 7,393 scan flops
clock-report-final         pass    clk 1.704 to 2.528 ns at the slow corner, 0.766 to 1.213
                                   ns at the fast; pclk 0.558 to 0.573 and 0.233 to 0.240 ns
scan-sim, self-test        pass    8 chains shift; a chain cut in the middle is rejected
views, views-check         pass    every check, the arcs at 8 ports and 3 corners within 1 ps
                                   of flat timing; mean clock-to-output 2.615 / 1.695 /
                                   1.174 ns (slow, typical, fast)
views-selftest             pass    rejects an abstract without a port, a SPEF without a net
                                   and a model with one clock-to-output 10% late
=========================  ======  ==========================================================

``r24_routed.png`` shows the third round's database (also doc/images/tpp_layout.png) and ``r24_units.png``
its cells coloured by unit (also doc/images/tpp_units.png).

Not run
=======

- One ``make signoff`` from a clean checkout that contains all three rounds: the second and third were
  written after the first round's sign-off and run by hand on its database.
- The kit's extra DRC rules and density (``extra_rules = false``), the stricter antenna deck, the
  three-lane build past placement.
- Why the second round's estimate put the gate enable at +0.07 ns while the routed database kept it at
  -0.021 ns was not found. The third round's sizing is the only change made by hand, and its name holds
  only for a database that repeats this one (same commit and thread counts).

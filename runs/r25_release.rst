===========================
Run 25: release 1.0
===========================

``make signoff`` once, on a clean clone of commit 8ed8302 beside the working copy, built from scratch with
nothing reused (``build/`` a link to an empty cache folder): the flow at 12 threads, the three repair rounds
at 12, the sign-off run at 8 jobs, then the project's own checks. Nothing was pulled into the clone. The only
command run by hand in the clone while it ran was the release-bars sign-off below, on the finished third
round's database and into a folder of its own. Commit 8ed8302 is tagged ``v1.0``.

Result
======

``make signoff`` ended with every step passed, and its sign-off step read:

::

    sign-off run on the eco3 database
    PASS  slack        39 of 39 items passed, 196 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tpp: 30 passed; not applicable: frozen, rebuilt, levels, faults

and its last lines were:

::

    signoff steps: 15 passed, 0 failed
    SIGNOFF PASS tpp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The 15 steps: flow, eco, eco2, eco3, signoff, floorplan-targets, power-sources, clock-report,
clock-report-final, scan-shift and its self-test, four-state and its self-test, views (with views-check)
and views-selftest. ``make signoff`` ran from 06:53 to 11:13 UTC, 4 h 20 min.

Every figure of the sign-off run equals run 24's final one, so runs/signoff.csv (written by run 24's
``--record`` run) stands unchanged, and the record check inside this run compared against it and passed.
signoff/pending stayed empty.

Repeat of run 24
================

Run 24 ran the same flow files from a clone of 285bf5b, with the first repair round's fixes pulled in
before that round, and its second and third rounds by hand. Run 25 repeats it stage for stage:

- the same database checksums as run 24 for every stage up to ``4_cts.odb``, the same global-route log
  and guides (``5_1_grt.odb`` itself differs in bytes, with the same log and ``route.guide``), the same
  detailed-route violation count at every one of its iterations and the same stage checksum of
  ``5_2_route`` (``7ccfdab522eb6ec3c5aa``) in the flow's table;
- the first round read the same 36 setup and 17 hold endpoints before its repair, inserted the same 70 hold
  buffers and routed the same 2,927 nets again, and wrote a netlist identical to run 24's (md5
  ``a68f2011``); so did the second round (md5 ``e292108c``), so the third round's instance
  ``fanout10421`` exists;
- the third round sized ``fanout10421`` from buf_1 to buf_4 and routed its nets again; its netlist is
  identical to run 24's (md5 ``54633ffe``), and the final GDS has the same size and differs from run 24's
  only in the date fields of its library and structure headers (257 records, no other record). The layout
  picture ``r25_routed.png``, drawn from run 25's DEF with ``scripts/layout_picture.py`` at 1200 pixels, is
  byte for byte the same as ``r24_routed.png``;
- the hand-off views (``build/views``) equal run 24's: LEF, the three Liberty models, the netlist and the
  pin order byte for byte, and the three SPEF files apart from their ``*DATE`` line. views-check gave 0
  failures and the mean clock-to-output 2.615, 1.695 and 1.174 ns (slow, typical, fast).

Flow
====

==========================  =============  =====================================================
step                        time           result
==========================  =============  =====================================================
synthesis to placement      about 10 min   as run 24
clock tree                  1.5 min        as run 24
global route                13 min         no overflow
detailed route              127 min        0 violations
flow in all                 153 min        (9,166 s in the flow's table)
first repair round          44 min         2,927 nets routed again
second repair round         19 min         2 cells sized, 2 pin swaps, 8 nets routed again
third repair round          19 min         1 cell sized, its nets routed again
sign-off run                14 min         SIGNOFF PASS
project checks              11 min         every step passed
==========================  =============  =====================================================

Sign-off
========

``signoff run signoff/tpp.toml -D variant=eco3 -j 8 --out build/signoff/tpp`` inside ``make signoff``
(scripts/signoff.sh). Every figure equals run 24's third round:

==============================  =====================================================================
figure                          run 25
==============================  =====================================================================
setup, slow                     +0.070 ns, ``u_event_buffer/read_buffer[0]`` to ``fifo[8]``
setup, typical / fast           +1.360 / +2.006 ns
hold, slow / typical / fast     +0.312 / +0.127 / +0.056 ns (typical and fast at
                                ``u_bist/sram_din[31]`` to EB3's ``A_BIST_DIN[31]``)
recovery / removal              +2.002 ns (slow) / +0.330 ns (fast)
output setup / hold             +1.562 ns (slow) / +0.203 ns (fast)
shift mode, slow                setup +3.500 ns, recovery +2.464 ns
clock-pin slew, typical         92.6 ps (at most 150)
port skew, clk                  0.382 ns slow, 0.300 typical, 0.253 fast (at most 0.5)
slew, capacitance, fanout       none over at any corner
antenna, routing, DRC           0 nets, 0 violations, 590 main rules clean (extra rules off, density
                                not checked)
LVS                             clean, 196,262 instances, 58,947 nets, 726 ports
static drop VDD / VSS           10.6 mV (0.886%) / 4.04 mV (0.337%)
cell area                       1,023,095 um2
power, workload                 74.58 mW
die area goal                   2,080,986 um2 (at most 2,081,000)
bench goals                     row interval 12 cycles, candidate latency 37 cycles at worst
==============================  =====================================================================

Release bars
============

``signoff run signoff/tpp.toml --release -D variant=eco3 -j 6 --out build/signoff/release`` was run by
hand in the clone on the same database, started once the third round had ended and beside the
``signoff`` step of ``make signoff``. It gave ``SIGNOFF PASS tpp: 30 passed; not applicable: frozen,
rebuilt, levels, faults``. The same command on run 24's third round gave the same verdict, at 3 jobs, before
run 25 reached its repair rounds.

Run 24's second round
=====================

Run 24's record left one question open: the second round's estimate put the hit-lane-1 table gate's
enable (``u_bist/bist_on`` to ``u_hit_lane1/u_pos/u_gate/u_cell/GATE``) at +0.07 ns or better, and the
routed database kept it at -0.021 ns. ``runs/r24_eco2_estimate.tcl`` repeats the round's setup repair on
run 24's first-round database with sign-off's extraction read on top, at 2 threads, and reports the path
as the resizer then holds it:

::

    first round's database, sign-off extraction          -0.020   slack (VIOLATED)
       0.113    0.709    0.614    5.812 ^ fanout10421/X (sg13g2_buf_1)
       0.102    0.609    0.775    6.587 v u_sequencer/_691_/Y (sg13g2_nand2_2)
       0.077    0.860    0.908    7.495 ^ u_config/_5009_/Y (sg13g2_nor3_2)
    after the second round's repair (resizer's view)      0.112   slack (MET)
       0.107    0.675    0.589    5.788 ^ fanout10421/X (sg13g2_buf_1)
       0.097    0.548    0.713    6.500 v u_sequencer/_691_/Y (sg13g2_nand2_2)
       0.077    0.860    0.862    7.362 ^ u_config/_5009_/Y (sg13g2_nor3_2)
    second round's routed database, sign-off extraction  -0.021   slack (VIOLATED)
       0.113    0.716    0.620    5.818 ^ fanout10421/X (sg13g2_buf_1)
       0.106    0.599    0.767    6.584 v u_sequencer/_691_/Y (sg13g2_nand2_2)
       0.077    0.861    0.911    7.496 ^ u_config/_5009_/Y (sg13g2_nor3_2)

(columns: load in pF, slew, delay and arrival in ns, slow corner.) The round swapped the pins of
``u_sequencer/_691_``, moving ``net10421`` from A to B. The resizer then estimates every net at that gate
from Steiner trees again: ``net10421`` with 84.5 fF of wire for sign-off's 90.1, the gate's output net
9 fF lighter than it was routed, and ``u_sequencer/_092_`` with no wire for 4.3 fF. The round read a gain of
0.132 ns on the path; on the routed wires the swap gained 8 ps at the gate, the fanout buffer lost 6 ps and
the path lost 1 ps in all. So the
round's figures on the paths it touches rest partly on the estimate, and only sign-off after the round
decides. The round does not yet time its changes on the extracted wires again before it routes them; that
is listed as a weakness.

The same probe (stage ``dropped``) shows a second fault, in a path that ``make signoff`` does not take:
with ``ECO_TREES=1`` the round leaves the nets that its tree steps changed out of the SPEF so that they keep
their estimate, but ``read_spef`` drops the estimate of every net of the corner. ``net10421`` read
111.3 fF of wire from the Steiner estimate and 0 after sign-off's SPEF without it was read. The rounds in
``make signoff`` size the reset trees only, which changes no net's pins (0 such nets in runs 24 and 25).

Not run
=======

- The kit's extra DRC rules and density (``extra_rules = false``), the stricter antenna deck, the
  three-lane build past placement, dynamic IR drop and electromigration, the models in a chip.

=====================
Run 31: release 1.1
=====================

Run 31 is ``make signoff`` from scratch on a clean clone of commit d0e85db, with ``build/`` a link to an
empty cache folder, the flow and the repair rounds at 12 threads and the sign-off run at 8 jobs. It started
at 14:56 UTC and took 99 min 41 s; from 15:55 to 16:33 it shared the machine with run 32 and two trial
rounds, so its step times are longer than the machine's own. All 17 steps passed, and its sign-off step gave
``SIGNOFF OPEN tpp (not signed off): 30 passed; open: record``: the one open item was the pending row that
release 1.1 moves the recorded figures.

Then, on the same database and in the same clone:

- ``signoff run signoff/tpp.toml -D variant=eco3 --record -j 12 --out build/signoff/record`` (8 min 38 s)
  wrote 15 figures to runs/signoff.csv. It ended ``SIGNOFF FAIL`` on one item only, that nothing failed
  under the pending row ``tpp:record:*`` any more; the row was removed, and signoff/pending is empty.
- ``signoff run signoff/tpp.toml --release -D variant=eco3 -j 12 --out build/signoff/release`` (7 min 39 s)
  gave ``SIGNOFF PASS tpp: 31 passed; not applicable: frozen, levels, faults``.

Release 1.1 is d0e85db with this run. The commits after it change documents, records and comments in the
Makefile only, apart from a repair step that was added and taken out again (599eb11, 7fec9b3; run 32
below), so the head builds the same design.

Report excerpt, the release run's verdict lines::

    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        14 of 14 items passed, 12 s
    PASS  equiv        6 of 6 items passed, 66 s
    PASS  electrical   19 of 19 items passed, 80 s
    PASS  slack        39 of 39 items passed, 81 s
    PASS  clocks       16 of 16 items passed, 214 s
    PASS  power        4 of 4 items passed, 239 s
    PASS  routing      6 of 6 items passed, 249 s
    PASS  ir           2 of 2 items passed, 365 s
    PASS  lvs          11 of 11 items passed, 429 s
    PASS  drc          3 of 3 items passed, 453 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tpp: 31 passed; not applicable: frozen, levels, faults

(the other 17 groups passed as well; N/A: ``frozen``, the configuration freezes nothing; ``levels``, no
hardened block; ``faults``, none listed).

Flow step
=========

==============================  ===========  ====================================================
stage                           time         result
==============================  ===========  ====================================================
synthesis                       30 s         42,728 instances at the floorplan (run 30's netlist)
placement                       400 s
clock tree and its repair       89 s         ``4_cts.odb`` equal to run 30's (same checksum)
global route                    215 s        no overflow; routing blocked east of 2,021.425 um on
                                             Metal1 to Metal5
detailed route                  943 s        0 violations, 0 antenna violations
whole step                      1,806 s
==============================  ===========  ====================================================

Repair rounds
=============

==============  ===========================================================================================
round           in its own timing
==============  ===========================================================================================
first           port step: 671 port registers, 0.874 to 0.319 ns off the mean (5 early, 10 late);
                repairs from setup -0.539 ns to +0.023 ns and hold to +0.100 ns; 17 clock pins over
                120 ps at the typical corner, 16 buffers (in groups within 50 um); 1,506 nets routed again
second          sign-off's extraction of the first round read setup -0.170 ns and hold +0.086 ns; sizing
                and pin swaps to +0.064 ns; the six moved BIST pin registers at 0.177 to 0.246 ns and two
                event-buffer FIFO registers at 0.126 ns got a buf_8 beside them (7 buffers), after which the
                round read hold -0.011 ns at those two FIFO registers' scan inputs (sign-off: +0.092 ns);
                40 nets routed again
third           sign-off's extraction of the second round read -0.119 ns (4 endpoints, all ``ped_sample``
                of filter lane 0); the skew step delayed 5 ``ped_sample`` registers by 2 or 3 buf_2 (12
                buffers, 2 delay cells at scan inputs) to +0.151..+0.229 ns, with hold at ``D`` 0.309 ns
                or more at the fast corner; the query found no endpoint below the margin and made no swap;
                20 nets routed again
==============  ===========================================================================================

Sign-off
========

From the release run (the same figures as ``make signoff``'s own sign-off step):

==============================  ======================================================================
figure                          run 31, release 1.1
==============================  ======================================================================
power, workload, typical        **35.763 mW** (release 1.0: 74.58 mW; goal at most 56 mW)
setup, slow                     +0.027 ns, ``u_config/cfg_ped[147]`` to ``g_filter[0].u_filter_lane/
                                ped_sample[7]``; typical +1.274 ns, fast +1.932 ns (``bist_en`` to BIST pin
                                gate 14)
hold, slow / typical / fast     +0.269 / +0.147 / +0.086 ns (fast: ``u_cluster/hit0_left[6]`` to
                                ``u_hit_lane0/g_queue[3].behind[10]``)
recovery, removal               +3.328 ns, +0.185 ns at worst (fast)
shift mode, slow                setup +2.743 ns, recovery +3.628 ns
output budgets                  output setup +1.431 ns, output hold +0.160 ns at worst
port skew, clk                  0.382 ns at the slow corner (``u_bist/sram_din[41]`` at 2.795 ns against a
                                mean of 2.413 ns), 0.225 ns typical, 0.182 ns fast; pclk 0.010 ns
clock-pin slew, typical         115.8 ps (``u_event_buffer/fifo[235]``), none over 150 ps
slew, capacitance, fanout       none over at any corner
static drop                     VDD 0.200% (2.4 mV), VSS 0.761% (9.14 mV)
DRC, LVS                        590 main rules clean (extra rules and density not run); LVS clean,
                                206,170 instances, 56,729 nets, 726 ports
antenna, routing                0 nets over; 0 opens, shorts or rule violations
equivalence                     7,399 registers and 296 outputs proved equal to the synthesised netlist
bench, gate simulation          10 runs pass; row interval 12 cycles, candidate latency 36 in the workload
                                (37 worst); the gate netlists pass from four start states
rebuilt                         ``views/tpp.lef`` and ``views/tpp_pins.csv`` equal the built views
cell area, wire length          977,283 um2; 4.146 m
==============================  ======================================================================

Clock insertion at the slow corner (``make clock-report-final``, sign-off's extraction): registers on free
branches 1.480 to 2.656 ns (mean 1.742), behind clock gates 2.006 to 3.146 ns (mean 2.776), SRAM clock pins
1.663 to 2.333 ns; at the fast corner 0.597 to 1.294 ns over all clk registers. 1,952 clock-tree buffers.

``runs/r31_routed.png`` shows the final database (``scripts/layout_picture.py`` at 1200 pixels, from the
release run's DEF).

Power: release 1.0 and release 1.1
==================================

``make power-breakdown`` of this run, beside release 1.0's routed database before repair (run 26's rebuild
of 8ed8302, runs/r27_routed_base.rst; its final database signs off at 74.58 mW):

=============================  ==========  ========  ==========  ========
kind                           1.0 cells   1.0 mW    1.1 cells   1.1 mW
=============================  ==========  ========  ==========  ========
clock tree                     1,908       30.969    2,267       11.944
clock gate                     30          0.065     151         0.343
flop, free clock               3,744       21.901    1,805       10.027
flop, gated clock              3,649       6.636     5,588       7.974
SRAM                           6           5.759     6           0.497
buffer, wire repeater          1,129       2.801     1,184       0.587
buffer, fanout                 6,970       1.449     6,557       0.997
buffer, hold                   753         1.112     1,659       0.735
buffer, slew/cap repair        311         0.474     353         0.038
buffer, setup repair           122         0.108     212         0.078
buffer, port                   717         0.655     717         0.613
logic                          38,116      2.078     35,526      1.931
total                          201,723     74.007    206,170     35.763
=============================  ==========  ========  ==========  ========

Release 1.1 takes 52% less than release 1.0 (74.58 to 35.763 mW at sign-off). The clock tree falls from
31.0 to 11.9 mW, the registers on the free tree from 21.9 to 10.0 mW, and the SRAMs from 5.8 to 0.5 mW.

What it cost: setup at the slow corner is +0.027 ns against release 1.0's +0.070 ns, and the clock-pin
slew 115.8 ps against 92.6 ps. Hold at the fast corner is +0.086 ns (1.0: +0.056 ns), port skew 0.382 ns
(1.0: 0.382 ns), and the static drop stays under 1%. The cell area is 977,283 against 1,023,095 um2.

Run 32
======

Run 32 was ``make signoff`` on a clean clone of a commit whose content is 599eb11's (the commit itself was
rewritten before it landed), which repaired hold again after the second round's clock-pin
buffers whenever an endpoint failed, because that round read -0.011 ns at two event-buffer FIFO registers' scan
inputs. A trial of the second round with it, on a copy of this run's first-round database, took the round's
hold to +0.077 ns with 25 buffers. Run 31's sign-off then read +0.092 ns at those pins without the repair,
so the round's reading was its own, and run 32 was stopped in its flow step at 16:33; the repair was
reverted (7fec9b3).

What this run leaves open
=========================

- Setup at the slow corner keeps +0.027 ns, at a ``ped_sample`` register of filter lane 0 that the skew
  step did not take (it was above the margin in the round's timing). The filter lane's twenty-stage path to
  ``ped_sample`` stays the block's limit.
- The second round's clock-pin buffers are not followed by a hold repair; sign-off holds by +0.092 ns at
  the two registers that the round read at -0.011 ns.
- The step times above come from a machine shared with other runs for 38 of the 100 minutes.

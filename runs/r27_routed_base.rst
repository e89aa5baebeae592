==================================================================
Run 27: release 1.1's RTL routed, and its first sign-off reading
==================================================================

Run 27 is the first ``make signoff`` of release 1.1's changes (clock gates on the registers that only hold,
a clock tree with smaller cells and no latency balancing; run 26). It ran on a clean clone of commit
c03937d, built from scratch with ``build/`` a link to an empty cache folder, the flow at 12 threads. Its flow
step ended with a routed database; the run was then stopped in its first repair round, because the three
rounds and the sign-off step could not end within the working session. No repaired database of release
1.1 has been signed off, so release 1.1 is not signed off.

The routed database is the same, byte for byte, as trial H's of run 26 (commit 159d87d, whose inputs to
every flow stage equal c03937d's). A second clone of c03937d, with trial H's flow folder in its ``build/``,
ran the repair rounds and a sign-off run on it beside the clean run; its figures below are therefore the
figures of run 27's own routed database.

Flow step
=========

``make signoff`` started at 00:01 UTC. The flow step (``make finish``) passed after 11,372 s in the flow's
table:

==============================  ===========  ====================================================
stage                           time         result
==============================  ===========  ====================================================
synthesis                       73 s         42,728 instances in the netlist at the floorplan
floorplan                       14 s         frozen outline, utilization 0.5495 (0.56 at the freeze)
placement                       646 s
clock tree and its repair       177 s
global route                    731 s        no overflow
detailed route                  9,531 s      0 violations after the main passes and two antenna rounds
==============================  ===========  ====================================================

Against trial H (run 26):

- ``4_cts.odb`` has the same md5 (``8bd7833b``), and ``route.guide`` is identical;
- the detailed router gave the same violation count at each of its 48 passes (26,086 at the first, 0 after
  the 38th, then 567, 45, 39, 1, 1, 0 and 37, 3, 2, 0 in the two antenna rounds) and the same stage checksum
  (``b7578fc96870646bb790``); its time was 9,531 s here and 11,444 s in trial H, which shared the machine
  with other runs;
- ``6_final.odb`` has the same md5 (``74dee89a``), and so has ``6_final.v``.

``runs/r27_routed.png`` shows the routed database (``scripts/layout_picture.py`` at 1200 pixels).

Sign-off of the routed database before repair
=============================================

``signoff run signoff/tpp.toml -D variant=base -j 4 --out build/signoff/base`` in the second clone, on the
identical routed database, before any repair round. It took 31 minutes and ended ``SIGNOFF FAIL tpp (not
signed off): 26 passed; failed: slack, clocks, electrical, rebuilt, record``.

==============================  =====================================================================
figure                          run 27, routed database before repair
==============================  =====================================================================
power, workload, typical        **34.381 mW** (release 1.0's routed database before repair: 74.007 mW;
                                its final database: 74.58 mW); the 56 mW goal passed
setup, slow                     -0.542 ns, ``g_filter[0].u_filter_lane/lin_select[6]`` to ``ped_sample[1]``;
                                21 of 15,914 endpoints miss, 3.72 ns in all
setup, typical / fast           +1.292 / +1.932 ns
hold, slow / typical / fast     -0.061 / -0.058 / -0.060 ns, all at ``u_bist/sram_din[31]`` to EB3's
                                ``A_BIST_DIN[31]`` (the fast corner: 13 endpoints, 0.279 ns in all)
shift mode, slow                setup +1.217 ns
capacitance                     one pin over at the slow corner: ``u_event_buffer/hold9452/X``, 306.4 fF
                                (at most 300)
clock-pin slew, typical         287.5 ps at ``u_bist/sram_bm[35]``, 5 of 7,393 pins over 150 ps
port skew, clk                  **0.864 ns** at the slow corner (at most 0.5): ``u_sequencer/sb_clear_q``
                                at 1.418 ns against the mean latency 2.283 ns; 89 of 671 port registers
                                over. Typical corner 0.547 ns, 1 register over
clock latency, mean             2.283 ns at the slow corner (release 1.0: 2.07 ns)
cell area                       951,290 um2 (release 1.0's final: 1,023,095)
wire length                     4.094 m (release 1.0's final: 4.394 m)
bench                           row interval 12 cycles, candidate latency 36 cycles in the workload
antenna, routing, DRC, LVS      passed (DRC main rules; extra rules and density not run)
static drop, equivalence,       passed
gate simulation, crossings
rebuilt                         error: no ``build/views/tpp.lef``, since this run built no views
record                          6 figures moved from runs/signoff.csv (power, setup slack, cell area,
                                wire length, synthesis cells, excepted endpoints), as expected for a
                                change of RTL and tree; the file is renewed only from a signed-off run
==============================  =====================================================================

Setup, hold, the capacitance pin and the clock-pin slew are the misses that the three repair rounds are
there for: release 1.0's routed database had the same kind before its rounds. Port skew is not: the rounds
put a buffer beside a clock pin slower than 120 ps, but they do not move a register's clock arrival by half a
nanosecond.

Power by kind
=============

``make power-breakdown`` on the same run (``POWER_SIGNOFF=build/signoff/base``), beside release 1.0's
routed database before repair (run 26's rebuild of 8ed8302):

=============================  ==========  ========  ==========  ========
kind                           1.0 cells   1.0 mW    1.1 cells   1.1 mW
=============================  ==========  ========  ==========  ========
clock tree                     1,908       30.969    1,958       11.160
clock gate                     30          0.065     151         0.342
flop, free clock               3,744       21.901    1,805       10.035
flop, gated clock              3,649       6.636     5,588       7.981
SRAM                           6           5.759     6           0.497
buffer, wire repeater          1,129       2.801     1,162       0.535
buffer, fanout                 6,970       1.449     6,549       0.983
buffer, hold                   753         1.112     933         0.194
buffer, slew/cap repair        311         0.474     340         0.035
buffer, setup repair           122         0.108     207         0.071
buffer, port                   717         0.655     717         0.635
logic                          38,116      2.078     35,523      1.914
total                          201,723     74.007    212,272     34.381
=============================  ==========  ========  ==========  ========

The tree takes a third of what it took, with as many cells: they are buf_4 and buf_8 in place of buf_16, and
the trees behind closed gates stand still. The 1,805 registers still on the free tree take 10.0 mW, of which
the two filter lanes' 1,232 take 7.2 mW. The SRAMs fall by 5.3 mW, because the BIST pin registers no longer
copy the pins in every cycle. Release 1.0's estimate-to-sign-off step (71.4 mW at the tree, 74.0 routed) put
the routed figure near 37 mW; it is 34.4 mW, 0.3 mW over the estimate at the tree (34.1 mW).

Port skew
=========

Sign-off holds each port register's clock arrival within 0.5 ns of the mean latency of all clk registers.
With no latency balancing, the registers behind a clock gate with a tree of its own arrive late and pull the
mean up to 2.283 ns, while the port registers on the free tree arrive early. The port registers of the
slow corner, read from the run's ``audit.tsv`` (port registers) and ``sta.tsv`` (clock arrivals), by group:

==================================================  =====  ===========  ==========
registers                                           count  ns           on a gate
==================================================  =====  ===========  ==========
sequencer, reset synchroniser, ADC status, readout  26     1.418-1.646  no
control, ``bist_on``
readout word ``u_ro_stage/ro_data``                 128    1.506-1.649  no
BIST pin registers, ADC row                         352    1.873-2.281  yes
selector candidate word and state, cluster hit      290    2.167-2.426  yes
BIST read word ``bist_dout``                        64     2.293-2.316  yes
event-buffer read word, readout FIFO slot,          7      2.411-2.807  yes
register-file entries
==================================================  =====  ===========  ==========

The first two groups are the miss: their 154 registers arrive 0.44 to 0.68 ns before the mean of the port
registers (2.093 ns), and the worst, ``sb_clear_q``, 0.864 ns before the mean of all registers. The
latest, a register-file entry at 2.807 ns, lies 0.52 ns after that mean. The tree's own figures show it
already: 671 of the same port registers, timed on ``4_cts.odb`` with placement parasitics (a script of this
run, not committed), depart from their mean by up to 0.750 ns after the tree and 0.714 ns after routing, so a
fix can be judged at the tree.

The fix is a step after the tree (``flow/port_balance.tcl``, called from ``flow/post_cts.tcl`` ahead of the
stage's repair). It finds the port registers by following the logic from each clk-domain port in the
database, reads their arrivals, and puts a chain of buf_2 in front of the early ones on each clock net, one
stage for every 0.105 ns by which the net's earliest one falls short of 0.15 ns under the mean clk
latency. It finds 657 port registers of clk, where sign-off's list for run 27 has 794 entries. A first
version of the search matched 657 of sign-off's names; the rest of sign-off's list are the APB registers of
pclk, the clock gates of the ADC row and BIST pin registers (whose clock pins are no register sinks) and a
few registers that the search does not reach.

Trial P ran the tree stage of ``make cts`` with the step on a copy of run 27's placement, at 12 threads:

================================  ===================  =======================
tree stage, slow corner           run 27 (trial H)     trial P
================================  ===================  =======================
port registers, worst off mean    0.984 ns             0.329 ns
buffers put in front              none                 251 on 106 clock nets
setup after the stage's repair    -0.78 ns             -0.64 ns
hold cells                        726                  805
================================  ===================  =======================

These figures come from the flow's own timing of the tree stage (placement parasitics), whose mean latency
(2.655 ns) lies above sign-off's after routing (2.283 ns).

Global route of trial P first stopped in the incremental route after the design repair:

::

    [ERROR GRT-0183] Net clknet_0_u_bist\/dout_clk: heap underflow during 3D maze routing.

The net is the root of the BIST read word's gated tree, one of 358 clock nets that the tree builder gives a
non-default rule. With the rules taken off those nets (now at the end of ``flow/post_cts.tcl``), the same
tree passed global route:

================================  ===================  =======================
global route, slow corner         run 27 (trial H)     trial P
================================  ===================  =======================
overflow                          0                    0
setup after the repair            +0.006 ns            +0.015 ns
hold after the repair             +0.031 ns            -0.034 ns at one endpoint (EB3's
                                                       ``A_BIST_DIN[49]``)
hold cells added                  18                   8
================================  ===================  =======================

The step has not been routed in detail or signed off.

Repair rounds
=============

The second clone ran ``make signoff``'s steps after the flow on the identical database (the clone's file
dates set back so that ``make finish`` redid only the GDS merge and the final report). Its first round
read setup +0.033 ns and hold +0.067 ns in its own timing after its repairs (7 cells sized and one pin swap
for 11 setup endpoints, 45 hold buffers, 28 design buffers, 1,311 reset-tree buffers sized up to buf_4, 3 clock-slew buffers), and
took 8,156 nets off for routing again (release 1.0's first round: 2,927). Its detailed router began at
33,363 violations and took 31 passes, from 00:09 to about 04:05 UTC beside the clean run, to reach 0; its antenna rounds
followed. The rounds had not ended when the session stopped, so no repaired database of release 1.1 has
been timed, and the clean run's own rounds were stopped at 04:08 UTC, before their routing ended, to give
the second clone the machine.

Weaknesses seen in this run
===========================

- Port skew misses by 0.364 ns at the slow corner and 0.047 ns at the typical one (above).
- ``make signoff`` now takes longer than a working session: the flow 3 h 10 min, and the first repair
  round alone over 2 h, since it routes 8,156 nets again. Most of them follow the reset-tree sizing, which
  moves 1,311 buffers; sizing the reset tree before routing would take it out of the round.
- The setup miss before repair sits in filter lane 0 (-0.542 ns), where run 26 already saw thin setup after
  the tree.

Not run
=======

- The second and third repair rounds, the views, the sign-off step after the rounds, the project's own
  checks (scan shift, four-state, clock reports), the release bars.

======================================================================
Run 30: make signoff at 8127afd, port skew met, three misses left
======================================================================

Run 30 is ``make signoff`` from scratch on a clean clone of commit 8127afd (the first repair round's port
step), with ``build/`` a link to an empty cache folder, the flow and the repair rounds at 12 threads and the
sign-off run at 8 jobs. Run 29, the same command at the same commit on the machine before, was lost with
that machine before it ended. Run 30 took 88 min 55 s: 16 of its 17 steps passed, and its sign-off step
gave ``SIGNOFF FAIL tpp (not signed off): 27 passed; failed: slack, clocks, rebuilt; open: record``.
Release 1.1 is therefore not signed off by this run. Its three misses and their fixes (commits 79b5b04 and
ad1a518) are below.

Flow step
=========

The flow's own table, ``build/signoff-steps/flow.log``:

==============================  ===========  ====================================================
stage                           time         result
==============================  ===========  ====================================================
synthesis                       28 s         42,728 instances at the floorplan
placement                       242 s
clock tree and its repair       82 s         1,311 reset-tree buffers sized to buf_4; 251 buf_2
                                             in front of 657 port registers (worst 0.984 to
                                             0.328 ns off the mean in the stage's timing)
global route                    205 s        no overflow
detailed route                  1,196 s      0 violations, 0 antenna violations
whole step                      1,875 s      run 28: 5,162 s; run 27: 11,372 s on the machine
                                             before
==============================  ===========  ====================================================

This machine routes about three times as fast as the one before; the stage results (the tree stage's
counts and port figures) equal run 28's.

Repair rounds
=============

==============  =========  ===========================================================================
round           ended      what it did, in its own timing
==============  =========  ===========================================================================
first           13:44      port step: 671 port registers, 0.849 to 0.341 ns off the mean (5 early
                           registers behind 25 buf_2, 10 late ones moved ahead of their leaf buffer);
                           repairs from setup -0.406 ns, hold -0.173 ns (with its margins) to
                           +0.021 / +0.097 ns; 17 clock pins over 120 ps at the typical corner, 5
                           buffers; 1,445 nets routed again; final report setup +0.057 ns
second          13:56      sign-off's extraction of the first round read -0.388 ns; sizing and pin
                           swaps to +0.024 ns
third           14:05      sign-off's extraction of the second round read -0.247 ns (11 endpoints,
                           all ``ped_sample`` in filter lane 0); the query made 3 swaps, refused 4,
                           and ended at -0.032 ns
==============  =========  ===========================================================================

Sign-off
========

``signoff run signoff/tpp.toml -D variant=eco3 -j 8 --out build/signoff/tpp`` inside ``make signoff``:

==============================  =====================================================================
figure                          run 30, final database
==============================  =====================================================================
power, workload, typical        **35.698 mW** (release 1.0: 74.58 mW; goal at most 56 mW, passed)
setup, slow                     **-0.2015 ns**, ``g_filter[0].u_filter_lane/lin_select[2]`` to
                                ``ped_sample[4]``; 7 of 15,914 endpoints miss, 0.5601 ns in all
setup, typical / fast           +1.220 / +1.884 ns; shift mode, slow +2.703 ns
hold, slow / typical / fast     +0.262 / +0.145 / +0.087 ns
port skew, clk                  **0.358 ns** (at most 0.5; run 27: 0.864 ns); passed at every corner
clock-pin slew, typical         **227.8 ps** at ``u_bist/sram_bm[35]``, 5 of 7,393 pins over 150 ps
clock latency, mean             2.396 ns at the slow corner
rebuilt                         ``views/tpp.lef`` differs from the built abstract in 6 lines
cell area                       976,191 um2 (release 1.0: 1,023,095)
wire length                     4.148 m (release 1.0: 4.394 m)
static drop                     0.746% (VDD)
bench                           row interval 12 cycles, candidate latency 36 in the workload
                                (37 worst)
DRC, LVS, antenna, routing,     passed (DRC main rules; extra rules and density not run)
equivalence, gate simulation,
crossings, electrical
record                          open under its pending row: 6 figures moved from runs/signoff.csv
==============================  =====================================================================

The two port-skew rows in signoff/pending now fail as "nothing fails under the pending row", so they are
removed. The project's own steps after sign-off (power breakdown, floorplan targets, power sources, the two
clock reports, scan shift on the final netlist and its self-test, four-state and its self-test) passed.

Power by kind, ``make power-breakdown`` of this run:

=============================  ======  ======
kind                           cells   mW
=============================  ======  ======
clock tree                     2,237   11.858
clock gate                     151     0.343
flop, free clock               1,805   10.028
flop, gated clock              5,588   7.973
SRAM                           6       0.497
buffer, wire repeater          1,177   0.582
buffer, fanout                 6,553   1.000
buffer, hold                   1,635   0.741
buffer, slew/cap repair        355     0.037
buffer, setup repair           211     0.079
buffer, port                   717     0.630
logic                          35,524  1.930
total                          206,421 35.698
=============================  ======  ======

Against run 27 before repair (34.381 mW), the clock tree carries 0.70 mW more (279 more cells: the reset
trees at buf_4, the port delay chains and the clock-pin buffers) and the hold buffers 0.55 mW more (702
more, added by the repair rounds with their 0.1 ns hold margin; where they sit was not read).

``runs/r30_routed.png`` shows the final database (``scripts/layout_picture.py`` at 1200 pixels, from
sign-off's DEF).

Miss 1: setup in filter lane 0
==============================

All seven misses end at ``ped_sample`` registers of filter lane 0, after twenty stages of logic from
``lin_select``. The capture clock arrives 0.13 ns before the launch clock (1.595 against 1.725 ns), and the
last stage, a nor3_2 at x = 1,096 um, drives ``ped_sample[4]`` at x = 878 um: 61.7 fF, a 0.636 ns edge and a
setup time of 0.495 ns.

The third round's sizing bought less than its timing said. Timed on sign-off's extraction of each
database, the path through ``_10434_`` to ``ped_sample[4]`` read -0.093 ns on the second round's database
and -0.202 ns on the third's. Two of the round's three swaps lie on it: ``_10530_`` nand2_1 to nand2_2 and
``_10550_`` inv_1 to inv_2. Once the larger cells were legalised and their nets routed again, the nets
into them went from 8 to 18 fF and from 4 to 11 fF (the larger input pins add about 2 fF each), so their
drivers slowed by 0.079 and 0.059 ns. The same swaps, timed in a session of their own on the second round's
database with the extraction kept (``replace_cell``), take the path to -0.012 ns, so the loss is the
legalisation and routing of the swapped cells, not the timer.

Fix (``flow/eco_skew.tcl``, in the third round ahead of the query): a register still below the setup margin
gets a chain of buf_2 beside its clock pin, enough to reach +0.15 ns, where its launched paths keep that
slack after the delay and its hold allows it. Hold at ``D`` and ``RESET_B`` is judged with half the
slow-corner delay before the chain and with the chain's own delay after it; the scan input ``SCD``, which
the chain's neighbour drives directly (0.16 to 0.21 ns of hold at the fast corner), gets delay cells until
its hold is back above the round's 0.1 ns margin. On this run's second-round database the step delayed 11
``ped_sample`` registers by 2 to 4 buf_2 (30 buffers, 7 delay cells at scan inputs) and took them from
-0.247..-0.019 ns to +0.144..+0.231 ns in the round's timing, with hold at ``D`` 0.258 ns or more.

Miss 2: clock-pin slew at the moved BIST pin registers
======================================================

The five pins over 150 ps (``u_bist/sram_bm[35]``, ``[37]``, ``[38]``, ``[36]``, ``[39]``: 228 to 162 ps) are
the late port registers that the first round's port step moved ahead of their leaf buffer. That net, a
branch of the BIST pin gate 12, reaches registers 860 um apart, each beside its pin; the round timed the
moved pins on their old wires, so its clock-pin step saw 0.139 ns at most and put no buffer there. Sign-off's
extraction of the first round's database shows the 228 ps.

Fix: the second round runs the clock-pin step too (``make eco2`` keeps ``ECO_CLOCK_SLEW`` at 0.12 ns), on
sign-off's extraction of the first round's routed database, and the step groups a net's slow pins within
50 um of each group's first pin, so that a buffer stands beside its pins rather than at the centre of a net
that spans the block. A trial of the second round on this run's first-round database
(``ECO_VARIANT=eco2t``) found the six moved pins at 0.139 to 0.228 ns and put one buf_8 beside each. The
moved registers arrive at 2.30 to 2.38 ns against a mean of 2.396 ns, and their ``D`` pins hold by 0.47 ns
or more at the fast corner, so the buffer's delay costs neither port skew nor hold.

Miss 3: the abstract's obstruction
==================================

``write_abstract_lef -bloat_occupied_layers`` draws one obstruction on each occupied layer over the
block's own shapes. Release 1.0's ended at x = 2021.425 um; this run's at 2021.905 um, one Metal2 track
further east, where a routed wire ran between the core edge (2018.88 um) and the die edge (2029.28 um).
Pins and outline are unchanged. The committed abstract is what the chip holds, so the chip may route in
the strip east of 2021.425 um, and a block wire there would meet it.

Fix: ``flow/global_route.tcl`` blocks Metal1 to Metal5 east of 2021.425 um before global routing, so that
no wire reaches the strip, and ``scripts/views.tcl`` takes those blockages off before it writes the
abstract, stops if any obstruction rectangle reaches past that line, and writes them with it. On this
run's final database the script stops as it should:
``views: an obstruction of the abstract ends at x = 2021.905 um, east of the frozen 2021.425 um``.

What this run leaves open
=========================

- The three fixes are judged on this run's databases only: the skew step in the round's own timing, the
  clock-pin step in a trial of the second round, the obstruction check on the final database. The next
  ``make signoff`` from scratch decides them.
- The third round's query still sizes without regard to legalisation; with the skew step ahead of it, it
  has fewer endpoints to take.

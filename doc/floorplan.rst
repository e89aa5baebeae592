Floorplan
=========

The block is a rectangle of about 2:1 in which the data flows from the ADC pins on the south edge to the
candidate and readout pins on the north edge. The four event-buffer SRAMs form a column in the north-west,
apart from the compute path, and the two position-table SRAMs stand east of it in the hit-lane band. The
floorplan is built by ``flow/core_size.tcl``, ``flow/macros.tcl``, ``flow/pins.tcl`` and ``flow/pdn.tcl``,
which find every object by master, instance or port name. ``scripts/check_floorplan.tcl`` holds a database
to the figures below (``make check-floorplan``).

Core size
---------

The core is sized from the synthesized netlist with the synthesis buffers removed. Cells and SRAMs fill 56%
of it, so that scan, the clock tree and timing repair (about 15 to 20% of the cell area) still leave room for
routing.

.. math::

   A_\mathrm{core} = \frac{A_\mathrm{cells} + A_\mathrm{SRAM}}{0.56}, \qquad
   W = \sqrt{2 A_\mathrm{core}}, \qquad H = A_\mathrm{core} / W

The width is rounded to the 0.48 um site and the height up to whole rows of 3.78 um. The floorplan log
prints each term. The SRAM area is fixed.

======================================  =========  ===============  ==========
macro                                   count      size (um)        area (um2)
======================================  =========  ===============  ==========
RM_IHPSG13_1P_256x64_c2_bm_bist         4          784.48 x 118.78  372,722
RM_IHPSG13_1P_256x16_c2_bm_bist         2          236.8 x 118.78   56,254
total                                                               428,976
======================================  =========  ===============  ==========

The two-lane netlist of run 11 has 701,384 um2 of cells, which gives a core of 2,009.28 by 1,005.48 um
(266 rows) at a utilization of 0.5595; the die adds a 10 um margin on each side for the pins. That outline
was frozen at RTL freeze (run 16), and ``flow/core_size.tcl`` now sets it directly and prints the
utilization that the current netlist gives against it. The check accepts a utilization of 0.56 +- 0.005
from the recorded synthesized area and an aspect ratio of 2 +- 0.1. The core must be at least 100 um taller than the
event-buffer column, or the floorplan stops.

Event-buffer column
-------------------

The column stands 80 um from the west core edge, and its top is flush with the north core edge. From south
to north it holds:

=================  ===========  ======  ==================================
instance           orientation  height  pins face
=================  ===========  ======  ==================================
EB0 (u_eb0)        MX           118.78  north, into channel A
channel A                       150
EB1 (u_eb1)        R0           118.78  south, into channel A
gap                             20
EB2 (u_eb2)        MX           118.78  north, into channel B
channel B                       150
EB3 (u_eb3)        R0           118.78  south, into channel B
=================  ===========  ======  ==================================

The column is 4 x 118.78 + 2 x 150 + 20 = 795.12 um high and 784.48 um wide, which leaves a south-west
block of about 208 um under it in the two-lane core. The instances are
``u_event_buffer/u_ebN/u_macro``. Each channel holds the capture registers, the hold-delay cells and the
BIST logic of its pair, and opens west onto the 80 um west street, which carries the BIST bus, and east onto
a 100 um east street, which carries the write and readout buses. Every net between the south-west block
and the channels passes EB0 in one of the streets, because no vertical signal layer crosses an SRAM. There
are about 320 such nets (write bus and addresses, BIST write bus, and one 64-bit BIST read word), against
about 150 vertical tracks in a 60 um street at the router's adjustments, so the streets were widened from
60 um after the trial global routes of runs 07 and 08. The gap lies between two edges without pins
and holds only the keep-outs. The south-west block under the column holds the APB front end, the sequencer,
the BIST registers and the write staging.

The position tables ``u_hit_laneN/u_pos/u_macro`` are placed in MX with their tops at 45% of the core
height, at 30% and 70% of the width east of the east street, so that their pins face the hit lanes above
them. Every SRAM must be in R0 or MX, because a turned macro would put its Metal4 supply pins parallel to
the Metal5 straps.

Every SRAM has a hard placement keep-out of 10 um. Soft blockages 40 um deep cover both mouths of each
channel, because the placer would otherwise pack logic where the channel's wires enter.

An exclusive fence over the column and its channels steers global placement. It holds the SRAM wrappers
(capture registers, clock gates and memory enables) and keeps all other logic out of the channels. It is
removed before legalisation, because repair buffers join no group and the legaliser rejects them inside an
exclusive fence. The event buffer's read and write multiplexers, its readout stage and the BIST registers
stay outside, in the streets and the south-west block, where the buses can turn. A second region for the
compute path east of the column made global placement fail (run 06), so the rest of the logic is placed
freely, and the placer fills the south-west block with filter lane 0 and part of the configuration tables.

The runs that led to this are recorded in runs/ (runs 02, 04 to 08).

Pins
----

Pins are spread evenly over their span, on whole tracks of Metal2 (north and south, 0.48 um) and Metal3
(west, 0.42 um). The pitch is the largest whole number of tracks that fits the span. The figures are those
of the two-lane floorplan of run 11.

==============================  =====  ===========================================  =====  ==========
ports                           edge   span                                         count  pitch (um)
==============================  =====  ===========================================  =====  ==========
adc_valid, adc_row[209:0]       south  east street to 20 um short of the east edge  211    4.80
ro_*                            north  over the east street                         67     1.44
cand_*                          north  last 80% of the region east of the street    131    5.76
clk                             north  40 um east of the street                     1
bist_*                          west   along the column                             207    3.36
sb_*, scan_*, test_mode,        west   under the column                             107    1.26
rst_n, pclk, presetn, APB
==============================  =====  ===========================================  =====  ==========

The floorplan stops if a span would need a pitch under two tracks.

Power grid
----------

The grid has Metal1 followpins and vertical TopMetal1 straps, which are the block's power pins. The rails
run parallel to Metal5, so they reach TopMetal1 through via stacks at every crossing, and a Metal5 strap of
the other net would block those stacks. Metal5 straps are therefore placed only in the macro grid over each
SRAM, where they cross the Metal4 supply pins (VDD!, VDDARRAY! and VSS!, with VDDARRAY! on VDD) and join
TopMetal1. TopMetal2 is left to the chip.

==========  ===========  ==========  ===================================
layer       width (um)   pitch (um)  note
==========  ===========  ==========  ===================================
Metal1      0.44         3.78        followpins
Metal5      1.8          28.35       over SRAMs, VDD and VSS 14.175 apart
TopMetal1   4.0          100.8       block pins, VDD and VSS 50.4 apart
==========  ===========  ==========  ===================================

The static drop is estimated for an assumed 80 mW (67 mA from 1.2 V), spread evenly over 1.84 mm2, with the
block fed where a chip TopMetal2 grid of 200 um pitch crosses the TopMetal1 straps. A strap of resistance
r per um that is fed at both ends of a span L and carries a current i per um drops i r L^2 / 8.

==================================  ===============================  ============
level                               span and load                    drop (mV)
==================================  ===============================  ============
Metal1 rail, 0.307 ohm/um           100.8 um, one row                0.05
Via1 to TopVia1 stack               one crossing, two cuts a level   0.7
TopMetal1 strap, 0.0053 ohm/um      200 um, 100.8 um strip           0.1
==================================  ===============================  ============

The sum, about 1 mV, is far below 3% (36 mV). The pitch is therefore set by the reach to the SRAM supply
pins and to the rails between the straps, and the estimate is replaced by the sign-off drop analysis at the
real power.

Placement and routing
---------------------

Global placement runs at a target density of 0.60. Cells take about 0.43 of the free core (the core less
the SRAMs and their keep-outs), and scan, repair and the clock tree add about 0.1, so the target keeps the
logic in its region while leaving room for the cells that repair adds. Timing-driven placement is off.
The tracks are on the cells' own grid (0.48 um in x and
0.42 um in y on Metal1 to Metal5). Placement sees a routing adjustment of 0.3 on Metal2 to Metal5, and the
global router 0.5 on Metal2, 0.35 on Metal3, 0.15 on Metal4 and 0.05 on Metal5 (``flow/global_route.tcl``,
and the same in the repair rounds). Metal2 and Metal3 keep more tracks than usual because every net that
passes an SRAM goes through a street or a channel (run 09 overflowed 137 tiles there at 0.65 and 0.5); Metal5
keeps nearly all of its tracks because the horizontal routes out of the channels between the event-buffer
SRAMs all leave through the channels' east mouths, where run 12 overflowed 53 tiles by one track each at
0.15. The same mouths stopped the first attempt of run 42 at 0.4 on Metal3, after the flow's own timing repair
(9 tiles one track over on Metal3 and Metal5); a full route of that database cleared them at 0.35 and not at
0.38 (runs/r42_release.rst). Signals use Metal2 to
Metal5 and the cells' own Metal1.

Every stage estimates wires with ``flow/set_rc.tcl``, the platform's layer values scaled per corner to match
the sign-off extraction (run 19). The platform's values left long nets, which run 43% of their length on
Metal5, with about two thirds of their extracted capacitance at the slow corner, so every repair before
routing worked on a lighter design than sign-off times. The readout stage (``u_event_buffer/u_ro_stage``) is
left where global placement puts it, between the FIFO and the ro pins; a move under the pins overfilled its
box (run 22). A placement guide that holds the compute path east of the column in the order of the data
flow converges (run 21) but cost 1.1 ns after the tree, so the flow runs without it (run 22).

Spare cells
-----------

From release 1.2 the base layers carry spare gates, so that a fix found after mask release can be made in the
metal and via layers alone. Only combinational cells are spared. A spare flip-flop would sit outside the scan
chains, and a dont_touch flop stops the tree builder. ``flow/spares.tcl`` places them at the end of detailed
placement, after its setup repair.

Each cluster holds the parts of a small fix of the kind that a status or control register needs: a 16-bit
compare (four NAND4 and a NOR4), a gated enable (NOR2B, AND2, OR2), a select (MUX2, AO21, AOI21, OAI21), a
parity or toggle (XOR2), inversions, a buffer of each of two sizes for a long new wire, and two antenna diodes
for the new wires. The mix per cluster is:

==============  =====  ==============
Cell            Count  Inputs tied to
==============  =====  ==============
inv_1           2      0
buf_2           1      0
buf_8           1      0
nand2_1         2      1
nand4_1         2      1
and2_1          1      1
nor2_1          2      0
nor4_1          1      0
or2_1           1      0
nor2b_1         1      A 0, B_N 1
a21oi_1         1      0
a21o_1          1      0
o21ai_1         1      A1, A2 0, B1 1
xor2_1          1      0
mux2_1          1      0
antennanp       2      0
==============  =====  ==============

Every input is tied to the value that does not control its gate, so a spare used with fewer inputs than it has
still works with the rest left on their ties. Each tie cell drives at most eight pins, the library's fanout
limit, and every output is left open.

The clusters are 40 by 16 um before legalisation, which spreads a cluster where the rows around its point are
already full (clusters 1 and 24 span about 110 um in run 33). Candidate centres lie on a 50 um grid over the core,
clear of the SRAM keep-outs with a 10 um halo, of the event-buffer column with its channels (SRAM pin space) and
of every placement blockage. Registers outside the column are counted in 50 um bins, and a greedy cover picks the
centre that serves the most bins still without a cluster within 200 um, until every bin is served. The reach sets
the count. At 200 um a new wire to the farthest register and back is about 0.5 mm, which the slow corner crosses
in a few tenths of a nanosecond against the 7.5 ns period, and the cover needs 29 clusters. In run 33 that gives
551 spare gates, 58 diodes and 174 tie cells, 1.0% of the 55,176 placed logic cells (1.7% of the synthesized
netlist's cells). The farthest register outside the column is 248 um from a cluster, because the bins are counted
at their centres. Registers inside the column are up to 565 um away, and are reached from the streets beside it.
The greedy tail puts a few clusters 50 um apart (for example at x = 1885 and 1935 um, y = 236 um), which a cover
with a spacing rule would spread further.

The clusters are placed after detailed placement and legalised with every design cell locked, so they take
only sites that the design left free. Placed ahead of the detailed placer instead (run 34), they pushed filter
lane 0's critical logic apart around clusters 1, 9 and 24, and the base missed setup by about 2 ns there
(runs/r34_release_candidate.rst). With free sites only, the routed flow database reads -0.558 ns before the
repair rounds, against -0.876 ns in run 34 and -0.539 ns for release 1.1 (runs/r35_spares_free_sites.rst).
The figures above for 29 clusters are run 33's. From run 35 on the placement gives 32 clusters, 608 spare
gates, 64 diodes and 192 tie cells, and so does release 1.2 (run 37), whose base signs off at +0.073 ns after
four repair rounds (runs/r37_release.rst). Release 1.3's new layout gives 30 clusters, 570 spare gates, 60
diodes and 180 tie cells (run 40), and release 1.4's 29 clusters, 551 spare gates, 58 diodes and 174 tie
cells (run 42). In run 37 no cluster lay within 100 um of the three counters that release
1.2's ECO changed; its nearest NAND4s were 130 um away, and it took 12 from seven clusters up to 360 um away.

The spares' supply pins are connected by ``global_connect`` before they are set dont_touch, because
``global_connect`` skips dont_touch instances. The stage stops if any spare is left without a supply. The
spare nets (the ties' outputs) are dont_touch too, so that repair leaves them alone. Their map, by cluster, is
in :doc:`spare_map`.

Post-route repair
-----------------

The flow's last repair runs at global route, on estimated wires, and routed detours around the SRAMs are
longer than the estimate (run 11 ended with 372 slew and 154 capacitance misses). ``make eco`` runs one
repair round on the routed database:

1. ``signoff run signoff/tpp.toml --only parasitics`` extracts the routed database as sign-off does
   (``ECO_SIGNOFF_SPEF=1``), and the round reads its slow, typical and fast SPEF, one per corner
   (``ECO_CORNERS``). Run 13's round read the flow's own SPEF, whose capacitance is the nominal one where
   sign-off's slow corner takes 1.12 times it, and it ended at -0.53 ns in its own timing against -1.26 ns
   at sign-off (run 17). The typical corner is loaded because sign-off checks hold there too, and run 23
   missed hold at the typical corner only because the round never saw it.
2. ``flow/eco_trees.tcl`` sizes every buf_1 and buf_2 on the reset trees up to buf_4 (``ECO_TREES=reset``):
   the flow's fan-out repair builds those trees of the smallest buffers, and its timing repair leaves
   recovery paths alone. Since run 28 the tree stage (``flow/post_cts.tcl``) does the same sizing ahead of
   its timing repair (``flow/reset_tree.tcl``), so the round finds none left on the flow's databases. Done
   in the round on the routed database (run 27), the sizing of 1,311 buffers and the placement moves around
   them sent 8,156 nets back to the router. Repeaters on slow clock nets (``ECO_TREES=1``) are kept out (run 17). With them,
   the nets whose pins the tree steps change are left out of the SPEF so as to keep their estimate, but
   ``read_spef`` drops the estimate of every net at its corner, so those nets would be timed with no wire
   (a probe on run 24's first round's database: 0.090 pF of wire extracted, 0.111 pF estimated, 0 after
   the read). Sizing the reset trees changes no net's pins (0 nets in run 24), so the rounds that
   ``make signoff`` runs are not affected.
3. Port registers of clk further than 0.35 ns from the mean clk latency at the slow corner are moved
   (``flow/eco_ports.tcl``, ``ECO_PORT_SKEW``), after the round's global route of every net (step 4) and
   ahead of its repairs, which then see the new clocks, in a global-route window of their own. Sign-off counts the scan chains' first and last registers as port
   registers in the func mode too (scan_in to SCD, Q to scan_out), and the tree stage's search leaves the
   scan ports out: on run 28's routed database the tree stage's 657 port registers lay within 0.18 ns of
   the mean (2.398 ns), and the chain ends from 0.808 ns before it (``u_rst_clk/stage1``, head of chain 0)
   to 0.529 ns after it (a register-file entry behind two gates, tail of chain 4). An early one gets a
   chain of buf_2 in front of it, as in the tree stage, to 0.15 ns under the mean; a late one leaves its
   leaf net for the net that drives the leaf buffer, which takes that buffer's delay off its clock, and a
   buffer left with no load is removed. Six of the late ones were BIST registers behind a tree-stage delay
   buffer (buf_2) that routing had left with 0.76 ns of slew; moved, they hang on the net ahead of it. The
   moved pin's new net keeps sign-off's extraction, which has no wire to it, until the round's routing, so
   the round's clock-pin step (6) does not see the new wire: in run 30 that net, a branch of BIST pin gate
   12, reached six registers 860 um apart, and sign-off read 228 ps at one of them. The second round
   therefore runs the clock-pin step again on sign-off's extraction of the first round's routed database.
4. ``flow/eco.tcl`` routes every net globally so that the resizer can rebuffer along complete routes, and
   repairs slew and capacitance (20% margin), setup (0.02 ns margin) and hold. The repair may change a
   cell's footprint, and removes no buffers (``ECO_SKIP_BUFFER_REMOVAL=1``): a removal merges two nets, and
   the global router then stopped on a net that the slew repair had made (GRT-0013, run 17).
5. Hold is repaired with a margin of 0.1 ns (``ECO_HOLD_MARGIN``), and the minimum port delays are set a
   further 0.1 ns earlier for the round only (``ECO_PORT_HOLD_MARGIN``). The flow's SDC gives each port one
   reference pin for all corners, while sign-off picks the pin at the mean arrival of each corner in a
   session of its own. The two differed by about 0.04 ns in run 23, and its routing after the hold repair
   moved the worst input by another 0.09 ns, so an input held by 0.052 ns in the round missed by 0.068 ns
   at sign-off.
6. Inside the incremental window, every register or SRAM clock pin whose slew at the typical corner is over
   120 ps (sign-off's limit is 150 ps) gets a buf_8 beside it (``ECO_CLOCK_SLEW``). In run 23 one tree net
   had its driver north of EB0 and three loads south of it; the tree builder counts the wire straight across
   the SRAM, and the router takes it round the west street (1.3 mm of wire for 0.45 mm between the pins,
   301 ps at ``u_bist/sram_din[39]``). Inserted before the round's global route, the buffer changed that
   route and the slew repair stopped on another net (RSZ-0074). A net's slow pins are taken in groups
   within 50 um of each group's first pin, one buffer each, so that the buffer stands beside its pins
   (since run 31; before, one buffer stood at the centre of all the net's slow pins).
7. Only new and resized cells are legalised; the wires come off every net whose pins changed or moved, and
   every other net gets its own guides back. ``flow/eco_route.tcl`` routes those nets in a session of its
   own, repairs antennas (up to five rounds, with a 20% margin) and fills.

Three more rounds run on the repaired database. ``make eco2`` repairs setup alone by gate sizing and pin
swaps, with the Steiner estimate for the nets that it touches: a global-route estimate on a repaired
database stopped the resizer (RSZ-0074, runs 14 and 17), and sizing makes no net that would need new
guides. It also runs the clock-pin step (6) on sign-off's extraction of the first round's database.
``make eco3`` first delays the clock of each register still below the setup margin, where it can give the
time (``flow/eco_skew.tcl``, ``ECO_SKEW=0.15``): a chain of buf_2 beside the clock pin, enough to reach
+0.15 ns, if the paths that the register launches keep that slack after the delay, hold at its ``D`` and
``RESET_B`` pins keeps the round's 0.1 ns margin (judged with half the slow-corner delay before, and with
the chain's own delay after, when a chain that leaves too little is taken out again), and a port register
stays within 0.35 ns of the mean. Its scan input, driven by its chain neighbour through no logic, gets
delay cells (dlygate4sd1) until its hold is back above the margin. It then sizes cells that it picks
itself from the worst setup paths in its own timing on sign-off's extraction of the round before
(``eco_resize_from_paths`` in ``flow/eco_lib.tcl``, at most 40 swaps), since a swap keeps every net's
wires. In run 24 the second round took the first round's -0.037 ns to -0.021 ns, and the third, then one
buf_1 fanout buffer sized to buf_4 by hand, to +0.070 ns. In run 30 the third round's three swaps on
filter lane 0's worst path gave +0.215 ns in its own timing and +0.046 ns at sign-off, because the larger
cells were legalised and their nets routed again longer (runs/r30_make_signoff.rst); the skew step ahead of
the sizing was added for that.

``make eco4`` sets the port budgets again before it repairs (``ECO_PORTS_AGAIN=1``): it reads
``constraints/ports_func.sdc`` in the round's session, after sign-off's extraction of the third round, so
that each port counts from a register at the mean clock arrival of that database, as sign-off picks it. The
earlier rounds keep the reference registers that the flow picked after the tree, and the skew step moves
the mean. In run 36, on the third round's extraction, the flow's pick for ``bist_en``
(``u_selector/cand_data[85]``) was clocked about 0.09 ns before a pick made on that extraction, so its
clock-gate enables (a buf_1 driving eight of them) met setup by 0.06 ns in the third round's timing and missed by
0.023 ns at sign-off. The round then sizes for setup (0.05 ns margin, sizing and pin swaps only) and
repairs hold (0.1 ns margin, with the port margin of step 5 counted from the new budgets): on run 36's
third-round database it read -0.026 ns and -0.009 ns, as sign-off did, sized one cell to +0.086 ns and put
in 23 hold buffers, 182 nets to route again (a trial of the round at three threads, stopped in its detailed
route).

Ahead of its repairs the fourth round also swaps each port-chain and clock-pin buffer whose loads are slower
than 0.12 ns at the typical corner for a buf_8 (``ECO_CLOCK_DRIVERS``, ``eco_clock_drivers`` in
``flow/eco_lib.tcl``); a swap keeps the nets' wires. In run 39 a buf_2 at the end of a port chain drove the
clock-pin buffers of four BIST pin registers over 480 um, at 0.325 ns at the typical corner, and those
registers were clocked 0.660 ns after the mean at the slow corner, over the 0.5 ns port bound. Its incremental
global route allows congestion, since in run 39 it stopped on GRT-0116 after one resized cell and nine hold
buffers; the detailed router and sign-off's checks judge the result. On run 39's third-round database the
round then swapped three such buffers and gave 0.312 ns of port skew (runs/r39_make_signoff.rst).

The second round's own figure is not to be trusted on the paths it touches. The resizer estimates every net
at a gate that it sizes or whose pins it swaps from Steiner trees again, and the routed wires of those nets
stay as they were. In run 24 a pin swap on ``u_sequencer/_691_`` took the three nets at that gate from
sign-off's extraction to the estimate, 6, 9 and 4 fF lighter, and the round read the table gate's enable at
+0.112 ns where the routed database kept -0.021 ns (runs/r24_eco2_estimate.tcl, runs/r25_release.rst).
Only the sign-off run after the round decides; the round does not yet time its changes again on the
extracted wires before it routes them.

The flow's final report and GDS steps run on the result (``build/flow/results/ihp-sg13g2/tpp/eco``),
which is what the sign-off run judges. Tool limits that shaped it: after ``extract_parasitics`` in a
session, the detailed router cannot read the wires back (DRT-1010, non-orthogonal wires, seen on a small
block), so no extraction runs before the database is written; an incremental global route started on a
loaded database holds only part of the routes, so rebuffering stops (RSZ-0074); a repair inside the
incremental window overran an edge's usage (GRT-0228, run 13); a second global route of every net gave the
changed nets guides that the detailed router could not meet around the wires that stay (201 faults after
13 passes, run 17); and OpenROAD reads a script as it runs it, so ``flow/eco.tcl`` must not be edited
while a round is in its first session.

Clock tree
----------

``clk`` enters on the north edge, in the gap between the readout and candidate pins, about 500 um above the
middle of its sinks. ``pclk`` enters on the west edge under the column, beside the APB front end. The tree is
built by the flow's tree builder with its settings given as flags in ``flow/config.mk``:

======================================  ==========================================================
setting                                 reason
======================================  ==========================================================
leaf clusters of 8 sinks, 60 um across  the library's fan-out limit of 8 holds on clock nets too
a trunk buffer every 200 um             a buffer drives 200 um of clock wire in a few picoseconds,
                                        so closer buffers add only their own delay
buf_4 at the leaves, buf_4 or buf_8     no inverters, so both edges keep their duty cycle; with buf_16
above, a buf_16 root                    allowed the builder took it for nearly every cell (run 26)
no latency balancing, no dummy loads    the balancer put 126 buf_16 on the free-running tree ahead of
                                        the gates (run 26)
no tree under a gate of eight           the gate drives its registers directly, a gate delay after
registers or fewer                      the free registers (``flow/pre_cts.tcl``)
no clock net over fan-out 8             nets left wider are split by position (``flow/post_cts.tcl``)
buf_2 chains ahead of early port        sign-off holds port registers within 0.5 ns of the mean clk
registers, to 0.15 ns under the mean    latency, which the gated trees pull late
                                        (``flow/port_balance.tcl``)
no tree buffer over an SRAM             the only layer over an SRAM is Metal5
======================================  ==========================================================

From release 1.1 on, 151 gates stand in the tree, and a register behind a gate with a tree of its own is
clocked up to 1.4 ns after the free registers (runs/r26_clock_gates.rst, which also gives the tree's figures
for the current RTL). The port registers on the free tree then arrive early against the mean clk latency:
run 27 read port skew of 0.864 ns at the slow corner on its routed database. After the tree, each clock net
with a port register more than about 0.2 ns under the mean gets a chain of buf_2 in front of those
registers, one stage for every 0.105 ns that its earliest one lacks. In the tree stage of a trial on run 27's
placement (the flow's own timing, slow corner, placement parasitics) that took 251 buffers on 106 nets and
brought the worst port register from 0.984 to 0.329 ns off the mean. The stage's repair then ended at setup
-0.64 ns with 805 hold cells (run 27: -0.78 ns, 726 cells). The clock nets then lose the non-default
rules that the tree builder gives them, because one of them stopped the global router with those chains
in place (GRT-0183); the trial passed global route with no overflow and setup +0.015 ns. The rest of this section describes release 1.0's tree. Each SRAM is the only sink of
its own clock gate, which sits next to the macro, so the tree builder treats the gate as a sink whose subtree
adds the gate's delay. The capture registers of each SRAM hang on the
ordinary register tree. ``scripts/clock_report.tcl`` (``make clock-report``) gives the insertion delay at
every sink by kind, and each SRAM's clock pin against the mean of its capture registers, because the
sign-off command counts only registers. The processing units have one gate each, which
``flow/pre_cts.tcl`` moves to the centre of its registers before the tree is built, so that the tree reaches
each gate late and builds only a short branch below it. For the tree of run 22's trial a10, which has the
settings of the final flow (slow corner, placement parasitics):

=================================  ======  ========  ========  ========
sinks                              count   min ns    mean ns   max ns
=================================  ======  ========  ========  ========
clk registers on free branches     3,653   1.929     2.090     2.323
clk registers behind clock gates   3,649   1.846     2.087     2.206
clk SRAM clock pins                6       1.945     2.039     2.158
pclk registers                     91      0.587     0.598     0.611
=================================  ======  ========  ========  ========

Each SRAM's clock pin arrives between 0.244 ns before and 0.084 ns after the mean of its capture registers.
The clock gates' inputs arrive between 0.76 and 1.68 ns, so a processing gate stands 0.4 to 1.3 ns before its
registers instead of the 2.2 ns of run 18's single gate. The tree trials are in runs 20 and 22.

In run 13's tree, 26 nets reached some loads with over 0.25 ns of slew at the slow corner after routing,
nearly all level-7 nets that run down the west street around the event-buffer SRAMs; they cause the
port-skew and clock-slew misses of run 13 (signoff/pending). The builder still moves H-tree branch points
that fall on the column into the street, so the tree above keeps 51 cells there, and one level-7 net feeds
channel B's read-data registers from the street.

The builder still counts a tree net's wire straight across an SRAM. In runs 23 and 24,
``clknet_7_36_0_clk_regs`` has its driver north of EB0 and three loads south of it, and the router takes it
round the west street (1.3 mm for 0.45 mm between the pins, 300 ps at its far loads at the typical corner);
``clknet_5_14_0_clk_regs`` runs the same way. The repair round puts a buffer beside a register or SRAM clock
pin on such a net, which brings the pin's slew under the limit, but the detour and its delay stay.

After the tree the SDC is read again with ``::clock_tree_built`` set, so the port budgets count from the
mean arrival at the registers, and setup and hold are repaired from there.

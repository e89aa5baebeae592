=================================================
Run 33: spares in the base and a trial of the ECO
=================================================

Run 33 is ``make signoff`` on a clean clone of commit 2a573c3, the first base with spare gates
(``flow/spares.tcl``), at 12 threads. Its flow step passed. The run was stopped during its first repair round,
once the release run (run 34) had started from a later commit whose base inputs are the same, because the two
runs shared the machine and the release run is the one that counts. Its flow's database served as the start
of a trial of the metal-only ECO (``make eco-metal`` of commit c36a47e at 3 threads, with
``METAL_SOURCE`` set to the flow's own ``base`` variant). The trial's setup slack is that of a database before
the repair rounds, so only its function, frozen-layer and routing results count.

Spares
======

``flow/spares.tcl`` placed 29 clusters after the first resize::

    spares: 609 gates and diodes in 29 clusters, 174 tie cells
    spares: farthest register outside the event-buffer column 248 um from a cluster (u_hit_lane1/u_divider/stage3_divisor\[8\]$_DFF_PN0_)
    spares: farthest register in the event-buffer column 565 um from a cluster

The routed database has 55,176 logic cells besides them, so the 551 spare gates are 1.0% of the logic cells.
Legalisation spread clusters 1 and 24 over about 110 um, where the rows near their points were full. The
flow took 41 minutes (placement 4.5, detailed route 27) on a machine shared with the trial runs below.

The kit's density rules on this base's GDS (``make density-report``) gave the densities quoted in
doc/integration.rst (Fill): every metal layer below its minimum, TopMetal2 at 0%, as a block without fill
must be.

The first repair round's detailed route on this base took 51 minutes and started from 9,922 violations
(run 31's round took 21 minutes in all), and then found 28 antenna nets. The base's placement differs from
release 1.1's wherever the spares took sites, so its repair differs too. The round had not finished when
the run was stopped.

ECO trial
=========

``flow/eco_metal.tcl`` took 21 spares by query and marked 91 nets for routing: the 23 new nets, the 48
count-register outputs, the three clock-gate enables, the two ``decision_ignored`` nets and 15 tie nets::

    eco_metal: spare_9_nand4_1_0 (sg13g2_nand4_1) at 165.5 um from its target
    eco_metal: spare_1_nor4_1_0 (sg13g2_nor4_1) at 145.1 um from its target
    eco_metal: spare_24_nand4_1_1 (sg13g2_nand4_1) at 354.6 um from its target
    eco_metal: 21 spares used
    eco_metal: guides of 56348 nets restored

The choice is greedy, counter by counter. OVERRUNS and PRETRIG_IGNORED took the NAND4s of clusters 1, 9, 17
and 23, so DECISION_IGNORED's came from clusters 10 and 24, 350 um from its registers.

The first detailed route (11 min 27 s) started from 780 violations and ended with none, but four nets broke
the antenna rule at spare inputs at the far end of the long new wires (``spare_23_a21o_1_0/A1`` and three
NAND4 inputs of clusters 24). ``flow/eco_metal_route.tcl`` then stopped, as written, because the flow's own
repair would have added diodes. The script was changed to wire the nearest free spare diode to each failing
net and route again (commit c36a47e). On the routed database that round took four diodes (clusters 23, 24 and
9) and left no antenna violation::

    eco_metal: round 1, spare_23_antennanp_0 on decision_ignored\[1\] beside spare_23_a21o_1_0
    eco_metal: round 1, spare_9_antennanp_1 on u_config/decision_ignored_count\[7\] beside spare_24_nand4_1_0
    [INFO ANT-0002] Found 0 net violations.

``signoff run signoff/tpp_eco.toml -D flow=... -D base=base --only lock,design,frozen,equiv,gatesim,structure,goals``
on the result::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  structure    7 of 7 items passed, 23 s
    PASS  equiv        6 of 6 items passed, 49 s
    PASS  frozen       4 of 4 items passed, 79 s
    PASS  gatesim      22 of 22 items passed, 262 s

The frozen check counted 0 cells added, removed, resized or moved, and 148 nets rerouted: the 91 changed
nets, the four antenna nets with their tie nets, and about 50 neighbours that the detailed router moved. The
goals check failed only because the ``--only`` list left out the checks that measure the other goals.
Equivalence proved the edited netlist against the synthesis of the patched RTL, and the saturation run passed
on both gate netlists from all four start states.

``runs/r33_spares.png`` (``make spare-picture``) shows the 29 clusters (blue), the 25 spares that the trial
used (orange) and the new wires.

What went unchecked here: timing, power, DRC and LVS of the trial, which was built on an unrepaired base.
Run 34 signs off both.

=====================
Run 37: release 1.2
=====================

Run 37 is ``make signoff`` from scratch on a clean clone of commit fe4ebd5, with ``build/`` a link to an
empty cache folder, the flow and the repair rounds at 12 threads and the sign-off runs at 8 jobs. It started
at 05:01 UTC and ended at 07:29 (148 min). For part of that time it shared the machine with run 38's second
trial (three threads), a CI rehearsal, and, from 07:04, the base's ``--record`` run at 4 jobs. 26 of its 27
steps passed::

    signoff steps: 26 passed, 1 failed
    SIGNOFF FAIL tpp (not signed off): 29 passed; failed: slack, record; not applicable: frozen, levels, faults
    SIGNOFF OPEN tpp_eco (not signed off): 31 passed; open: record; not applicable: levels, faults

The base's two failed items are the ones that a release retires: ``slack`` failed only on the pending row
``tpp:slack`` (``nothing fails under the pending row tpp:slack: remove the row``), and ``record`` on
``excepted_endpoints``, 15,362 against the 15,372 recorded for release 1.1. The ECO's one open item was its
pending row ``tpp_eco:record``, since the ECO configuration had no recorded figures.

Then, on the same databases and in the same clone:

- The row ``tpp:slack`` was removed, and ``signoff run signoff/tpp.toml -D variant=eco4 --record -j 4 --out
  build/signoff/record`` (17 min, beside the ECO part of ``make signoff``) wrote the base's figures to
  runs/signoff.csv: ``SIGNOFF PASS tpp: 30 passed; not applicable: frozen, levels, faults, record``.
- ``signoff run signoff/tpp.toml --release -D variant=eco4 -j 4 --out build/signoff/release`` (16 min) gave
  ``SIGNOFF PASS tpp: 31 passed; not applicable: frozen, levels, faults``.
- ``signoff run signoff/tpp_eco.toml -D base=eco4 --record -j 8 --out build/signoff/eco-record`` (11 min)
  wrote the ECO's figures to runs/signoff.csv and ended ``SIGNOFF FAIL`` on one item only, that nothing
  failed under the pending row ``tpp_eco:record`` any more; the row was removed, and signoff/pending is empty.
- ``signoff run signoff/tpp_eco.toml --release -D base=eco4 -j 12 --out build/signoff/eco-release``
  (10 min) gave ``SIGNOFF PASS tpp_eco: 32 passed; not applicable: levels, faults``.

Release 1.2 is fe4ebd5 with this run. The commits after it add records, documents and review rows,
``runs/r38_eco_step_first.patch`` (not applied), and the runs/signoff.csv and empty signoff/pending that the
release steps above wrote; they change no input of ``make``'s build.

Report excerpt, the release runs' verdict lines (the other groups passed as well; N/A: ``frozen`` in the
base, whose configuration freezes nothing; ``levels``, no hardened block; ``faults``, none listed)::

    base (signoff/tpp.toml):
    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 118 s
    PASS  bench        14 of 14 items passed, 155 s
    PASS  slack        39 of 39 items passed, 215 s
    PASS  lvs          11 of 11 items passed, 548 s
    PASS  clocks       16 of 16 items passed, 731 s
    PASS  power        4 of 4 items passed, 755 s
    PASS  drc          3 of 3 items passed, 904 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tpp: 31 passed; not applicable: frozen, levels, faults

    ECO (signoff/tpp_eco.toml):
    PASS  bench        15 of 15 items passed, 22 s
    PASS  slack        39 of 39 items passed, 104 s
    PASS  equiv        6 of 6 items passed, 116 s
    PASS  frozen       4 of 4 items passed, 209 s
    PASS  power        4 of 4 items passed, 268 s
    PASS  gatesim      22 of 22 items passed, 294 s
    PASS  lvs          11 of 11 items passed, 553 s
    PASS  drc          3 of 3 items passed, 569 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tpp_eco: 32 passed; not applicable: levels, faults

Base
====

==============================  ===========  ===================================================================
step                            time         result
==============================  ===========  ===================================================================
flow                            1,925 s      detailed route 1,064 s, 0 violations, stage checksum
                                             c79c2bb33083cf0f9d1e (equal to run 36's); no global-route
                                             overflow; 672 spares and diodes in 32 clusters, 192 tie cells
first round                     17.5 min     sign-off's extraction of the flow database: -0.558 ns (11
                                             endpoints, filter lane 0's ``ped_sample``); 671 port registers;
                                             repaired to +0.066 ns, routed +0.128 ns in the round's timing
second round                    17.5 min     sign-off's extraction of the first round: -0.310 ns (11
                                             endpoints); sizing and swaps to +0.068 ns; 44 nets routed again
third round                     17.5 min     sign-off's extraction of the second round: -0.250 ns; the skew
                                             step put 3 or 4 buf_2 in front of each of the eleven
                                             ``ped_sample`` clock pins of filter lane 0, to +0.063 ns
fourth round                    12.7 min     port budgets set again on sign-off's extraction of the third
                                             round: -0.026 ns (``bist_en`` to BIST pin gate 14) and hold
                                             -0.009 ns, as run 36's sign-off read them; one cell sized, 23
                                             hold buffers, to +0.086 ns and +0.075 ns; 182 nets routed again,
                                             +0.240 ns and +0.091 ns in the round's own timing after routing
views, sign-off run             16 min       views, ``views-check`` and its self-test passed; sign-off below
project's checks                6 min        power breakdown, floorplan, power sources, both clock reports,
                                             scan shift and four-state simulation with their self-tests
==============================  ===========  ===================================================================

The rounds up to the third gave the same figures as run 36's, step for step.

ECO
===

``make eco-sources`` and ``make eco-synth`` (1 min): the patched RTL synthesises to 45,812 cells (base
45,739). ``make eco-metal`` on the fourth round's database (11 min) took 33 spares and changed the pins of
110 nets, tie nets among them:

========================  ====  ==============================================================================
kind                      used  where
========================  ====  ==============================================================================
nand4_1                   12    clusters 17 (2), 25 (2), 1 (2), 9 (2), 29 (2), 23, 31
nor4_1                    3     clusters 17 (DECISION_IGNORED), 25 (OVERRUNS), 1 (PRETRIG_IGNORED)
nor2b_1                   4     the three gate enables and DECISION_IGNORED's step bit 1
a21o_1, and2_1            1, 1  DECISION_IGNORED's step bit 0 and full flag, cluster 17
buf_8, buf_2              7, 5  on the new nets longer than 100 um whose driver's cluster had a free buffer
                                within 80 um; four such nets had none and stay unbuffered
antennanp                 0     no antenna fault after the route
========================  ====  ==============================================================================

Detailed routing of the changed nets took 354 s, with 0 violations and 0 antenna faults; no instance was
added, removed, moved or resized. ``doc/spare_map.rst`` is generated from this database (``make spare-map
SPARE_RUN="run 37"``), and ``runs/r37_spares.png`` shows the clusters and the spares used (``make
spare-picture``).

Sign-off
========

==============================  =================================  =================================
figure                          base (signoff/tpp.toml)            ECO (signoff/tpp_eco.toml)
==============================  =================================  =================================
setup, slow                     +0.0733 ns, filter lane 0's        +0.0720 ns, the same path
                                ``raw_sample[5]`` to
                                ``lin_sample[4]``
setup, typical / fast           +1.285 / +1.924 ns                 +1.285 / +1.924 ns
counters' own paths, slow                                          +0.157 ns (DECISION_IGNORED),
                                                                   OVERRUNS +3.61 ns, PRETRIG_IGNORED
                                                                   +2.75 ns; gate enables +1.43,
                                                                   +2.70, +3.19 ns
hold, slow / typical / fast     +0.300 / +0.163 / +0.087 ns        +0.300 / +0.163 / +0.088 ns
recovery, removal               +3.364 ns, +0.210 ns               +3.361 ns, +0.210 ns
shift mode, slow                setup +2.928 ns, recovery          the same
                                +3.589 ns
output budgets                  setup +1.434 ns, hold +0.197 ns    the same
port skew, clk                  0.394 ns slow, 0.229 typical,      0.394 / 0.229 / 0.141 ns
                                0.141 fast; pclk 0.010 ns
clock-pin slew, typical         117.7 ps                           117.7 ps
power, workload, typical        **35.932 mW**                      **35.937 mW**
static drop                     VDD 0.096%, VSS 0.758% (9.09 mV)   VDD 0.096%, VSS 0.758% (9.10 mV)
DRC, LVS, antenna, routing      clean; LVS 204,583 instances,      clean; the same counts
                                57,626 nets, 726 ports
equivalence                     7,399 registers and 296 outputs    the edited netlist against the new
                                against the synthesised netlist    RTL's synthesis: the same counts
bench, gate simulation          14 runs; 20 gate runs              15 runs (``saturation`` added); 22
frozen, goals                   not applicable                     base layers, pins, pin order, outline
                                                                   0 changes; 0 cells added, removed,
                                                                   resized, moved
cell area, cells, wire          986,311 um2; 57,322 placed;        the same; 4.190 m
                                4.176 m
==============================  =================================  =================================

The counters' own paths are from an OpenSTA session on the ECO sign-off run's slow extraction with
``constraints/func.sdc``, as in run 38. Clock insertion at the slow corner (``make clock-report-final``):
registers on free branches 1.434 to 2.629 ns (mean 1.719), behind clock gates 1.981 to 3.088 ns (mean
2.740), SRAM clock pins 1.626 to 2.296 ns; 1,952 clock-tree buffers.

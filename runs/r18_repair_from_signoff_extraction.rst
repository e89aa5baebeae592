==========================================================
Run 18: make signoff with the repair round of run 17
==========================================================

Commit 64a19f3 (the repair settings of 9f4ef16, and signoff/pending from run 17's ``eco11``), in run 16's
clone after ``git pull``, then ``make signoff`` as one command. Make found the flow's stages up to date
from run 16's clean build (the pull changed none of their inputs; only the GDS merge was redone), and ran
the repair round with its new defaults (``ECO_TREES=reset``, ``ECO_SIGNOFF_SPEF=1``,
``ECO_MATCH_FOOTPRINT=0``, ``ECO_SKIP_BUFFER_REMOVAL=1``, global-route estimate, 4 threads), the sign-off
run and the project's own checks.

.. image:: r18_routed.png
   :width: 600

Repair round
============

The round's netlist has the same MD5 sum as run 17's ``eco11`` (38ae28cface3a481f9ac60eebe6b4d88), run on
the same routed database at the same thread count, and went through the same router violation counts
(14,549 at first, 0 after 7 passes; three antenna rounds, which left one net). It took 91 minutes, 4 of
them in ``signoff run --only parasitics``. The round sized 1,288 reset-tree buffers up to buf_4, repaired
slew, capacitance, setup and hold, and routed 2,494 nets again.

Sign-off
========

``make signoff`` ended:

::

   FAIL  record       16 of 17 items passed, 0 s
   SIGNOFF FAIL tpp (not signed off): 24 passed; failed: record; open: antenna, slack, clocks, electrical;
   not applicable: lock, frozen, rebuilt, levels, faults

   fail setup_slack_ns | -1.0346, recorded as -1.2641 (within 0.15)

runs/signoff.csv still held run 13's figures. ``signoff run signoff/tpp.toml --record`` on the same
database, in the same clone, wrote run 18's figures to runs/signoff.csv (committed with this record) and
gave, in 15 minutes at 8 jobs:

::

   SIGNOFF OPEN tpp (not signed off): 24 passed; open: antenna, slack, clocks, electrical; not applicable:
   lock, frozen, rebuilt, levels, faults, record
 ``make signoff`` printed ``signoff steps: 11 passed, 1 failed`` (the sign-off
step, on the record check) in 114 minutes: every other step passed, the floorplan targets, the power
sources, the clock report, the scan shift simulation of the final netlist and its self-test, the
four-state simulation and its self-test, the views and their self-test.

======================================  ========================  ========================
figure                                  run 13 (and run 16)       run 18
======================================  ========================  ========================
setup, func, slow                       -1.264 ns, 581            -1.035 ns, 326
total negative setup slack, slow        -147.6 ns                 -85.4 ns
setup, typical / fast                   +0.849 / +1.663 ns        +0.607 / +1.541 ns
recovery, func / shift, slow            -0.843 / -0.578 ns        met
hold, slow / typical / fast             +0.130 / +0.054 / -0.023  +0.122 / +0.050 / +0.003
port skew, slow / typical               0.620 / 0.507 ns          0.573 ns / met
clock-pin slew, typical                 581 ps                    586 ps
slew / capacitance pins over, slow      17 / 28                   20 / 14
antenna                                 0 nets                    1 net (ratio 277, limit 200)
cell area                               1,002,086 um2             1,011,880 um2
utilization after routing               71.1%                     71.6%
power, typical, workload                76.36 mW                  76.38 mW
IR drop VDD / VSS                       0.85% / 0.55%             0.88% / 0.52%
DRC (main rules), LVS                   clean                     clean
======================================  ========================  ========================

The open items, by unit and cause, are the rows of signoff/pending. The setup misses are now led by the
fit register file (234 endpoints, -0.57 ns) and the event buffer's readout registers from ``ro_ready``
(34, -1.035 ns); the processing clock gate's enable, the worst path of run 13, is at -0.60 ns.

Not done in this run
====================

- A clean clone at this commit was not built from scratch; run 16 built the same flow inputs from a clean
  clone, and make reused those stages here.
- The kit's extra DRC rules were not run (``extra_rules = false``).
- The one antenna net, the SRAM pin slew and capacitance misses and the scan-port buffers have no repair
  step yet; a second repair round stops in the resizer (RSZ-0074, run 17).

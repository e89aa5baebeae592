=================================================
Run 13: routed with 0.05 on Metal5, first ECO
=================================================

Commit 8f83150, on a new machine at 12 threads: ``make finish`` from run 12's tree database (the stages
before global route are those of run 12, whose inputs the later commit did not change), then ``make eco``
at 6 threads (first attempt at 8f83150, second after the ordering fix below, as committed in 4ca79a8) and
``signoff run signoff/tpp.toml -D variant=eco --record``, which wrote runs/signoff.csv. A second sign-off
run of the same database with signoff/pending updated (commit 4ca79a8, bench of 3820f95) gave the verdict
below. The steps of ``make signoff`` were run one by one in this order, on a build folder that started
empty, and not as one ``make signoff`` command.

.. image:: r13_routed.png
   :width: 600

Flow
====

========================  ===========  ==================================================================
stage                     time         result
========================  ===========  ==================================================================
synthesis                 1 min        48,179 cells; ``sb_taken`` now has its own register
placement                 5 min        repair to -0.37 ns at its 0.3 ns margin, ideal clocks
clock tree                2 min        2,176 buffers, fan-out 8 at most
global route              16 min       0 overflowed tiles; repair to -0.64 ns; 125 hold buffers; 0 antennas
detailed route            52 min       0 violations; 58 diodes in two antenna rounds
fill and final report     3 min
post-route repair         44 min       see below
========================  ===========  ==================================================================

Post-route repair
=================

The first attempt stopped in the incremental global route after the repair:

::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (1, 93) usage=65535 limit=3400

The repair had run inside the incremental window. The flow's own global route step runs its repairs
outside it and opens the window only around legalisation, and ``flow/eco.tcl`` now does the same. The
second attempt, from the final report's SPEF (figures of the ECO session, slow and fast corners, nominal
RC):

======================================  ===========  ===========
figure                                  before       after
======================================  ===========  ===========
worst setup slack                       -2.107 ns    -0.847 ns
total negative setup slack              -550.5 ns    -33.3 ns
setup endpoints failing                 1,494        230
worst hold slack                        -0.090 ns    +0.042 ns
slew / capacitance violations           131 / 59     17 / 9
======================================  ===========  ===========

The round inserted 110 buffers for slew and capacitance, resized 110 cells and inserted 30 buffers for
setup, added 7 hold buffers, and routed 795 nets again (5 router iterations to 0 violations, then two
antenna rounds).

Sign-off
========

The first run, without the pending rows for this run's misses:

::

   PASS  lock, design, size, bench, structure, placement, grid, antenna, coverage, crossings, equiv, macros,
         parasitics, corners, sdc, constrained, exceptions, gatesim, power, ir, mutants, rtl, lvs, drc, goals
   OPEN  electrical   17 slew and 28 capacitance misses at the slow corner; worst u_bist/_406_/A 2.744 ns
   FAIL  slack        setup -1.264 ns (581 endpoints), u_bist/bist_on to u_proc_gate/u_cell/GATE
                      recovery -0.843 ns (func, 535 endpoints), -0.578 ns (shift, 127), reset tree
                      hold -0.023 ns at the fast corner, bist_din[59] to u_bist/sram_din[59]
   FAIL  clocks       port skew 0.620 ns (slow), 0.507 ns (typical): u_bist/bist_dout[56] at 3.428 ns,
                      mean 2.807 ns; clock-pin slew 581 ps (typical) at u_event_buffer/u_eb3/rdata[0]
   SIGNOFF FAIL tpp (not signed off): 26 passed; failed: slack, clocks; open: electrical

The second run, with signoff/pending listing every miss above:

::

   SIGNOFF OPEN tpp (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen,
   rebuilt, levels, faults

Its mutation check caught 27 of 30 mutants (18 of 20 in control logic); the survivor that the first run
found in the new ``sb_taken`` register is caught by the bench since commit 3820f95. The five that survive
(``stage1_saturate`` stuck at 0 in the divider, ``select_valid`` and ``sum_valid`` without reset,
``rd_start`` stuck at 1 in the event buffer's read-buffer load, ``filter_active`` left out of
``tag_active``) were each argued to change no output for any legal input: the divider's digits already
give 127 where it would saturate, the two registers without reset reload or feed only reset logic before
they matter, the read buffer's head does not change before ``rd_start``, and a row keeps ``adc_active`` or
``crosstalk_active`` high whenever ``filter_active`` is. Run side by side with the design in the bench's
nine programs at two seeds, none of them changed an output pin. No test was added for them.

The project's own checks on the repaired database all passed: the floorplan targets (utilization 0.5618
at floorplan, 0.7101 now, aspect 2.005, pin sides, eight chains holding all 7,294 scan flops), the feed
points, the clock report, the scan shift simulation (every chain, none inverting) and its self-test, the
four-state simulation (13 outputs, 411 samples, none unknown) and its self-test, and the views with their
self-test (after the parasitics check learnt to skip outputs that drive nothing).

DRC (main rules, extra rules off) and LVS are clean. Static drop 10.2 mV (0.85%) on the worst rail, power
76 mW in the workload. ``sb_taken`` no longer misses its budget, nor does the typical-corner hold.

Diagnosis
=========

- Sign-off reads 0.42 ns more setup slack away than the ECO session: it times the slow corner with 1.12
  times the extracted capacitance, and the repair's estimate of the nets it changed was optimistic.
- The worst setup path is a clock-gate enable. The processing clock gate sits 0.74 ns into the tree, so
  its enable from ``bist_on`` through the sequencer's ``take`` logic has 2.2 ns less than a register path,
  and it runs through chains of buf_1 and buf_2 fan-out buffers.
- The recovery misses run from the reset synchroniser through ten levels of buf_1 and buf_2 fan-out
  buffers (up to 1.4 ns of slew on a buf_2 driving 438 fF). The timing repair does not take recovery
  paths.
- 26 clock nets reach some of their loads with over 0.25 ns of slew at the slow corner, nearly all
  level-7 nets that run down the west street around the event-buffer SRAMs. One of them
  (``clknet_7_44_0``, 564 fF) makes a leaf buffer 0.85 ns slow, and its registers hold the BIST read
  word, which is why they are 0.62 ns after the port registers' mean. Another
  (``clknet_7_43_0``) ends directly on ``u_eb3/rdata[0]``, the 581 ps clock pin.

Fix
===

The second round (run 14) sizes every buf_1 and buf_2 on the reset trees up to buf_4, puts a repeater at
the far loads of each of those 26 clock nets, and repairs with a setup margin of 0.4 ns.

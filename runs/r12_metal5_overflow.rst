==============================================
Run 12: global route overflow on Metal5
==============================================

Commit 6c1f1d2, ``make finish`` at 12 threads on a new machine (nothing cached). The commit registers
``sb_taken`` at the top, apart from the sequencer's ``regfile_clear`` with which synthesis had merged it
(run 11's -1.15 ns output miss), and gives slew and capacitance repair a margin of 20% at every stage.
Synthesis, floorplan, placement and the clock tree ran as in run 11 (placement repair to -0.37 ns at its
0.3 ns margin with ideal clocks; 2,176 tree buffers, fan-out 8 at most). The run stopped in global route.

Global route
============

The router's final report, from ``build/logs/flow_r12_grt_overflow.log`` of that run:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          203352        133262           65.53%             0 /  1 /  3
   Metal3          310865        212145           68.24%             2 /  0 /  6
   Metal4          348795        125288           35.92%             0 /  1 /  3
   Metal5          435265        158029           36.31%             4 /  0 / 41
   Total          1298277        628724           48.43%             6 /  2 / 53
   [ERROR GRT-0116] Global routing finished with congestion.

Diagnosis
=========

Every overflowed tile lacked one track. Nearly all are horizontal, in the gcell column at x = 835 to
842 um, between y = 352 and 490 um and between y = 741 and 893 um: the east mouths of the two channels
between the event-buffer SRAMs (EB0 and EB1, EB2 and EB3), where every horizontal route from the logic in
a channel to the core east of the column leaves. The nets there are the event buffer's read word, the
BIST's write data and the channel registers' clock nets. Metal5, the layer that carries those routes, is
only 36% used over the die, so its adjustment of 0.15 cost capacity where nothing else needs it.

Fix
===

Metal5's adjustment is 0.05 (``flow/global_route.tcl``); Metal2 to Metal4 keep 0.5, 0.4 and 0.15. A trial
global route of this run's tree database (``4_cts.odb``) with 0.05 gave no overflow (Metal5 at 32.4%),
and so did 0.35 on Metal3 as well (not taken, since Metal3 had no room to spare). Run 13 continues from
this run's tree database with the new setting.

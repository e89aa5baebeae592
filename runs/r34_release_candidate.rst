=========================================================
Run 34: release 1.2 candidate, base setup miss in lane 0
=========================================================

Run 34 is ``make signoff`` from scratch on a clean clone of commit 4031405, with ``build/`` a link to an empty
cache folder and the flow and repair rounds at 12 threads. It started at 21:48 UTC. Its base inputs (rtl/,
flow/ hooks, constraints/, design.json) are those of run 33's commit 2a573c3. The run was stopped at 01:10 UTC, in its second repair round, once the first round had shown the base
missing setup by about 2 ns. Its routed flow database equals run 33's (``5_2_route`` checksum a6b57b96 in
both), though the global route's checksum differed, and its first round repeated run 33's violation counts
pass for pass.

Flow and repair rounds
======================

==============================  ===========  =============================================================
step                            time         result
==============================  ===========  =============================================================
flow                            2,590 s      0 detailed-route violations; checksums equal to run 33's up
                                             to ``4_1_cts``, ``5_1_grt`` differs (3ffccf04 against
                                             f9cf7e16) with the same inputs and thread count
first round                     about 100    detailed route 3,158 s from 9,922 violations, 28 antenna
                                min          nets, a second route for them; in its own timing setup
                                             -1.601 ns after routing (+0.045 ns before), hold +0.055 ns
second round                    stopped      sizing from -2.155 to -1.807 ns in its own timing; stopped
                                             in its detailed route after 48 minutes
==============================  ===========  =============================================================

Run 31's first round of release 1.1 took 21 minutes in all and left -0.170 ns in sign-off's extraction. Here
sign-off's extraction of the first round reads -2.155 ns (the second round's ``eco before``), with 23 setup
endpoints failing, all in filter lane 0, and the second round's sizing reaches only -1.807 ns::

    Startpoint: g_filter[0].u_filter_lane/lin_select[7]$_DFF_PN0_
    Endpoint: g_filter[0].u_filter_lane/ped_sample[2]$_DFF_PN0_
         2    0.063    0.419    0.442    4.288 ^ g_filter[0].u_filter_lane/_10461_/Y (sg13g2_nor2b_2)
         2    0.051    0.795    0.517    5.293 ^ g_filter[0].u_filter_lane/_10463_/Y (sg13g2_o21ai_1)
         2    0.038    0.568    0.577    7.776 v g_filter[0].u_filter_lane/_10510_/Y (sg13g2_nand3_1)
                                        -1.601   slack (VIOLATED)

(first round's routed database, flow's extraction, slow corner). The path is the one that release 1.1 met by
+0.027 ns. Its cells now stand between x = 909 and 1,249 um and y = 11 and 166 um, and the path runs back and
forth across that box: ``_10462_`` at (1198.6, 22.7), ``_10463_`` at (1122.2, 41.6), ``rebuffer10537`` at
(1249.4, 102.1), the capture register at (909.6, 30.2). Three spare clusters stand in the same box: cluster 1
(981 to 1,090 um by 91 to 185 um), cluster 9 (1,261 to 1,322 by 98 to 181) and cluster 24 (1,254 to 1,361
by 15 to 79). Clusters 1 and 24 are the two that legalisation spread over about 110 um because the rows there
were full (run 33). ``runs/r34_spares.png`` shows the clusters over the first round's database.

The cause, as far as this run shows it, is the spare placement: ``flow/spares.tcl`` drops each cluster of 27
cells at its point after the first resize, and the detailed placer then pushes the dense lane-0 logic aside
to make room, which lengthens its nets and crowds its routing (9,922 violations at the start of the first
round's detailed route). The cover counts only registers and ignores how full a bin is. Not yet tried: a
cover that takes only bins with free sites for a whole cluster, or spares placed into the free sites left
after detailed placement, so that no design cell moves for them. Either changes the base and needs a new
base run.

What was not reached: the third round, the base's views and sign-off run, the project's own checks, and
the whole ECO part (``make eco-sources`` to the ECO's sign-off). Neither configuration was recorded or
released, and release 1.1 remains the signed-off release.

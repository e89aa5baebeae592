===================================================
Run 35: spares in free sites, judged after routing
===================================================

Run 35 is the flow alone (``make finish`` at 12 threads, from scratch) with the spares placed after detailed
placement into free sites, every design cell locked while they are legalised
(``runs/r35_spares_free_sites.patch`` on the flow of commit f92db90, committed with this record). It answers
run 34, whose spares were dropped ahead of the detailed placer and pushed filter lane 0's logic apart. The
repair rounds and sign-off were not run.

The spares now follow the repaired placement: 32 clusters, 672 gates and diodes and 192 tie cells::

    spares: 672 gates and diodes in 32 clusters, 192 tie cells
    spares: farthest register outside the event-buffer column 248 um from a cluster (u_hit_lane1/u_divider/stage3_remainder\[8\]$_DFF_PN0_)

No cluster is spread wider than 65 um, against about 110 um for clusters 1 and 24 in run 33.

Setup of the routed flow database, slow corner, sign-off's own extraction (``signoff run --only parasitics``)
read in OpenSTA with the flow's SDC:

==================================  ===============  =================  ===========================
figure                              run 34           run 35             release 1.1 (run 31)
==================================  ===============  =================  ===========================
worst setup slack                   -0.876 ns        **-0.558 ns**      -0.539 ns (first round's
                                                                        start)
total negative slack                -16.05 ns        -5.32 ns
failing endpoints                   50               11
detailed route                      1,585 s          1,126 s            943 s
first detailed-route pass           24,105           23,507
==================================  ===============  =================  ===========================

The worst endpoints are still filter lane 0's ``ped_sample`` registers, as in release 1.1, which the three
repair rounds then took to +0.027 ns. ``runs/r35_spares.png`` shows the clusters over the routed database.

What was not run: the repair rounds, the views, both sign-off runs and the ECO on this base. The change is
committed to flow/ on the strength of this comparison, so the committed base is run 35's and has not been
signed off.

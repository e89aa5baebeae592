=====================
Run 42: release 1.4
=====================

Release 1.4 mends the APB front end's handshake of ``down_seen``: the front end holds ``down_seen`` until the clk
side's answer, ``down_taken``, has come back through a synchronizer in pclk, and raises no request meanwhile
(doc/design_review.rst, DR-51). In release 1.3 ``down_seen`` lasted a time set by pclk edges alone, and when
``presetn`` rose shortly before ``rst_n`` the first access could wait for PREADY until the next reset.

Run 42 is ``make signoff`` from scratch on a clean clone of commit c65f27c, with ``build/`` a link to an empty
cache folder, the flow and the repair rounds at 12 threads and the sign-off run at 8 jobs. It started at 00:48
UTC and ended at 02:35 (107 min), sharing the machine for its first 12 minutes with a CI rehearsal at low
priority. 23 of its 24 steps passed::

    signoff steps: 23 passed, 1 failed
    SIGNOFF FAIL tpp (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

The one failed item is the record: ``excepted_endpoints: 15216, recorded as 15220``, the new crossing's
exception. Then, on the same database and in the same clone:

- ``signoff run signoff/tpp.toml -D variant=eco4 --record -j 12 --out build/signoff/record`` wrote the figures
  to runs/signoff.csv: ``SIGNOFF PASS tpp: 30 passed; not applicable: frozen, levels, faults, record``.
- ``signoff run signoff/tpp.toml -D variant=eco4 --release -j 12 --out build/signoff/release`` gave
  ``SIGNOFF PASS tpp: 31 passed; not applicable: frozen, levels, faults``.

Report excerpt, the release run's lines (every other group passed as well; N/A: ``frozen``, which this
configuration does not use; ``levels``, no hardened block; ``faults``, none listed)::

    PASS  bench        16 of 16 items passed
    PASS  crossings    10 of 10 items passed
    PASS  slack        39 of 39 items passed
    PASS  mutants      2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS tpp: 31 passed; not applicable: frozen, levels, faults

Release 1.4 is c65f27c with this run. The commits after it add the records and documents, the renewed
runs/signoff.csv and the spare map from run 42's database; they change no input of the flow's stages.

Two attempts before it
======================

- At 8fa924e, the ``--early`` sign-off run on the first global placement failed its sdc check: ``instance
  'u_config/reset_seen*' not found``. Synthesis had named the answer's flop after the output port
  (``u_config/down_taken$_DFFE_PN0P_``). That run was stopped; at 90309cb the register is ``down_taken`` in the
  RTL, and the early run and a crossings-only run on the placed database passed.
- At 90309cb, the flow stopped in the global-route stage after 21 minutes: ``[ERROR GRT-0232] Routing
  congestion too high``, in the incremental route after the flow's own repair_timing (72 hold and 30 setup
  buffers). The first, full route had ended with no overflow. A copy of that stage with the incremental route
  allowed to finish showed 9 tiles one track over, 5 on Metal3 and 4 on Metal5, all at x 835-842 um, y 338-490
  um: the east mouths of the channels between the event-buffer SRAMs, where run 12 had overflowed on Metal5.
  A full route of that database with 30 congestion iterations left 3 tiles over with Metal3's adjustment at 0.4,
  3 at 0.38 and none at 0.35. Commit 02868f3 let the flow's incremental routes allow congestion instead; a copy
  of the stage with it stopped after the antenna repair (``EST-0005``: no global routes for the parasitics
  estimate), so c65f27c undoes it and sets Metal3 to 0.35 in the flow and the repair rounds.

Steps
=====

==================  ===========  ======================================================================
step                time         result
==================  ===========  ======================================================================
bench sources       1 s          copy of the locked bench with the saturation and reset-pulse tests
flow                35 min       synthesis 45,869 cells; 551 spare gates and 58 diodes in 29 clusters,
                                 174 tie cells; global route 0 overflow after 12 extra iterations,
                                 incremental routes 8 s each, 1 hold buffer in that stage; detailed
                                 route 1,226 s, 0 violations (stage checksum 5967260406c60d214029)
first round         15 min       sign-off's extraction of the flow database: -0.190 ns; port step:
                                 671 port registers, worst 0.852 ns before, 0.335 ns after
second round        10 min       -0.031 ns at its start
third round         9 min        0 setup and 0 hold endpoints failing after its sizing
fourth round        12 min       port budgets set again; one port-chain buf_2 swapped for buf_8 (loads
                                 at 0.197 ns, typical corner); 21 hold buffers; detailed route
                                 0 violations
views               4 min        views and views-check passed; views self-test passed
sign-off            10 min       30 passed; failed: record
checks              12 min       power breakdown, floorplan targets, power sources, clock reports,
                                 answer reach, scan shift and its self-test, four-state and its
                                 self-test, reset race (3,840 cases) and its self-test, APB timing
                                 (101,600 cases) and its self-test: all passed
==================  ===========  ======================================================================

Sign-off figures
================

From report.json of the ``make signoff`` run; the record and release runs read the same.

- Setup, functional mode: +0.066 ns at the slow corner (``g_filter[0].u_filter_lane/lin_select[5]`` to
  ``ped_sample[8]``), +1.400 ns typical, +1.969 ns fast (``bist_en`` to a BIST pin gate).
- Hold: +0.267 ns slow, +0.134 ns typical, +0.060 ns fast (``u_cluster/hit0_mid[4]`` to
  ``u_hit_lane1/g_queue[3].behind[32]``).
- Recovery +2.351 ns, removal +0.237 ns at worst; output setup +1.137 ns, output hold +0.205 ns.
- Shift mode, with scan_en timed from its pin: setup +2.245 ns at the slow corner (``rst_n`` to a clock-gate
  enable), recovery +2.995 ns, hold +0.060 ns at the fast corner; port skew 0.994 ns (limit 1.2 ns).
- Port skew, functional mode: 0.326 ns at the slow corner (``u_hit_lane1/g_queue[2].behind[7]``), 0.207 ns
  typical, 0.137 ns fast; mean clk latency at the port registers 2.438 ns slow, 0.997 ns fast; clock-pin slew
  116.1 ps at the typical corner (``u_event_buffer/fifo[241]``).
- Workload power 35.755 mW at the typical corner; static IR drop VDD 6.23 mV (0.519%), VSS 3.63 mV (0.303%).
- DRC (590 rules, extra rules left out) 0 violations; LVS 204,901 instances, 57,786 nets and 726 ports, clean;
  antenna, routing (0 of 57,233 nets open), electrical, grid, macros, equivalence passed.
- Crossings: 0 unlisted in either mode; the synchronised group (request, acknowledge, ``down_seen`` and
  ``down_taken``) 4 crossings, the held request data 41, the answer 32, rst_n's and presetn's synchronizers 3 and
  2, the shift mode's reset pins 7,447 (scheme other, not verified).
- Bench 12 runs, gate simulation of all 12 on the synthesized and the final netlist; coverage 99.47% of lines
  and 98.18% of branches; mutants 26 of 30 (18 of 20 in control logic), the same survivors as release 1.3.
- Utilization 70.38%; 57,448 cells placed; wire 4.201 m.

The APB front end
=================

``make apb-timing`` inside the run (528 simulations of the RTL, Icarus, zero delay, two-state)::

    both: rst_n and presetn released from 52 ns apart in either order; three reads
       clk ps  cases  hangs  outcomes
         7500   8352      0  pslverr served served 1292; served served served 7060
        12000   8352      0  pslverr served served 1292; served served served 7060
        75000   8352      0  pslverr served served 1292; served served served 7060
      largest period below the first hang: 80000 ps; first period with a hang: none ps
    apb timing: 528 simulations, 101600 cases, 0 failures
    APB TIMING PASS

(excerpt: the both sweep also ran at 8.5, 10, 15, 25 and 50 ns with the same counts; the ratio sweep's line is
from clk periods of 7.5 to 80 ns in 2.5 ns steps). Its self-test applies
tests/apb_timing/release_1_3_front_end.patch, which gives commit 09aad3e's RTL: ``apb timing: 32 simulations,
8352 cases, 364 failures`` at 12 ns, all hangs. The same sweep of release 1.3's front end at more periods,
``scripts/apb_timing.py --parts both --both-periods 7500,8000,8500,9000,10000,12000 --patch
tests/apb_timing/release_1_3_front_end.patch`` at c65f27c's tree, found no hang at 7.5 to 9 ns, 2 at 10 ns and
364 at 12 ns, each the first read after presetn rose 16 to 47 ns before rst_n.

In the both sweep a read set up at the first pclk edge after ``presetn`` rises, while ``rst_n`` is still low, is
served in 5,344 cases and ends with PSLVERR in 3,520; set up at the second or third edge it ends with PSLVERR.
The interface (Where requests meet, APB access around the rise of ``rst_n``) says that such an access may do
either.

``make answer-reach`` inside the run, on the final database with the sign-off extraction, one corner a run
(M must be positive for the front end never to take an answer left from before a reset)::

    REACH slow A_taken 3.787 setup 0.521 L_taken 0.451 A_mon 0.406 setup 0.322 L_mon 0.453 M 21.418 ns
    REACH typ A_taken 2.130 setup 0.297 L_taken 0.289 A_mon 0.255 setup 0.192 L_mon 0.294 M 23.015 ns
    REACH fast A_taken 1.293 setup 0.170 L_taken 0.198 A_mon 0.168 setup 0.129 L_mon 0.204 M 23.828 ns

No derate is applied there; the margin is more than 21 ns of a 25 ns pclk period.

.. image:: r42_spares.png

The picture (``make spare-picture`` on the final DEF) shows the 29 spare clusters over the placed design,
all free, with the SRAMs in grey.

================================================
Run 41: APB timing around the clk domain's reset
================================================

Run 41 measures, for release 1.3, the clk period bound and the APB outcomes that the specification and the
interface give around the clk domain's reset. It ran on a clean clone of commit 77e427e, whose rtl/ and
constraints/ are those of release 1.3 (9a379d1), with ``build/`` a link to an empty cache folder, at 22:05 UTC
on a 15-core machine with nothing else running:

- ``make apb-timing NUM_CORES=14``: 376 simulations of the RTL (Icarus, zero delay, two-state) in 72 s;
- ``make apb-timing-selftest NUM_CORES=14``;
- ``make crossing-window`` on run 40's final database (the fourth round's ``6_final.odb``) with the release
  run's sign-off extraction, one corner a run.

The clk period bound
====================

After a short ``rst_n`` pulse the front end raises ``down_seen`` for one pclk period, from the third pclk edge
after the pulse to the fourth, and a read set up at the second edge raises its request at the fourth. The clk side
arms only when one clk edge samples ``down_seen`` high and the next samples the request low
(rtl/tpp_config.v, the handshake), so two clk edges must fall inside that pclk period. When they do not, the
request is never served and PREADY stays low until ``presetn`` falls.

The ratio sweep pulses ``rst_n`` for 2, 20, 60 and 200 ns at four offsets from a pclk edge, then sets up three
reads of CTRL one after another from the first to the eighth pclk edge after the rise, at 8 clk phases (16 from
12.1 to 12.9 ns). A read with no PREADY after 60 access cycles counts as a hang. Report excerpt::

     clk ps  cases  hangs
       7500   1024      0
      12000   1024      0
      12500   2048      0
      12600   2048      0
      12700   2048      1
      13000   1024      0
      13500   1024      1
      14000   1024      9
      15000   1024     33
      17500   1024     40
      20000   1024     40
    largest period below the first hang: 12600 ps; first period with a hang: 12700 ps

Every one of the 260 hangs is the first read, set up at the second pclk edge after a pulse that spans no pclk
edge (2 ns, or 20 ns at the first offset). In zero delay two clk edges fit in the pclk period whenever the clk
period is below 12.5 ns. Above that a hang needs the clk phase to fall in a narrow band, so the sweep finds
none at some periods (13.0 ns) and few at others.

The crossing window bounds the same effect on the layout. It takes the latest arrival of ``down_seen``'s rise at
``u_config/u_sync_down/stage1`` with that flop's setup time, and the earliest arrival of the request's rise at
``u_config/u_sync_req/stage1`` with its hold time, each against the clk latency at the flop. Two clk edges must
fit in W, and the clk period may be at most W / 2 less the clock uncertainty, 0.225 ns::

    WINDOW slow A_down 1.003 setup 0.328 L_down 1.382 A_req 1.109 hold -0.399 L_req 1.436 W 25.123 ns clk period at most 12.336 ns
    WINDOW typ A_down 0.622 setup 0.194 L_down 0.867 A_req 0.691 hold -0.219 L_req 0.903 W 25.058 ns clk period at most 12.304 ns
    WINDOW fast A_down 0.414 setup 0.130 L_down 0.581 A_req 0.457 hold -0.133 L_req 0.608 W 25.019 ns clk period at most 12.285 ns

The specification states 0.48 times the pclk period, 12 ns with pclk at 25 ns. That leaves 0.285 ns at the fast
corner and holds for a pclk period of 10.8 ns or more, since the window is the pclk period plus at least 0.019 ns.
The figures come from this layout. Another layout moves them, and constraints/crossings.sdc bounds each crossing
only to 7.5 ns. The bound does not follow from the constraints.

The self-test runs the sweep at 14 ns with the bound set to 14 ns, and the check fails as it must::

    apb_timing rejects a bound of 14 ns: apb timing: 16 simulations, 2048 cases, 16 failures

The other parts of the check were run once, by hand, on two copies of the RTL, each with one line changed.
Neither copy is committed, and the self-test does not run them:

- ``tpp_domain_monitor`` giving ``stage2`` as its view, one pclk edge early: a read set up at edge 0 right after
  another read is served (ratio sweep at 7.5 and 12 ns only: ``64 simulations, 8160 cases, 160 failures``, all
  160 in the release part);
- the front end's refusal from IDLE going through WAIT: every refused read takes one more wait state (ratio
  sweep at 7.5 ns only: ``48 simulations, 6112 cases, 288 failures``, 128 in the held part and 160 in the
  release part).

These were run after the record's commit, with the failure count by part that scripts/apb_timing.py prints
from the next commit on.

Access outcomes
===============

A read of CTRL is set up at pclk edges -6 to +5 from the rise of ``rst_n`` (0 is the last edge before it), alone
or right after another read, with ``rst_n`` low for 200 ns and rising 0.5 to 22.1 ns after edge 0::

    clk 7500 ps, alone: ... -1:pslverr 0:pslverr 1:pslverr 2:served 3:served 4:served 5:served
    clk 7500 ps, right after another read: ... -1:pslverr 0:pslverr 1:served 2:served 3:served 4:served ...
    clk 12000 ps: the same

In this simulation the first stage of the front end's view always takes the rise at edge 1, so the view rises at
edge 3. When the rise comes just before edge 1, the stage can resolve late. The view then rises at edge 4, and the
outcomes at edges 1 and 2 can be PSLVERR. The interface therefore gives PSLVERR at or before edge 0, either at
edges 1 and 2, and service from edge 3.

With ``rst_n`` held low, every read ends with PSLVERR. It takes one wait state alone or after one idle cycle,
and two when its setup phase begins at the edge that completes another read. This holds at both clk periods
and in all 128 reads.

When pclk stops low for 1 us between transfers, three reads after the restart complete in every case. With no
reset they return the written value. After a 2 ns ``rst_n`` pulse during the stop, or with ``rst_n`` low until
after the restart, they end with PSLVERR or are served, and the last is always served.

Not covered
===========

The sweep runs on the RTL in zero delay. It does not simulate the routed netlist or a synchronizer that resolves
late. The late case is covered by the interface's wording, and the netlist by the crossing window. Only reads and
writes of CTRL are used. The crossing window was read on run 40's database alone.

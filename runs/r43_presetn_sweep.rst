=====================================================
Run 43: presetn pulsed alone, and the clk period bound
=====================================================

Run 43 measures how slow clk may be against pclk when ``presetn`` pulses alone through an APB access, and the
length of an access at each clk period. It ran on a clean clone of commit ea1947f, whose rtl/ is release 1.4's
(c65f27c), with ``build/`` a link to an empty cache folder, from 04:06 to 05:19 UTC on a 15-core machine with
nothing else running::

    python3 scripts/apb_timing.py --out build/presetn --jobs 14 --parts presetn --presetn-step 230 \
        --presetn-phases 8 --presetn-periods 7500,12000,25000,30000,35000,37500,40000,45000,50000,51500,52500,55000

That is 1,440 simulations of the RTL (Icarus, zero delay, two-state) in 73 minutes: at each of twelve clk
periods, five kinds of access (a read of the position-table entry POS[167], of CTRL and of STATUS, a write of
CTRL and of POS[167]), three ``presetn`` pulse widths (0.3, 6.2 and 20 ns) and eight clk phases against pclk, with
pclk at 25 ns. In each simulation ``presetn`` falls at every 0.23 ns from 13 ns after the access's setup edge to a
pclk period after the access's undisturbed end, one case each: the registers are set (CTRL 0x15, CLUSTER
0x30155, FIT 0x116, POS[167] 0x34f8) after a reset of both domains, the access starts, ``presetn`` pulses, and
the master drops PSEL and PENABLE at its fall, holding its other pins or moving PADDR to FIT at once, in turn. A
read of FIT follows, set up at the first to fourth pclk edge after ``presetn`` rises, in turn, and then reads of
CTRL, CLUSTER, FIT and POS[167]. A case fails if the FIT read does not return 0x116, if any register reads
other than its value (a cut write may have written its own register; a completed one must have), if any access
hangs, or if the RTL's assertion on the held request ("APB request changed while the clk domain was taking it",
rtl/tpp_config.v) fires. ``--bound 37500`` made the cases at 37.5 ns and below required; above it they are
counted and reported.

Result
======

Report excerpt (build/presetn/report.txt)::

       clk ps  cases    cut wrong first read register changed        assertion             hang
         7500 112602  84600                0                0                0                0
        12000 125334  98816                0                0                0                0
        25000 175896 136800                0                0                0                0
        30000 197388 162936                0                0                0                0
        35000 212709 173328                0                0                0                0
        37500 223464 186360                0                0                0                0
        40000 235212 191592                0                0                0                0
        45000 264219 225179                0                0                0                0
        50000 293256 254184                0                0                0                0
        51500 294564 257379               50                0               24                0
        52500 297186 268529                0                0                0                0
        55000 306630 282903              403                0              318                0
      largest period below the first failure: 50000 ps; first period with a failure: 51500 ps
    apb timing: 1440 simulations, 2738460 cases, 0 failures
    APB TIMING PASS

("cut" counts the cases in which ``presetn`` fell before the access's completing edge.) No case fails at 50 ns or
below. At 51.5 ns 50 cases fail, at every one of the eight phases and with every kind of access but the table
write: the FIT read returns the cut access's answer. Cases from the logs::

    PRESETN clk_ps=51500 phase=12912 kind=read_pos width=0.3 offset=173.117 setup=1 idle=held: cut first=000034f8 cycles=16 | ctrl=00000015 cluster=00030155 fit=00000116 pos=000034f8
    PRESETN clk_ps=51500 phase=12912 kind=read_status width=0.3 offset=323.767 setup=4 idle=addr: cut first=0000001e cycles=5 | ctrl=00000015 cluster=00030155 fit=00000116 pos=000034f8
    PRESETN clk_ps=51500 phase=12912 kind=write_ctrl width=0.3 offset=324.687 setup=4 idle=held: cut first=00000000 cycles=5 | ctrl=0000002a cluster=00030155 fit=00000116 pos=000034f8

In the first the FIT read returns POS[167]; in the second STATUS; in the third the write's answer (zero), and
the cut write of CTRL took effect, which the specification allows. 52.5 ns has no failure, and at 55 ns 403
cases fail, all table reads; which periods fail depends on how the clk edges fall against pclk's over the case.
In 24 of the cases at 51.5 ns and 318 at 55 ns the RTL's assertion on the held request fired as well: the held
address, data and direction followed the pins again while the clk side was copying the withdrawn request. No case
found a register changed other than by its own cut write.

The cause, read from the RTL (rtl/tpp_apb.v, rtl/tpp_config.v): ``presetn`` clears the request at once, but the clk
side's synchronizer already shows it, so the clk side serves the withdrawn request and answers it some clk cycles
later (a table read one more than a register, through ``pos_read1`` and ``pos_read2``). It is armed again once its
synchronizer shows the request low, and it drops an answer only while the request is low. When the next access
raises its request before the withdrawn request's answer is out, that answer completes the next access. After
``presetn`` rises the front end raises no request until its reset synchronizer and its ``warm``, ``follow`` and
``current`` stages have passed, so the race is lost only when the clk side's cycles outlast that gap.

The bound
=========

The specification now bounds the clk period at 1.5 times the pclk period, 37.5 ns with pclk at 25 ns, where
release 1.4's documents gave three times (75 ns). The first failure above is 14 ns (27%) beyond it. The RTL and
the layout are release 1.4's. Every run of ``make apb-timing`` now runs the presetn sweep at 7.5, 12, 25 and
37.5 ns, where every case must pass, and at 55 ns, reported only, in 1.7 ns steps at four phases; its
self-test asks the sweep to pass at 60 ns and sees it fail with a read of the cut table read's answer, and runs
it at 7.5 ns on tests/apb_timing/ctrl_write_also_cluster.patch (a write of CTRL that also writes CLUSTER),
where it finds CLUSTER changed. At the commit that adds this record, on the same machine with 14 jobs, the
self-test gave::

    apb_timing finds CLUSTER changed: apb timing: 60 simulations, 7635 cases, 1209 failures
    apb_timing rejects a clk period of 60 ns: apb timing: 60 simulations, 21606 cases, 160 failures
    apb_timing rejects release 1.3's front end: apb timing: 32 simulations, 8352 cases, 364 failures

What this run leaves open: it runs on the RTL in zero delay, with pclk at 25 ns only, so the bound is stated as a
ratio by reasoning (in zero delay both clocks' edges scale together) and not measured at another pclk; the next
access is always a read of FIT; the pulse widths are three.

The length of an access
=======================

The same run reports each access's length in pclk cycles, undisturbed, from the edge at which its setup phase
begins to the edge that completes it: alone (after an idle cycle) / right after another access, over the eight
clk phases::

       clk ps      read_pos     read_ctrl   read_status    write_ctrl     write_pos
         7500       7-8/8-9           7/8           7/8           7/8           7/8
        12000      8-9/9-10           8/9           8/9           8/9       7-8/8-9
        25000         12/14         11/13         11/13         11/13         10/12
        30000   13-15/15-17   12-14/14-15   12-14/14-15   12-14/14-15   10-12/12-14
        35000   15-17/17-19   13-16/15-18   13-16/15-18   13-16/15-18      12-14/14
        37500         16/18   14-15/16-17   14-15/16-17   14-15/16-17         13/15
        40000   17-18/19-20   15-16/17-18   15-16/17-18   15-16/17-18         14/16
        45000   19-20/21-22   17-18/19-20   17-18/19-20   17-18/19-20         16/18
        50000         22/24         20/22         20/22         20/22         18/20

doc/interface.rst (APB) gives these up to the bound: about five pclk cycles and six clk cycles.

=======================================================================
Run 28: reset trees sized and port registers balanced in the tree stage
=======================================================================

Run 28 was ``make signoff`` from scratch at commit 8508572: release 1.1's RTL with the reset trees sized
to buf_4 in the tree stage (``flow/reset_tree.tcl``, called from ``flow/post_cts.tcl``) and the port
registers balanced after the tree (``flow/port_balance.tcl``). It was built on a machine that has since
been replaced. Its build folder, reports and logs went with that machine, so no report of this run is
kept. The figures below were read off the run's reports while they existed and written into the commit
messages of 8508572 and 8127afd and into the working notes of the session; they cannot be rebuilt from this
record, only by running the same commit again. The run gave no sign-off after its repair rounds: it was
used to judge the flow step and to develop the port step of the first repair round (8127afd).

Flow step
=========

========================  ===========  =====================================================
stage                     time         result
========================  ===========  =====================================================
whole flow step           5,162 s      run 27: 11,372 s
tree stage                             1,311 reset-tree buffers sized to buf_4, 251 buf_2
                                       in front of early port registers
global route              606 s        no overflow
detailed route            3,450 s      0 violations (run 27: 9,531 s)
========================  ===========  =====================================================

Detailed routing took about a third of run 27's time. The reset-tree buffers are sized before global
routing, so their wires are routed once; in run 27 the first repair round sized the same 1,311 buffers on
the routed database and sent 8,156 nets back to the router.

Sign-off of the routed database before repair
=============================================

``signoff run`` on the flow's routed database (``variant=base``), before any repair round:

==============================  =====================================================================
figure                          run 28, routed database before repair
==============================  =====================================================================
power, workload, typical        **35.32 mW** (run 27: 34.381 mW; goal at most 56 mW)
setup, slow                     -0.406 ns, filter lane 0, ``lin_select[5]`` to ``ped_sample[4]``
                                (run 27: -0.542 ns)
hold, fast                      -0.073 ns
capacitance                     346.1 fF at ``u_bist/sram_din[45]`` (at most 300)
clock-pin slew, typical         455.5 ps at ``u_bist/sram_bm[39]`` (at most 150)
port skew, clk, slow            **0.808 ns** (at most 0.5; run 27: 0.864 ns); 10 of 671 port registers
                                over
==============================  =====================================================================

Power rose by 0.94 mW against run 27, the price of the 1,311 larger reset-tree buffers and the 251 port
delay buffers; the goal keeps 20.7 mW of room.

The port step of the tree stage brought the port registers it found to within 0.33 ns of the mean in the
stage's own timing, but sign-off still read 0.808 ns on ten registers. Two causes were read: the tree
stage's search follows the logic from the ports and leaves out the scan ports, whose chain ends sign-off
counts; and the step only puts delay in front of early registers, so a register that arrives late stays
where it is.

Port step in the first repair round (trial)
===========================================

``flow/eco_ports.tcl`` (commit 8127afd) counts the port registers as sign-off does, the tree stage's 657
and the 14 scan-chain ends (671), puts buf_2 chains in front of those more than 0.35 ns early, and moves
those more than 0.35 ns late to the net ahead of their leaf buffer. A trial of ``make eco`` with the step on
a copy of run 28's routed database gave, in the round's own timing on sign-off's extraction:

==================================  ===========  ==========
round timing, slow corner           before       after
==================================  ===========  ==========
port registers, worst off mean      0.849 ns     0.341 ns
setup after the round's repairs                  +0.021 ns
hold after the round's repairs                   +0.097 ns
nets sent to the router                          1,445
==================================  ===========  ==========

Five registers were moved early and ten late. The trial's database was not routed in detail or signed off.
Run 28's own first repair round, without the step, ended with its routed database (1,368 nets routed
again); its second and third rounds and its sign-off after repair were not run before the machine was
replaced.

What this run leaves open
=========================

- The figures above have no report in the repository; the next ``make signoff`` at 8127afd or later
  replaces them.
- The port step of the first round is judged in the round's own timing only. A moved register keeps
  sign-off's extraction of its old clock wire until the round's routing, and a clock-pin buffer put in by
  the same round afterwards can shift a port register's arrival again.

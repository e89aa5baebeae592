=============================================
Run 36: make signoff with spares in free sites
=============================================

Run 36 is ``make signoff`` from scratch on a clean clone of commit 6ff3a0a (run 35's free-site spares), with
``build/`` a link to an empty cache folder, the flow and the repair rounds at 12 threads and the sign-off
runs at 8 jobs. It started at 02:31 UTC and ended at 04:41 (130 min), alone on the machine. 24 of its 26
steps passed; the two sign-off steps failed::

    SIGNOFF FAIL tpp (not signed off): 29 passed; failed: record; open: slack; not applicable: frozen, levels, faults
    SIGNOFF FAIL tpp_eco (not signed off): 30 passed; failed: slack; open: record; not applicable: levels, faults

Both misses were found here and each led to a change: the base to a fourth repair round (``make eco4``,
commit ee6bf24), the ECO to its choice of spares (commit fe4ebd5). Run 37 is ``make signoff`` with both.

Base
====

==============================  ===========  ==============================================================
step                            time         result
==============================  ===========  ==============================================================
flow                            1,986 s      detailed route 1,112 s, 0 violations; 672 spares and diodes in
                                             32 clusters, 192 tie cells (as run 35)
first round                     17 min       sign-off's extraction of the flow database: -0.558 ns, 11
                                             endpoints (filter lane 0's ``ped_sample``); 671 port
                                             registers; repaired to +0.066 ns, routed +0.128 ns in the
                                             round's own timing, hold -0.004 ns
second round                    14 min       sign-off's extraction of the first round: -0.310 ns (11
                                             endpoints); sizing and swaps to +0.068 ns, routed +0.172 ns
third round                     16 min       sign-off's extraction of the second round: -0.250 ns (11
                                             endpoints, ``ped_sample``); the skew step delayed them by
                                             chains of buf_2 to +0.063 ns, routed +0.209 ns
views, sign-off run             14 min       views and their self-test passed; sign-off below
project's checks                6 min        all passed (power breakdown, floorplan, power sources, clock
                                             reports, scan shift, four-state, with their self-tests)
==============================  ===========  ==============================================================

Sign-off of the third round's database (``signoff/tpp.toml``, variant eco3):

- setup at the slow corner -0.0235 ns, ``bist_en`` to BIST pin gate 14's enable (``GATE`` of
  ``u_bist/g_pin_gate[14].u_gate/u_cell``), 2 endpoints. The path ends in ``fanout10732``, a buf_1 that
  drives eight clock-gate enables (0.766 ns). ``bist_en`` counts from the register nearest the mean clock
  arrival; sign-off took ``u_bist/sram_bm[60]`` (2.501 ns), while the flow's SDC, which the rounds read,
  keeps the register that the flow picked after the tree (``u_selector/cand_data[85]``). On the third
  round's extraction the two were about 0.09 ns apart, so the round read the path at +0.06 ns.
- hold at the fast corner -0.009 ns in both modes, ``u_config/ack_rdata[21]`` to the scan input of
  ``u_bist/sram_bm[33]``, 1 endpoint.
- record: ``excepted_endpoints`` 15,362 against the recorded 15,372; the other figures within their bands
  (power 35.925 mW, cell area 984,840 um2, wire 4.173 m).
- every other check passed: DRC, LVS, antenna, IR drop, clocks, power (35.925 mW), equivalence, gate
  simulation, mutants, the rebuilt abstract and pin order.

``make eco4`` (doc/floorplan.rst, Post-route repair) reads ``constraints/ports_func.sdc`` again on
sign-off's extraction before it repairs. Tried on this database at three threads, the round read -0.026 ns
and -0.009 ns, as sign-off did, sized one cell to +0.086 ns and put in 23 hold buffers; it was stopped in its
detailed route.

ECO
===

``make eco-metal`` on the third round's database: 21 spares used (the same as run 33's trial), 91 nets with
changed pins, detailed route 264 s with 0 violations and 0 antenna violations, and no instance added,
removed, moved or resized. Sign-off of the ECO (``signoff/tpp_eco.toml``, base eco3):

- frozen (base layers, pins, pin order, outline), goals (0 cells added, removed, resized, moved),
  equivalence with the new RTL's synthesis, the patched bench on RTL and on both gate netlists, DRC, LVS,
  antenna, IR drop and the rest: passed.
- setup at the slow corner **-1.243 ns**, ``u_config/decision_ignored_count[6]`` to
  ``decision_ignored_count[15]``, 16 endpoints, all the counter's own bits. The near signal ran through
  ``spare_9_nand4_1_1`` (2.098 ns, 124 fF, a 2.2 ns edge), ``spare_29_nor4_1_0`` (1.954 ns, 58 fF) and
  ``spare_17_a21o_1_0`` (0.776 ns) into the counter's adder. The spares had been taken counter by counter,
  each the free one nearest its own inputs; OVERRUNS and PRETRIG_IGNORED went first and took the NAND4s of
  clusters 17 and 25, the only ones within 150 um of the counters (no cluster lies within 100 um of
  them), so DECISION_IGNORED's NAND4 and NOR4 came from clusters 9 and 29, 410 um apart.
- hold: the base's -0.009 ns at the same scan input.
- power 35.93 mW, wire 4.186 m (base 4.173 m).

The ECO now takes DECISION_IGNORED first, each NOR4 nearest its registers and each NAND4 nearest its
registers and its NOR4, and puts a free buffer of the driver's cluster on each new net longer than 100 um
(``flow/eco_metal.tcl``).

What was not run: ``--record`` and ``--release`` on either configuration.

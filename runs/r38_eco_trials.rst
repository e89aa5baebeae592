==========================================
Run 38: the ECO's spare choice, two trials
==========================================

Run 38 is two trials of ``make eco-metal`` on run 36's third-round database (``METAL_FROM=eco3``, four and
three threads), each followed by ``signoff run signoff/tpp_eco.toml --only parasitics,slack -D base=eco3``
and an OpenSTA session on sign-off's slow extraction with ``constraints/func.sdc`` that reports the worst
path into each counter and each counter's clock-gate enable. They answer run 36's ECO, which missed setup by
1.243 ns at ``decision_ignored_count[15]``.

- Trial A is flow/eco_metal.tcl of commit fe4ebd5: DECISION_IGNORED's spares first, each NOR4 nearest its
  registers, each NAND4 nearest its registers and its NOR4, and a spare buffer from the driver's cluster on
  each new net longer than 100 um (a buffer farther than 80 um from the driver is not taken).
- Trial B adds ``runs/r38_eco_step_first.patch``: DECISION_IGNORED's step gates (NOR2B and A21O) take their
  spares before its full flag and clock-gate NOR2B.

Worst setup slack at the slow corner, sign-off's extraction:

====================================  ===========  ===========  ===========
endpoint                              run 36       trial A      trial B
====================================  ===========  ===========  ===========
``decision_ignored_count[*]``         -1.243 ns    +0.084 ns    +0.452 ns
``overruns[*]``                                    +3.66 ns     +3.61 ns
``pretrig_ignored_count[*]``                       +2.68 ns     +2.66 ns
DECISION_IGNORED's gate enable                     +1.43 ns     +1.25 ns
OVERRUNS' gate enable                              +2.31 ns     +2.84 ns
PRETRIG_IGNORED's gate enable                      +3.16 ns     +2.24 ns
whole block (sign-off's ``slack``)    -1.243 ns    -0.0231 ns   -0.0238 ns
====================================  ===========  ===========  ===========

In both trials the block's worst paths are the base's own (``bist_en`` to BIST pin gate 14, -0.023 ns, and
hold at one scan input, -0.009 ns), which the fourth repair round addresses; no path through the ECO fails.
Trial A used 33 spares: clusters 17 and 25 hold DECISION_IGNORED's NOR4, two of its NAND4s and its step
gates, with buffers on the two NAND4 links from clusters 1 and 25. Its worst counter path is not the near
flag any more but the step input: ``u_sequencer/_656_`` (a nor2b_1) drives ``decision_ignored[1]`` 250 um to
the step gates in clusters 17 and 25 (0.670 ns, 58 fF), and the step's A21O then drives its loads 124 um with
no buffer (0.594 ns), because the decision's full-flag gates had taken cluster 17's NOR2B and buffers
before the step gates asked. Trial B gives the step gates cluster 17's NOR2B and both of its buffers, and the
full flag's NOR2B comes from cluster 1 instead.

Trial A's detailed route took 563 s at four threads, 0 violations and 0 antenna violations.

Release 1.2's run (run 37) was started from commit fe4ebd5 before trial B ended, so it carries trial A's
choice. Trial B's patch is kept here and not committed to flow/.

Not run in either trial: the rest of sign-off.

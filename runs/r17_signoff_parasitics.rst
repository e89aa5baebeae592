===============================================================
Run 17: repair rounds from the sign-off run's own extraction
===============================================================

Trials of ``make eco`` on run 13's own routed database (``ECO_FROM=base``), at 3 or 4 threads beside run
16, with the round's code as it stood at each trial (committed with this record).

Cause
=====

In run 13 the repair round ended at -0.53 ns in its own timing and sign-off read -1.26 ns. The round had
read the flow's final SPEF, and sign-off extracts afresh: its SPEF for the slow corner says
``*C_UNIT 1.12 PF`` (the fast one 0.88), and it sets the via resistances of the sign-off deck. So the round
repaired a lighter design than the one sign-off times. ``make eco`` with ``ECO_SIGNOFF_SPEF=1`` now runs
``signoff run signoff/tpp.toml --only parasitics -D variant=<source>`` (4 minutes, its own ``--out``) and
reads the slow and fast SPEF from it, one per corner. The round's "before" figures on run 13's routed
database from that extraction: worst setup slack -2.872 ns, 3,194 setup and 30 hold endpoints failing,
212 slew and 93 capacitance violations.

Two further changes were tried with it: the repair may change a cell's footprint
(``ECO_MATCH_FOOTPRINT=0``; the platform holds resizing to one footprint, and the round legalises the
changed cells anyway), and the reset-tree and clock-net steps of runs 14 and 15 (``ECO_TREES=1``) with the
Steiner estimate, so that the resizer does not rebuffer along global routes (RSZ-0074 in runs 14 and 15).
With the tree steps, the 26 clock nets whose loads moved to a repeater keep their estimate: their
extraction no longer matches their pins (STA-1651), and ``scripts/spef_drop_nets.py`` leaves them out of
the SPEF that is read.

Trials
======

``eco5`` (tree steps, Steiner estimate, a second global route of every net after legalisation). The
repair ran: -0.952 ns and 41 setup endpoints in the round's timing, hold met at +0.050 ns, 46 slew and 17
capacitance violations. The session then stopped:

::

   Error: eco.tcl, 165 invalid command name "PORTS_DIR)/eco_congestion.rpt"

OpenROAD reads the script as it runs it, and ``flow/eco.tcl`` had been edited under it. The file's header
now says so.

``eco6`` (as ``eco5``, the changed clock nets left out of the SPEF). Repair as above (-1.001 ns, 37
endpoints). The detailed router started from 15,885 violations (run 13's round: 7,593) and stayed at 201
after 13 passes:

::

   [INFO DRT-0199]   Number of violations = 201.
   Viol/Layer      Metal4
   Metal Spacing        9
   Short              192

Stopped by hand. The second global route of every net gives the changed nets guides that count against a
new routing of every other net, not against the wires that stay; the detailed router could not meet them.
Run 15, with the same tree steps and an incremental global route, had reached 0 violations.

``eco7`` (Steiner estimate, the repair inside the incremental window after one global route of every
net). The setup repair stopped at its 30th pass, after it had removed two buffers:

::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

``eco8`` (global-route estimate, no tree steps, sign-off extraction, footprint free). The setup repair
stopped at its 52nd pass, on a buffer removal:

::

   [ERROR GRT-0013] Net u_event_buffer/net6882 is not present in FastRouteCore structures when trying to
   merge with net u_event_buffer/net6881

Both stops are the router being told of a merge of nets by buffer removal. ``make eco`` now passes
``SKIP_BUFFER_REMOVAL=1`` to the round's setup repair (``ECO_SKIP_BUFFER_REMOVAL``).

``eco9`` (as ``eco7``, no buffer removal) and ``eco10`` (as ``eco8``, no buffer removal):

======================================  ======================  ======================
round's own timing after repair         eco9 (tree steps)       eco10 (no tree steps)
======================================  ======================  ======================
worst setup slack                       -1.026 ns               -0.707 ns
total negative setup slack              -28.5 ns                -15.3 ns
setup endpoints failing                 41                      34
worst hold slack                        +0.050 ns               +0.050 ns
slew / capacitance violations           46 / 17                 25 / 16
nets routed again                       3,029                   1,239
======================================  ======================  ======================

``signoff run signoff/tpp.toml --only slack,clocks,electrical -D variant=ecoN`` on each (PARTIAL, no other
check run), against run 13's repaired database (``eco``, also run 16's):

======================================  =====================  =====================  =====================
figure                                  run 13 (eco)           eco9 (tree steps)      eco10
======================================  =====================  =====================  =====================
setup, func, slow                       -1.264 ns, 581         -2.990 ns, 318         -0.985 ns, 268
total negative setup slack, slow        -147.6 ns              -102.8 ns              -73.6 ns
recovery, func / shift, slow            -0.843 / -0.578 ns     met                    -0.266 / -0.007 ns
hold, fast                              -0.023 ns, 1           -0.181 ns, 80          -0.011 ns, 1
hold, slow and typical                  met                    -0.069 / -0.148 ns     met
port skew, slow                         0.620 ns               0.680 ns               0.613 ns
clock-pin slew, typical                 581 ps                 met                    586 ps
slew / capacitance pins over, slow      17 / 28                50 / 15                19 / 15
======================================  =====================  =====================  =====================

Reading the paths:

- ``eco9``'s worst setup path, in filter lane 0, runs through 45 buffers in a row
  (``rebuffer10369`` to ``rebuffer10456``, 5.8 ns), all made by the round's setup repair: with the Steiner
  estimate, the resizer strung them on a path that its estimate judged short, and legalisation spread them.
  Its hold misses are on the BIST read word's scan path (``bist_dout[53]`` to ``bist_dout[51]``/SCD),
  whose clock the repeaters moved, as in run 15. The repeaters clear the clock-pin slew miss and the
  reset-tree sizing clears recovery.
- ``eco10`` halves the setup misses of run 13 and brings recovery from -0.84 to -0.27 ns without the tree
  steps. Its worst path is ``ro_ready`` (input budget 4.1 ns after the mean clock arrival) to
  ``u_event_buffer/ro_data[24]``, whose last gate (``_3883_``, a21oi_2) drives 252 fF with 1.63 ns of
  slew. Its slew misses at every corner include both event-buffer SRAMs' ``A_BIST_BM[14]``, one net from a
  buf_8 at (862, 465) um to pins at x = 90 um in EB2 and EB3 (0.825 ns against 0.595 at the slow corner),
  and its capacitance misses POS1's ``A_DOUT[13]`` and ``[12]``, which reach a mux 120 um from the pin (84
  fF against 64).

``eco11`` is ``eco10`` with the reset trees sized first (``ECO_TREES=reset``, no repeaters): the repair
then ran with the global-route estimate without RSZ-0074, so the clock repeaters were what stopped it in
runs 14 and 15. In its own timing: 34 setup endpoints, 27 slew and 15 capacitance violations, 2,494 nets
routed again (14,549 router violations at first, 0 after 7 passes; three antenna rounds left one net).
At sign-off (``--only slack,clocks,electrical``, then ``--only antenna``):

======================================  =====================
figure                                  eco11
======================================  =====================
setup, func, slow                       -1.035 ns, 326 (-85.4 ns)
recovery, func and shift                met
hold, every corner                      met (+0.003 ns)
port skew, slow                         0.573 ns (typical met)
clock-pin slew, typical                 586 ps
slew / capacitance pins over, slow      20 / 14
antenna                                 1 net, Metal4 ratio 277 against 200
======================================  =====================

By unit, the setup misses are the fit register file (234 endpoints, -0.57 ns), the event buffer's readout
registers (34, -1.035 ns), the configuration read mux (21, -0.45 ns), the filter lanes (17, -0.53 ns), the
hit lanes (17, -0.13 ns), the BIST (2) and the processing clock gate's enable (1, -0.60 ns). Against
``eco10`` the setup figures are slightly worse (-1.035 against -0.985 ns), while recovery and hold are met.
``make eco`` now runs this setting by default, at 4 threads in ``make signoff``, and run 18 is that
command; signoff/pending takes eco11's figures.

``eco12``, a second round from ``eco10``'s repaired database (``ECO_FROM=eco10``, reset trees), stopped
its repairs on incomplete global routes as run 14 did, now without any clock step:

::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_event_buffer/fanout2451/X' and net
   'u_event_buffer/net2451' at grid (1321200, 824400): found route to 1 pins, expected 2

It was stopped by hand. A second round on a repaired database does not work yet, with either estimate.

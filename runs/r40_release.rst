=====================
Run 40: release 1.3
=====================

Run 40 is ``make signoff`` from scratch on a clean clone of commit 9a379d1, with ``build/`` a link to an empty
cache folder, the flow and the repair rounds at 12 threads and the sign-off run at 8 jobs. It started at 18:29
UTC and ended at 20:30 (121 min). Until 19:25 it shared the machine with the trial of the fourth round on run
39's database (4 threads) and that trial's sign-off checks (3 jobs). 20 of its 21 steps passed::

    signoff steps: 20 passed, 1 failed
    SIGNOFF FAIL tpp (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

The one failed item is the record: the figures moved with the new RTL and layout (setup, hold, power, wire,
cell counts, timed endpoints). Then, on the same database and in the same clone:

- ``signoff run signoff/tpp.toml -D variant=eco4 --record -j 6 --out build/signoff/record`` wrote the figures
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

Release 1.3 is 9a379d1 with this run. The commits after it add records, documents, the renewed
runs/signoff.csv and spare map, and make the repair rounds and CI's flow steps build the bench copy first;
they change no input of the flow's stages (rtl/, constraints/, the flow scripts and the sign-off
configuration's checks are those of 9a379d1). runs/signoff.csv keeps release 1.2's ``tpp_eco`` rows, which
belong to signoff/tpp_eco.toml at c8a3a0d.

==================  ===========  ======================================================================
step                time         result
==================  ===========  ======================================================================
bench sources       1 s          copy of the locked bench with the saturation and reset-pulse tests
flow                45 min       synthesis 45,836 cells; 630 spares and diodes in 30 clusters, 180 tie
                                 cells; global route 350 s, no overflow; detailed route 1,621 s,
                                 0 violations (stage checksum 535cd930c40d798e3d2c)
first round         18 min       sign-off's extraction of the flow database: -0.503 ns; port step:
                                 671 port registers, worst 0.897 ns before, 0.349 ns after
second round        12 min       sign-off's extraction of the first round: -0.597 ns
third round         12 min       sign-off's extraction of the second round: -0.720 ns; useful skew at
                                 14 registers; the sizing query found no endpoint below 0.02 ns
fourth round        11 min       sign-off's extraction of the third round: +0.026 ns; port budgets set
                                 again; three port-chain buf_2 swapped for buf_8 (loads at 0.446,
                                 0.181 and 0.202 ns at the typical corner); one cell sized, 23 hold
                                 buffers; incremental global route ended with GRT-0115 (congestion,
                                 a warning); detailed route 0 violations
views               4 min        views and views-check passed; views self-test passed
sign-off            12 min       30 passed; failed: record
checks              8 min        power breakdown, floorplan targets, power sources, clock reports,
                                 scan shift and its self-test, four-state and its self-test, reset race
                                 (3,520 cases) and its self-test: all passed
==================  ===========  ======================================================================

Sign-off figures (report.json of the ``make signoff`` run; the record and release runs read the same):

- Setup, functional mode: +0.064 ns at the slow corner (``adc_valid`` to the ADC row's clock-gate enable
  ``u_adc_in/g_row[24]``), +1.285 ns typical, +1.948 ns fast (``bist_en`` to a BIST pin gate).
- Hold: +0.206 ns slow, +0.141 ns typical, +0.049 ns fast (``u_adc_in/row_data[198]`` to a scan input in
  hit lane 1's divider).
- Recovery +2.445 ns, removal +0.314 ns at worst; output setup +1.434 ns, output hold +0.198 ns.
- Shift mode, with scan_en timed from its pin: setup +3.057 ns at the slow corner (worst path from rst_n
  to a clock-gate enable; every path from scan_en has at least that), recovery +3.483 ns, hold
  +0.049 ns at the fast corner. Every one of the 7,305 scan flops on clk is a port register in this mode,
  through scan_en: port skew 1.034 ns (limit 1.2 ns).
- Port skew, functional mode: 0.330 ns at the slow corner (``u_hit_lane1/u_divider/stage1_triple[7]``),
  0.202 ns typical, 0.151 ns fast; clock-pin slew 115.9 ps at the typical corner.
- Workload power 36.091 mW at the typical corner; static IR drop VDD 2.98 mV (0.248%), VSS 6.91 mV
  (0.576%).
- DRC (590 rules, extra rules left out) 0 violations; LVS 204,193 instances, 57,872 nets and 726 ports,
  clean; antenna, routing, electrical, grid, macros, equivalence passed.
- Crossings: 0 unlisted in either mode; the request (``u_apb.state[2]``) 3 crossings, the held request
  data 41, the answer 32, rst_n's and presetn's synchronizers 3 and 2, and the shift mode's reset pins
  7,445 (scheme other, not verified).
- Bench 12 runs, gate simulation of all 12 on the synthesized and the final netlist from four starts
  each; coverage 99.46% of lines and 98.17% of branches; mutants 26 of 30 (18 of 20 in control logic).
- Utilization 70.51%; 57,512 cells placed; wire 4.213 m.

.. image:: r40_spares.png

The picture (``make spare-picture`` on the final DEF) shows the 30 spare clusters over the placed design,
all free, with the SRAMs in grey.

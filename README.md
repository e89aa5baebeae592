# yellowfin-TPP

yellowfin-TPP (`tpp`) is the tracklet preprocessor of a detector front-end chip. It filters one row of 21
ADC samples per time bin, finds cluster centers, accumulates linear-fit sums for 19 pad centers while an
event drifts, and at the end of drift sends up to four ranked candidates to the processor cluster. The raw
rows of up to four events are buffered in SRAM and read out after a level-1 accept. It is a flat hard macro
in IHP SG13G2 with six SRAMs, built with OpenROAD-flow-scripts and the project's own Tcl hooks, for a
133 MHz core clock.

![tpp after routing, cells coloured by unit, SRAMs in grey (run 24)](doc/images/tpp_units.png)

The four event-buffer SRAMs stand in a column in the north-west, with the event buffer's own logic (dark
grey) in the channels between them and the BIST registers beside them. Filter lane 0 fills the south-west
under the column and filter lane 1 the middle, the configuration tables the south centre, the hit lanes
with their two position tables the centre and south-east, and the fit register file and the selector the
north-east, below the candidate and readout pins on the north edge. The ADC rows enter on the south edge.
Black marks buffers that the flow added at the top level.

**Status: run 24's database is signed off (SIGNOFF PASS for `tpp` in both modes); the release run from a
clean checkout is not done.** The routed database of run 24,
after three post-route repair rounds, passes every check of `signoff run signoff/tpp.toml` (29 passed,
none open), and signoff/pending is empty. `tpp` is the only level, so the command's timing is the flat
timing of the block. Setup is met by +0.070 ns at the slow corner and hold by +0.056 ns at the fast
corner.

How it got there matters for a rebuild. Run 24 ran `make signoff` from scratch on a clean clone of commit
285bf5b with the first repair round's later fixes pulled in before that round started; its sign-off left
setup at -0.037 ns on two endpoints. Two more rounds (`make eco2`, gate sizing and pin swaps, and
`make eco3`, one fanout buffer sized from the sign-off path in flow/eco_resize.txt) were then run by hand
on that database, and the sign-off run and the database-dependent project checks were run again on the
result (runs/r24_make_signoff.rst). `make signoff` now runs all three rounds, but no single `make signoff`
from a clean checkout of the current commit has been run yet. The release run (`v1.0`) is that run, and it
is not done.

## Targets

Figures come from run 24 (runs/r24_make_signoff.rst: `make signoff` from scratch at 285bf5b, then the repair
rounds of 4425d3e and ed73585 on its database) unless another run is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 225 ps uncertainty | 7.5 ns | setup +0.070 ns (u_event_buffer/read_buffer[0] to fifo[8]); typical +1.360 ns, fast +2.006 ns | r24 |
| hold, every corner | 0 | slow +0.312 ns, typical +0.127 ns, fast +0.056 ns (u_bist/sram_din[31] to EB3's A_BIST_DIN[31]) | r24 |
| recovery, removal | 0 | recovery +2.002 ns, removal +0.330 ns at worst | r24 |
| APB clock, scan shift | 25 ns, 40 ns | met; shift mode setup +2.464 ns at the slow corner | r24 |
| input and output budgets | 3.4 / 4.1 / 2.6 / 3.75 / 10 ns | met (output setup +1.562 ns at worst, output hold +0.203 ns) | r24 |
| port skew | 0.5 ns | 0.382 ns at the slow corner (u_bist/bist_dout[43]) | r24 |
| clock-pin slew, typical | 150 ps | 92.6 ps | r24 |
| slew, capacitance, fanout | Liberty's, 8 | none over at any corner | r24 |
| antenna | kit's rules | none over | r24 |
| DRC, LVS | clean | DRC main rules clean (590 rules; extra rules not run); LVS clean, 196,264 instances | r24 |
| static IR drop | 3% per rail | VDD 10.6 mV (0.886%), VSS 4.0 mV (0.337%), fed from an assumed chip grid at 200 um | r24 |
| outline | about 2:1, die at most 2,081,000 um2 | die 2,029.28 x 1,025.48 um (2,080,986 um2), core 2,009.28 x 1,005.48 um | r24 |
| starting utilization | 56% | 56.18% of the frozen core at RTL freeze; 56.59% for this netlist at floorplan, 72.07% after routing and repair | r18; r24 |
| row interval | at most 12 cycles | 12 | r24 |
| candidate latency | at most 38 cycles | 36 in the workload, 37 worst over the bench | r24 |
| cells | about 33,000 (estimate) | 45,223 logic cells after synthesis with FILTER_LANES = 2 (48,554 with buffers; 52,839 with 3 lanes in r01), 58,570 placed | r24 |
| power, workload at 133 MHz | none set | 74.58 mW at the typical corner | r24 |
| clk insertion delay | none set | 1.70 to 2.53 ns at the slow corner, mean 2.07 ns; 0.77 to 1.21 ns at the fast | r24 |
| global-route overflow | none | 0; detailed routing 0 violations | r24 |

Coverage over all runs of the bench: 99.4% of lines and 98.0% of branches. Mutants: 27 of 30, 18 of 20 in
control logic; the five survivors change no output for any legal input (runs/r13_post_route_repair.rst).
The cell count is 37% over the 33,000 estimate with two filter lanes, the smaller of the two settings;
nothing was padded or cut (runs/r01_synthesis.rst).

## Checks not run or not passed

- The release run: one `make signoff` from a clean checkout of the release commit, with the three repair
  rounds inside it. Run 24's second and third rounds were run by hand on its database.
- The kit's extra DRC rules (`extra_rules = false`): their first part had not ended after 78 minutes in
  run 11. Density was not checked, and the block carries no metal fill.
- The stricter copy of the kit's antenna deck for nets across the SRAM edges.
- The three-lane build past placement (only synthesis and the bench run with `FILTER_LANES=3`).
- Dynamic IR drop and electromigration: the drop is static, from the workload's average power.
- Chip-level timing with the hand-off models: the models are checked against flat timing of the block at
  eight ports (`make views-check`), not in a chip.
- The flow's `make lvs`, which fails as installed; sign-off's LVS stands.

## Using it

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with
OpenROAD and Yosys (with `read_slang`), KLayout, Verilator, Icarus Verilog (scan shift and four-state
simulations), Python 3, KLayout's Python module (`$PYTHON_EXE`) for the layout pictures, and the IHP
SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's tests, `signoff run signoff/tpp.toml --only lock,design,bench,coverage,mutants`, the bench with
three filter lanes, the flow through global placement with its checks, `signoff run --early` on the placed
database, and the floorplan check's self-test. It ends with a line `ci: N passed, N failed`.

`make signoff` rebuilds everything from a clean checkout: the flow to GDS (`make finish`), one repair round
on the routed database from the sign-off run's own extraction of it (`make eco`, doc/floorplan.rst), then
`signoff run signoff/tpp.toml` on that result and the project's own checks, with one line per step
(scripts/signoff.sh). The flow and the repair round run at 12 threads and the sign-off run at 8 jobs; the
thread counts are pinned because the router's result follows them. In run 24 the flow took 154 minutes (detailed routing 123), the first repair round 42, the second 15 and
the third about 15, the sign-off run 11 to 15 minutes and the project's own checks about 15, close to four
hours in all. The sign-off configuration
leaves out the kit's extra DRC rules (`extra_rules = false`): run on one core, their first part had not
ended after 78 minutes in run 11.

The project's own checks are:

| Target | Check |
|---|---|
| `check-floorplan` | utilization at RTL freeze against the frozen outline, the 2:1 outline, macro orientation and keep-outs, pin sides, the clk pin, routing layers, the eight chains |
| `power-sources` | the committed feed points (signoff/tpp_power.toml) match the floorplan's TopMetal1 straps |
| `clock-report` | insertion delay and skew at every clock sink after the tree, and each SRAM against its capture registers |
| `clock-report-final` | the same on the final database at every corner, from the sign-off extraction |
| `scan-sim` | scan shift through all eight chains of the final netlist at 40 ns (Icarus) |
| `four-state` | four-state RTL simulation (Icarus) in which no output is unknown after reset |
| `views` | hand-off views (doc/integration.rst): GDS, LEF abstract, Liberty and SPEF per corner, netlists, SDC, pin order, then `views-check` |

Each has a `-selftest` target (or, for the floorplan check, `check-floorplan-selftest`) that must see it
fail on a broken input, except the two clock reports, which only report. Other targets: `make bench`,
`make bench-lanes3`, `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish`,
`make eco`, `make groute` (trial global route). Add `FILTER_LANES=3` to build the three-lane variant under
`build/flow3`. `build/` may be a link to a cache folder.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog, one module per file; top `tpp` |
| tb/, tests/cases/ | self-checking testbench and its vectors, generated by tests/cases/gen_cases.py from the model |
| model/ | bit-exact reference model and its tests |
| constraints/ | SDC by mode (`func`, `shift`), the flow's SDC and the views' SDC |
| flow/ | ORFS configuration, the floorplan, pin, grid, scan and clock hooks, and the post-route repair |
| scripts/ | project checks and report scripts |
| signoff/ | sign-off configuration, locked limits and the list of open items |
| doc/ | specification, interface, floorplan, integration notes, design review |
| runs/ | table of runs and a record of each run that decided something |

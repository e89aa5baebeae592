# yellowfin-TPP

yellowfin-TPP (`tpp`) is the tracklet preprocessor of a detector front-end chip. It filters one row of 21
ADC samples per time bin, finds cluster centers, accumulates linear-fit sums for 19 pad centers while an
event drifts, and at the end of drift sends up to four ranked candidates to the processor cluster. The raw
rows of up to four events are buffered in SRAM and read out after a level-1 accept. It is a flat hard macro
in IHP SG13G2 with six SRAMs, built with OpenROAD-flow-scripts and the project's own Tcl hooks, for a
133 MHz core clock.

![tpp after routing and one repair round (run 13)](doc/images/tpp_layout.png)

**Status: not signed off** (SIGNOFF OPEN). Run 13 takes the full-size design from RTL to a routed
database, repairs it once after routing (`make eco`) and streams the GDS; `signoff run` on that result in
both modes passes every check but slack, clocks and electrical, whose misses stand in signoff/pending with
their figures and causes. `tpp` is the only level, so the command's timing is the flat timing of the block. Figures come
from the runs in runs/ at the commit named there; runs/signoff.csv holds run 13's sign-off figures, as
`signoff run --record` wrote them.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 225 ps | 7.5 ns | setup -1.264 ns, 581 endpoints (processing clock-gate enable); recovery -0.843 ns (reset trees) | r13, 8f83150 |
| hold, slow, typical and fast corners | 0 | slow +0.130 ns, typical +0.054 ns; fast -0.023 ns at one BIST input register | r13, 8f83150 |
| APB clock, scan shift | 25 ns, 40 ns | pclk paths met; shift mode setup met at every corner, recovery -0.578 ns at the slow corner (reset trees) | r13, 8f83150 |
| input and output budgets | 3.4 / 4.1 / 2.6 / 3.75 / 10 ns | met (sb_taken +1.54 ns) | r13, 8f83150 |
| port skew, clock-pin slew | 0.5 ns, 150 ps | 0.620 ns (BIST read-word registers); 581 ps at one register | r13, 8f83150 |
| slew, capacitance | Liberty's | 17 pins over slew and 28 over capacitance at the slow corner; two SRAM pins at the others | r13, 8f83150 |
| starting utilization | 56% | 56.18% of the core at floorplan; 71.0% after routing | r13, 8f83150 |
| outline | about 2:1 | core 2,008.80 x 1,001.70 um (2.005), die 2,029.28 x 1,025.48 um | r13, 8f83150 |
| static IR drop | 3% per rail | VDD 10.2 mV (0.85%), VSS 6.6 mV (0.55%), fed from the assumed chip grid at 200 um | r13, 8f83150 |
| DRC, LVS | clean | DRC main rules clean (590 rules, extra rules not run); LVS clean | r13, 8f83150 |
| row interval | at most 12 cycles | 12 | r13, 8f83150 |
| candidate latency | at most 38 cycles | 36 in the workload, 37 worst over the bench | r13, 8f83150 |
| cells | about 33,000 (estimate) | 48,179 after synthesis with FILTER_LANES = 2 (52,839 with 3 in r01) | r13, 8f83150 |
| global-route overflow | none before detailed routing | 0; detailed routing 0 violations, also after the repair round | r13, 8f83150 |

Coverage over all runs of the bench: 99.4% of lines and 98.0% of branches. Mutants: 27 of 30, 18 of 20 in
control logic; the five survivors change no output for any legal input (runs/r13_post_route_repair.rst). The bench, gate-level simulation
of both netlists, equivalence, the RTL comparison, crossings, structure, antennas, the grid, routing, DRC,
LVS and the power and drop analyses pass in run 13. Open items and their causes are listed in
signoff/pending and in the records of runs 13 to 15. Runs 14 and 15 tried a second repair with the reset
trees sized up and repeaters on the slow clock nets (`ECO_TREES=1`): that clears the recovery and
clock-pin slew misses, but the resizer then stops on incomplete global routes (RSZ-0074), so setup and
hold came out worse, and run 13's database stays the one judged. Not run: the kit's extra DRC rules, and the
three-lane build past placement.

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

`make signoff` rebuilds everything from a clean checkout to GDS (`make finish`), runs one post-route repair
round on the routed database and builds its GDS (`make eco`, doc/floorplan.rst), then runs
`signoff run signoff/tpp.toml` on that result and the project's own checks, and prints one line per step
(scripts/signoff.sh). In run 13 the flow took 78 minutes at 12 threads, the repair 44 minutes at 6 and the
sign-off run 13 minutes at 10 jobs; make signoff pins those thread counts, since the router's result
follows them. The sign-off configuration leaves out the kit's extra DRC rules
(`extra_rules = false`), as a release of over 10,000 cells does: run on one core, their first part had not
ended after 78 minutes in run 11. The project's own checks are:

| Target | Check |
|---|---|
| `check-floorplan` | utilization at floorplan against 56%, the 2:1 outline, macro orientation and keep-outs, pin sides, routing layers, the eight chains |
| `power-sources` | the committed feed points (signoff/tpp_power.toml) match the floorplan's TopMetal1 straps |
| `clock-report` | insertion delay and skew at every clock sink, and each SRAM against its capture registers |
| `scan-sim` | scan shift through all eight chains of the final netlist at 40 ns (Icarus) |
| `four-state` | four-state RTL simulation (Icarus) in which no output is unknown after reset |
| `views` | hand-off views: GDS, LEF abstract, Liberty and SPEF per corner, netlists, SDC, pin order |

Each has a `-selftest` target (or, for the floorplan check, `check-floorplan-selftest`) that must see it
fail on a broken input. Other targets: `make bench`, `make bench-lanes3`, `make synth`, `make floorplan`,
`make place`, `make cts`, `make route`, `make finish`, `make eco`, `make groute` (trial global route). Add `FILTER_LANES=3` to build the three-lane
variant under `build/flow3`. `build/` may be a link to a cache folder.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog, one module per file; top `tpp` |
| tb/, tests/cases/ | self-checking testbench and its vectors, generated by tests/cases/gen_cases.py from the model |
| model/ | bit-exact reference model and its tests |
| constraints/ | SDC by mode (`func`, `shift`) and the flow's SDC |
| flow/ | ORFS configuration, the floorplan, pin, grid, scan and clock hooks, and the post-route repair |
| scripts/ | project checks and report scripts |
| signoff/ | sign-off configuration, locked limits and the list of open items |
| doc/ | specification, interface, floorplan, integration notes, design review |
| runs/ | table of runs and a record of each run that decided something |

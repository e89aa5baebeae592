# yellowfin-TPP

yellowfin-TPP (`tpp`) is the tracklet preprocessor of a detector front-end chip. It filters one row of 21
ADC samples per time bin, finds cluster centers, accumulates linear-fit sums for 19 pad centers while an
event drifts, and at the end of drift sends up to four ranked candidates to the processor cluster. The raw
rows of up to four events are buffered in SRAM and read out after a level-1 accept. It is a flat hard macro
in IHP SG13G2 with six SRAMs, built with OpenROAD-flow-scripts and the project's own Tcl hooks, for a
133 MHz core clock.

![tpp after routing, cells coloured by unit, SRAMs in grey (run 24; run 25 gave the same netlist and layout)](doc/images/tpp_units.png)

The four event-buffer SRAMs stand in a column in the north-west, with the event buffer's own logic (dark
grey) in the channels between them and the BIST registers beside them. Filter lane 0 fills the south-west
under the column and filter lane 1 the middle, the configuration tables the south centre, the hit lanes
with their two position tables the centre and south-east, and the fit register file and the selector the
north-east, below the candidate and readout pins on the north edge. The ADC rows enter on the south edge.
Black marks buffers that the flow added at the top level.

**Status: release 1.0 is signed off; release 1.1 (workload power at most 56 mW) is in work and not signed
off.** Run 25 (runs/r25_release.rst) ran `make signoff` once on a clean checkout of commit 8ed8302, built
from scratch with nothing reused. It gave SIGNOFF PASS for `tpp` in both modes (30 checks passed, the record
check and the die-area goal among them, none open) and every project check passed. `tpp` is the only level,
so the command's timing is the flat timing of the block. Setup is met by +0.070 ns at the slow corner and hold
by +0.056 ns at the fast corner. `signoff run --release` on the same database also gave SIGNOFF PASS.

| Release | Commit | Run |
|---|---|---|
| 1.0 | 8ed8302 | r25 |

Release 1.1 adds clock gates on the registers that only hold (configuration registers and tables, BIST pin
registers, the ADC row, SRAM read captures, readout FIFO) and a clock tree with smaller cells and no latency
balancing, with function, pins and outline unchanged. The bench is unchanged and passes. Run 27
(runs/r27_routed_base.rst) is its first `make signoff`, on a clean checkout of c03937d. Its flow step gave a
routed database with no routing violations, and sign-off's workload power on it is 34.38 mW before any
repair round (release 1.0's routed database: 74.01 mW; the goal in signoff/tpp.toml: at most 56 mW). The
run was stopped in its first repair round, so no repaired database of release 1.1 has been signed off, and
the figures below are still release 1.0's. Besides the misses that the repair rounds are there for, that
sign-off run found one that they do not mend: port skew at the slow corner is 0.864 ns against 0.5
(signoff/pending). The port registers on the free tree arrive early against the mean latency, which the
registers behind gated trees pull late. flow/port_balance.tcl now puts buffer chains in front of the early
port registers after the tree. In a trial of the tree stage on run 27's placement it brought the worst from
0.984 to 0.329 ns in the stage's own timing, and global route then had no overflow and setup +0.015 ns, once
the tree's non-default rules were taken off (they stopped the router with GRT-0183). It has not yet been
routed in detail or signed off.

`make signoff` runs the flow and three post-route repair rounds: `make eco` from sign-off's own extraction,
`make eco2` (gate sizing and pin swaps) and `make eco3` (sizing of the cells that a query picks from the
worst paths on sign-off's extraction), then builds the hand-off views and runs the sign-off. Run 25 repeated run 24
(runs/r24_make_signoff.rst) stage for stage: the same netlist after every round, the same figures, and the
same GDS apart from its date fields.

## Targets

Figures come from run 25, the release run (runs/r25_release.rst: `make signoff` from scratch at 8ed8302,
tag `v1.0`) unless another run is named. Run 24 gave the same figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 225 ps uncertainty | 7.5 ns | setup +0.070 ns (u_event_buffer/read_buffer[0] to fifo[8]); typical +1.360 ns, fast +2.006 ns | r25 |
| hold, every corner | 0 | slow +0.312 ns, typical +0.127 ns, fast +0.056 ns (u_bist/sram_din[31] to EB3's A_BIST_DIN[31]) | r25 |
| recovery, removal | 0 | recovery +2.002 ns, removal +0.330 ns at worst | r25 |
| APB clock, scan shift | 25 ns, 40 ns | met; shift mode at the slow corner: setup +3.500 ns, recovery +2.464 ns | r25 |
| input and output budgets | 3.4 / 4.1 / 2.6 / 3.75 / 10 ns | met (output setup +1.562 ns at worst, output hold +0.203 ns) | r25 |
| port skew | 0.5 ns | 0.382 ns at the slow corner (u_bist/bist_dout[43]) | r25 |
| clock-pin slew, typical | 150 ps | 92.6 ps | r25 |
| slew, capacitance, fanout | Liberty's, 8 | none over at any corner | r25 |
| antenna | kit's rules | none over | r25 |
| DRC, LVS | clean | DRC main rules clean (590 rules; extra rules not run); LVS clean, 196,262 instances | r25 |
| static IR drop | 3% per rail | VDD 10.6 mV (0.886%), VSS 4.0 mV (0.337%), fed from an assumed chip grid at 200 um | r25 |
| outline | about 2:1, die at most 2,081,000 um2 | die 2,029.28 x 1,025.48 um (2,080,986 um2), core 2,009.28 x 1,005.48 um | r25 |
| starting utilization | 56% | 56.18% of the frozen core at RTL freeze; 56.59% for this netlist at floorplan, 72.07% after routing and repair | r18; r25 |
| row interval | at most 12 cycles | 12 | r25 |
| candidate latency | at most 38 cycles | 36 in the workload, 37 worst over the bench | r25 |
| cells | about 33,000 (estimate) | 45,223 logic cells after synthesis with FILTER_LANES = 2 (48,554 with buffers; 52,839 with 3 lanes in r01), 58,570 placed | r25 |
| power, workload at 133 MHz, typical corner | 56.0 mW from release 1.1 | 1.0: 74.58 mW at sign-off; release 1.1: 34.38 mW at sign-off on the routed database before repair | r25; r27 |
| clk insertion delay | none set | 1.70 to 2.53 ns at the slow corner, mean 2.07 ns; 0.77 to 1.21 ns at the fast | r25 |
| global-route overflow | none | 0; detailed routing 0 violations | r25 |

Coverage over all runs of the bench: 99.4% of lines and 98.0% of branches. Mutants: 27 of 30, 18 of 20 in
control logic; the five survivors change no output for any legal input (runs/r13_post_route_repair.rst).
The cell count is 37% over the 33,000 estimate with two filter lanes, the smaller of the two settings;
nothing was padded or cut (runs/r01_synthesis.rst).

## Checks not run or not passed

- The kit's extra DRC rules (`extra_rules = false`): their first part had not ended after 78 minutes in
  run 11. Density was not checked, and the block carries no metal fill.
- The stricter copy of the kit's antenna deck for nets across the SRAM edges.
- The three-lane build past placement (only synthesis and the bench run with `FILTER_LANES=3`).
- Dynamic IR drop and electromigration: the drop is static, from the workload's average power.
- Chip-level timing with the hand-off models: the models are checked against flat timing of the block at
  eight ports (`make views-check`), not in a chip.
- The flow's `make lvs`, which fails as installed; sign-off's LVS stands.

## Known weaknesses

- Release 1.1 is not signed off. Run 27 routed it and read it at sign-off before repair: setup -0.542 ns at
  the slow corner in filter lane 0, hold -0.061 ns at an SRAM's BIST data input, one capacitance pin, 5
  clock pins over the slew limit, and port skew 0.864 ns (runs/r27_routed_base.rst). The repair rounds were
  not completed, so their effect on release 1.1 is unseen.
- Port skew: the fix after the tree (flow/port_balance.tcl, 251 buf_2 in chains in the trial) is judged at
  the tree and at global route only. The clock nets now route at the default width and spacing, since the
  tree builder's non-default rules stopped the global router with the chains in place; their coupling at
  sign-off is unseen. Its port-register search follows the logic from the ports in the database and agrees with sign-off's
  list for most registers, but not for the clock gates that sign-off also counts.
- `make signoff` no longer fits a working session. Run 27's flow step took 3 h 10 min, and the first repair
  round routes 8,156 nets again (release 1.0: 2,927), most of them moved by the sizing of 1,311 reset-tree
  buffers; its detailed routing took about four hours beside another run.
- Without latency balancing, registers behind a clock gate with a tree of its own are clocked up to 1.4 ns
  after the free registers (run 26's tree), and the repair puts hold delay on the paths into them.
- Some clock-tree nets run round the event-buffer column: the tree builder counts wire straight across the
  SRAMs, and the router goes round them. The repair round only puts a buffer beside each clock pin slower
  than 120 ps at the typical corner (one in run 25).
- `make eco3` now finds its cells by query from the worst paths in its own timing on sign-off's extraction
  (at most 40 swaps; flow/eco_lib.tcl, `eco_resize_from_paths`). It has been run once, on release 1.0's
  rebuilt routed database: 40 swaps took the round's worst setup from -1.536 to -0.302 ns. The routing of its
  changes and a sign-off run after it had not been seen at this commit. The downsizing pass
  (`ECO_DOWNSIZE=1`) is off and has not been run. A swap is refused when the slew and capacitance
  violations on the cell's own nets grow in number, so a swap that only worsens one already there passes.
- The second round's own slack on the paths it touches rests partly on the resizer's Steiner estimate: in
  run 24 it read +0.112 ns at a gate enable that the routed wires kept at -0.021 ns
  (runs/r25_release.rst). Only the sign-off run after a round decides.
- With `ECO_TREES=1`, which `make signoff` does not use, the nets that the tree steps change would be timed
  with no wire in the round (doc/floorplan.rst, Post-route repair).
- The Liberty models hold for a 100 ps input edge only; their arcs have no transition axis.
- The margins are thin: setup +0.070 ns at the slow corner and hold +0.056 ns at the fast corner, at an
  SRAM's BIST data input.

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

`make signoff` rebuilds everything from a clean checkout: the flow to GDS (`make finish`), three repair
rounds on the routed database (`make eco` from the sign-off run's own extraction of it, then `make eco2`
and `make eco3`, doc/floorplan.rst), then the hand-off views from a parasitics-only sign-off run, then
`signoff run signoff/tpp.toml` on the last round's database, which holds the built abstract and pin order to
views/, then the power breakdown and the project's own checks, with one line per step (scripts/signoff.sh). The flow and the repair rounds run
at 12 threads and the sign-off run at 8 jobs; the thread counts are pinned because the router's result
follows them. In run 25 the flow took 153 minutes (detailed routing 127), the three rounds 44, 19 and 19,
the sign-off run 14 and the project's own checks 11, 4 h 20 min in all. The sign-off
configuration leaves out the kit's extra DRC rules (`extra_rules = false`): run on one core, their first
part had not ended after 78 minutes in run 11.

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
| `power-breakdown` | the sign-off run's power by unit and cell kind (clock tree, gates, free and gated flops, buffers by kind, SRAMs, logic), which must add up to its `power_mw` |

Each has a `-selftest` target (or, for the floorplan check, `check-floorplan-selftest`) that must see it
fail on a broken input, except the two clock reports, which only report. Other targets: `make bench`,
`make bench-lanes3`, `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish`,
`make eco`, `make eco2`, `make eco3`, `make groute` (trial global route), `make power-estimate` (workload
power of an unrouted stage, `ESTIMATE_STAGE=4_cts` by default, from sign-off's activity). Add `FILTER_LANES=3` to build the three-lane variant under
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
| views/ | LEF abstract and pin order of release 1.0, which every sign-off holds the built views to |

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

**Status: release 1.1 is signed off.** Run 31 (runs/r31_release.rst) ran `make signoff` once on a clean
checkout of commit d0e85db, built from scratch. All 17 of its steps passed, and its sign-off step gave
SIGNOFF OPEN with one open item, the pending row that release 1.1 moves the recorded figures. `signoff run
--record` on the same database renewed runs/signoff.csv, the row was removed (signoff/pending is empty), and
`signoff run --release` on the same database gave SIGNOFF PASS for `tpp` in both modes: 31 checks passed,
the record check, the die-area goal, the 56 mW power goal and the rebuilt abstract and pin order among
them, none open. `tpp` is the only level, so the command's timing is the flat timing of the block. The
workload power at the typical corner is 35.763 mW (release 1.0: 74.58 mW). Setup is met by +0.027 ns at the
slow corner and hold by +0.086 ns at the fast corner.

| Release | Commit | Run |
|---|---|---|
| 1.0 | 8ed8302 | r25 |
| 1.1 | d0e85db | r31 |

**Release 1.2 is in progress and not signed off.** It puts 551 spare gates, 58 antenna diodes and 174 tie
cells in 29 clusters into the base layers (flow/spares.tcl, doc/floorplan.rst), and makes OVERRUNS,
PRETRIG_IGNORED and DECISION_IGNORED saturate at 0xFFFF by a metal-only ECO on the base's final database
(`make eco-metal`, doc/integration.rst). rtl/ and tb/ still build the base, whose counters wrap as in release
1.1; the change is a patch in eco/ on copies of them, signed off under signoff/tpp_eco.toml with a `[frozen]`
table against the base's final database. Run 33 (runs/r33_eco_trial.rst) tried the ECO on a base before its
repair rounds: 21 spares and 4 spare diodes used, no cell added, removed, resized or moved, 148 nets rerouted,
and the frozen layers, equivalence with the new RTL's synthesis and the patched bench on both gate netlists
passed. Run 34 (runs/r34_release_candidate.rst), `make signoff` from scratch at
4031405, found the base missing setup after its first repair round: sign-off's extraction read -2.155 ns at
`ped_sample` of filter lane 0, and the second round reached -1.807 ns. Three spare clusters stand in that
path's region, and two of them were spread there by legalisation over rows that were already full, so the
lane's logic was pushed apart and its routing crowded (9,922 violations at the start of the first round's
detailed route, against 21 minutes for the whole round in run 31). The run was stopped in its second round;
the ECO on a repaired base, both sign-off runs and the release steps were not reached. Run 35
(runs/r35_spares_free_sites.rst) placed the spares after detailed placement into free sites only, with every
design cell locked, and its routed flow database reads -0.558 ns before the repair rounds (run 34: -0.876 ns,
release 1.1: -0.539 ns); that placement is committed, and its repair rounds, sign-off and ECO have not run. The
miss stands in signoff/pending. Release 1.1 below remains the signed-off release.

Release 1.1 keeps release 1.0's function, pins and outline, and takes 52% less power. It adds clock gates on
the registers that only hold (configuration registers and tables, BIST pin registers, the ADC row, SRAM
read captures, readout FIFO), a clock tree with smaller cells and no latency balancing, port registers
balanced against the mean clock latency (in the tree stage and the first repair round), reset trees sized
before routing, and useful skew at the last setup misses in the third repair round. The bench and its
vectors are release 1.0's, locked, and pass; the committed LEF abstract and pin order of release 1.0
(views/) equal the built ones. Runs 27, 28 and 30 (runs/r27_routed_base.rst, runs/r28_tree_stage_sizing.rst,
runs/r30_make_signoff.rst) found the misses on the way: port skew, then setup in filter lane 0, clock-pin
slew at moved port registers and an abstract obstruction one track wider than release 1.0's.

`make signoff` runs the flow and three post-route repair rounds: `make eco` from sign-off's own extraction,
`make eco2` (gate sizing, pin swaps and buffers beside slow clock pins) and `make eco3` (useful skew at
registers still below the setup margin, then sizing of the cells that a query picks from the worst paths on
sign-off's extraction), then builds the hand-off views and runs the sign-off and the project's checks.
Release 1.0's record (run 25) showed the command repeats stage for stage from a clean checkout.

## Targets

Figures come from run 31, the release run of 1.1 (runs/r31_release.rst: `make signoff` from scratch at
d0e85db, then `--record` and `--release` on the same database), unless another run is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 225 ps uncertainty | 7.5 ns | setup +0.027 ns (u_config/cfg_ped[147] to filter lane 0's ped_sample[7]); typical +1.274 ns, fast +1.932 ns | r31 |
| hold, every corner | 0 | slow +0.269 ns, typical +0.147 ns, fast +0.086 ns (u_cluster/hit0_left[6] to u_hit_lane0/g_queue[3].behind[10]) | r31 |
| recovery, removal | 0 | recovery +3.328 ns, removal +0.185 ns at worst | r31 |
| APB clock, scan shift | 25 ns, 40 ns | met; shift mode at the slow corner: setup +2.743 ns, recovery +3.628 ns | r31 |
| input and output budgets | 3.4 / 4.1 / 2.6 / 3.75 / 10 ns | met (output setup +1.431 ns at worst, output hold +0.160 ns) | r31 |
| port skew | 0.5 ns | 0.382 ns at the slow corner (u_bist/sram_din[41]); 0.225 ns typical, 0.182 ns fast | r31 |
| clock-pin slew, typical | 150 ps | 115.8 ps (u_event_buffer/fifo[235]) | r31 |
| slew, capacitance, fanout | Liberty's, 8 | none over at any corner | r31 |
| antenna | kit's rules | none over | r31 |
| DRC, LVS | clean | DRC main rules clean (590 rules; extra rules not run); LVS clean, 206,170 instances | r31 |
| static IR drop | 3% per rail | VDD 2.4 mV (0.200%), VSS 9.14 mV (0.761%), fed from an assumed chip grid at 200 um | r31 |
| outline | about 2:1, die at most 2,081,000 um2 | die 2,029.28 x 1,025.48 um (2,080,986 um2), core 2,009.28 x 1,005.48 um, unchanged from 1.0 | r31 |
| pins and abstract | release 1.0's | views/tpp.lef and views/tpp_pins.csv equal the built views | r31 |
| starting utilization | 56% | 56.18% of the frozen core at RTL freeze; 54.95% for release 1.1's netlist at floorplan, 69.89% after routing and repair | r18; r31 |
| row interval | at most 12 cycles | 12 | r31 |
| candidate latency | at most 38 cycles | 36 in the workload, 37 worst over the bench | r31 |
| cells | about 33,000 (estimate) | 45,739 cells after synthesis with FILTER_LANES = 2 (42,751 logic cells; 52,839 with 3 lanes in r01); 56,380 cells placed in the final database | r31 |
| power, workload at 133 MHz, typical corner | 56.0 mW from release 1.1 | 35.763 mW (release 1.0: 74.58 mW, r25) | r31 |
| clk insertion delay | none set | registers 1.48 to 3.15 ns at the slow corner (free branches mean 1.74 ns, behind gates 2.78 ns); 0.60 to 1.29 ns at the fast | r31 |
| global-route overflow | none | 0; detailed routing 0 violations | r31 |

Coverage over all runs of the bench: 99.45% of lines and 98.09% of branches. Mutants: 27 of 30, 18 of 20 in
control logic; the five survivors change no output for any legal input (runs/r13_post_route_repair.rst).
The cell count is 39% over the 33,000 estimate with two filter lanes, the smaller of the two settings;
nothing was padded or cut (runs/r01_synthesis.rst).

## Checks not run or not passed

- Release 1.2: no sign-off run of the base or of the ECO on a repaired base. Run 34 stopped after the base
  missed setup; run 33's ECO trial ran only lock, design, structure, equiv, frozen and gatesim.

- The kit's extra DRC rules (`extra_rules = false`): their first part had not ended after 78 minutes in
  run 11. Density was not checked, and the block carries no metal fill.
- The stricter copy of the kit's antenna deck for nets across the SRAM edges.
- The three-lane build past placement (only synthesis and the bench run with `FILTER_LANES=3`).
- Dynamic IR drop and electromigration: the drop is static, from the workload's average power.
- Chip-level timing with the hand-off models: the models are checked against flat timing of the block at
  eight ports (`make views-check`), not in a chip.
- The flow's `make lvs`, which fails as installed; sign-off's LVS stands.

## Known weaknesses

- Release 1.2's base missed setup by about 2 ns in filter lane 0 in run 34, where the spare clusters had
  pushed the design's cells aside. The committed placement puts them into free sites only (run 35), which
  brought the routed base back to release 1.1's starting slack; it has not been through the repair rounds
  and sign-off. The cover still counts registers and not how full a bin is.
- The ECO's spare choice is greedy, counter by counter: DECISION_IGNORED's NAND4s came from clusters 10 and
  24, 350 um from its registers, because the nearer ones were taken, and four of the long new nets needed a
  spare diode (run 33).
- The ECO does not hold the other nets' wiring: in run 33 the detailed router moved about 50 neighbours
  besides the 95 nets that the change touched (148 rerouted in all). Only a sign-off run on a repaired base
  can show what that costs; none has run yet.
- The greedy cover puts a few clusters 50 um apart, and registers inside the event-buffer column are up to
  565 um from a cluster.
- The saturation test (eco/saturating_counters_tb.patch) does not wrap EVENTS, drives each counter by one
  cause only (pretriggers refused under BIST, decisions with an empty queue, rows inside the 12 cycles), and
  measures the APB read's sampling cycle at one clk-to-pclk phase rather than taking it from the
  specification.
- In runs 33 and 34 the same inputs at 12 threads gave different global-route checksums and equal routed
  databases.

- The margins are thin: setup +0.027 ns at the slow corner, at a `ped_sample` register of filter lane 0,
  after twenty stages of logic from `lin_select`, and hold +0.086 ns at the fast corner. Without latency
  balancing the free-running registers are clocked up to 1.2 ns apart, and this path's capture clock came
  0.13 ns early (runs/r30_make_signoff.rst). The third round delays the clock of such a register by a chain
  of buf_2 (five in run 31); sizing on that path had bought less after routing than the round's own timing
  promised, because the larger cells were legalised and their nets routed longer. The round's sizing still
  takes no account of that.
- Registers behind a clock gate with a tree of their own are clocked up to 1.4 ns after the free registers
  (mean 2.78 ns against 1.74 ns at the slow corner in run 31), and the repairs put hold delay on the paths
  into them (1,659 hold buffers, 0.74 mW).
- Port skew rests on two steps: buf_2 chains after the tree (flow/port_balance.tcl), whose port-register
  search leaves out the scan ports, and the first round's port step (flow/eco_ports.tcl), which counts them
  and moves the registers still over 0.35 ns. That step times a moved register on its old wire until
  routing; the second round's clock-pin buffers mend the slew that this left (228 ps in run 30, 115.8 ps at
  worst in run 31).
- The second round's clock-pin buffers are not followed by a hold repair. In run 31 that round read
  -0.011 ns at two event-buffer FIFO registers' scan inputs after their buffer; sign-off reads +0.092 ns.
- The clock tree has smaller cells but not fewer: 2,267 clock-tree cells in run 31 (release 1.0: 1,908),
  port delay chains and clock-pin buffers among them, against a floor of about 1,070 for 7,436 sinks at a
  fanout of 8.
- The clock nets route at the default width and spacing, since the tree builder's non-default rules
  stopped the global router with the port chains in place (GRT-0183).
- Some clock-tree nets run round the event-buffer column: the tree builder counts wire straight across the
  SRAMs, and the router goes round them; the rounds only put a buffer beside each clock pin slower than
  120 ps at the typical corner.
- The abstract's obstruction ends at x = 2,021.425 um, as in release 1.0, and routing is blocked east of
  it; the 7.855 um strip to the east edge is left to the chip (doc/integration.rst).
- `make eco3`'s query refuses a swap when the slew and capacitance violations on the cell's own nets grow in
  number, so a swap that only worsens one already there passes. The downsizing pass (`ECO_DOWNSIZE=1`) is
  off and has not been run.
- The second round's own slack on the paths it touches rests partly on the resizer's Steiner estimate
  (run 24: +0.112 ns in the round, -0.021 ns routed). Only the sign-off run after a round decides.
- With `ECO_TREES=1`, which `make signoff` does not use, the nets that the tree steps change would be timed
  with no wire in the round (doc/floorplan.rst, Post-route repair).
- The Liberty models hold for a 100 ps input edge only; their arcs have no transition axis.
- Run 28's reports went with a replaced machine; its record keeps the figures only.

## Using it

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with
OpenROAD and Yosys (with `read_slang`), KLayout, Verilator, Icarus Verilog (scan shift and four-state
simulations), Python 3, KLayout's Python module (`$PYTHON_EXE`) for the layout pictures, and the IHP
SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's tests, `signoff run signoff/tpp.toml --only lock,design,bench,coverage,mutants`, the bench with
three filter lanes, the patched bench of release 1.2's ECO on the patched RTL (`make eco-bench`), the flow through
global placement with its checks, `signoff run --early` on the placed database, and the floorplan check's
self-test. It ends with a line `ci: N passed, N failed`.

`make signoff` rebuilds everything from a clean checkout: the flow to GDS (`make finish`), four repair
rounds on the routed database (`make eco` from the sign-off run's own extraction of it, then `make eco2`,
`make eco3` and `make eco4`, doc/floorplan.rst), then the hand-off views from a parasitics-only sign-off run, then
`signoff run signoff/tpp.toml` on the last round's database, which holds the built abstract and pin order to
views/, then the power breakdown and the project's own checks. It then makes release 1.2's metal-only ECO on
that database (`make eco-sources`, `make eco-synth`, `make eco-metal`), keeps the base's views in
build/views-base, builds the hand-off views again from the ECO's database, and runs `signoff run
signoff/tpp_eco.toml` on it with the power breakdown, the floorplan check and the scan shift of the ECO's
netlist. Each step prints one line (scripts/signoff.sh). The flow and the repair rounds run
at 12 threads and the sign-off run at 8 jobs; the thread counts are pinned because the router's result
follows them. In run 30, alone on a 15-core machine, the flow took 31 minutes (detailed routing 20), the
three rounds 21, 12 and 9, the views 3, the sign-off run 9 and the project's own checks 4, 89 minutes in
all; run 31, which shared the machine for part of its time, took 100 minutes. The sign-off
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
`make eco`, `make eco2`, `make eco3`, `make eco4`, `make eco-sources`, `make eco-bench`, `make eco-synth`, `make eco-metal`
(doc/integration.rst, Spare cells and metal-only ECOs), `make spare-map` (doc/spare_map.rst), `make
spare-picture`, `make density-report` (the kit's density rules on the block alone), `make groute` (trial global
route), `make power-estimate` (workload
power of an unrouted stage, `ESTIMATE_STAGE=4_cts` by default, from sign-off's activity). Add `FILTER_LANES=3` to build the three-lane variant under
`build/flow3`. `build/` may be a link to a cache folder.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog, one module per file; top `tpp` (the base design) |
| eco/ | release 1.2's change of function as patches on copies of rtl/ and tb/ |
| tb/, tests/cases/ | self-checking testbench and its vectors, generated by tests/cases/gen_cases.py from the model |
| model/ | bit-exact reference model and its tests |
| constraints/ | SDC by mode (`func`, `shift`), the flow's SDC and the views' SDC |
| flow/ | ORFS configuration, the floorplan, pin, grid, scan and clock hooks, and the post-route repair |
| scripts/ | project checks and report scripts |
| signoff/ | sign-off configurations (tpp.toml for the base, tpp_eco.toml for the ECO, shared checks in tpp_common.toml), locked limits and the list of open items |
| doc/ | specification, interface, floorplan, integration notes, design review |
| runs/ | table of runs and a record of each run that decided something |
| views/ | LEF abstract and pin order of release 1.0, which every sign-off holds the built views to |

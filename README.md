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

**Status: release 1.2 is signed off, base and ECO.** Run 37 (runs/r37_release.rst) ran `make signoff` once on
a clean checkout of commit fe4ebd5, built from scratch, in 148 minutes. 26 of its 27 steps passed. The one
that failed was the base's sign-off step, on two items that the release steps retire: `tpp` read SIGNOFF FAIL
on the record (one figure moved by release 1.2) and on the pending row `tpp:slack`, under which nothing failed
any more, and `tpp_eco` read SIGNOFF OPEN on its `record` row alone. `signoff run --record` on each
configuration renewed runs/signoff.csv, both rows were removed (signoff/pending is empty), and `signoff run
--release` on the same databases gave SIGNOFF PASS for `tpp` (the base) and for `tpp_eco` (the ECO), in both
modes and at every corner, with nothing open. The ECO's `[frozen]` check found 0 changes to the base layers,
pins, pin order and outline against the base's final database, and its goals 0 cells added, removed, resized
or moved.

| Release | Commit | Run |
|---|---|---|
| 1.0 | 8ed8302 | r25 |
| 1.1 | d0e85db | r31 |
| 1.2 | fe4ebd5 | r37 (base and ECO) |

Release 1.2 puts 672 spare gates and diodes and 192 tie cells in 32 clusters into the base layers
(flow/spares.tcl, doc/floorplan.rst, doc/spare_map.rst), and makes OVERRUNS, PRETRIG_IGNORED and
DECISION_IGNORED saturate at 0xFFFF by a metal-only ECO on the base's final database (`make eco-metal`,
doc/integration.rst). rtl/ and tb/ still build the base, whose counters wrap as in release 1.1; the change
is a patch in eco/ on copies of them, signed off under signoff/tpp_eco.toml. The ECO used 33 of the 672
spares (12 NAND4, 3 NOR4, 4 NOR2B, 1 AND2, 1 A21O, 7 buf_8, 5 buf_2), changed the pins of 110 nets and
routed them in 354 s with no violation and no antenna fault; the wire grew by 14.1 mm (0.34%) and the
workload power by 0.005 mW. The base's setup is +0.073 ns and the ECO's +0.072 ns, both at filter lane 0's
`lin_sample[4]`; the saturating counters' own paths keep +0.157 ns at worst (DECISION_IGNORED). The base
needed a fourth repair round (`make eco4`) after run 36 found it 0.023 ns short at `bist_en`'s clock-gate
enables, and the ECO a choice of spares tree by tree after run 36 found it 1.243 ns short at
DECISION_IGNORED (runs/r36_make_signoff.rst, runs/r38_eco_trials.rst).

Release 1.1 keeps release 1.0's function, pins and outline, and takes 52% less power. It adds clock gates on
the registers that only hold (configuration registers and tables, BIST pin registers, the ADC row, SRAM
read captures, readout FIFO), a clock tree with smaller cells and no latency balancing, port registers
balanced against the mean clock latency (in the tree stage and the first repair round), reset trees sized
before routing, and useful skew at the last setup misses in the third repair round. The bench and its
vectors are release 1.0's, locked, and pass; the committed LEF abstract and pin order of release 1.0
(views/) equal the built ones. Runs 27, 28 and 30 (runs/r27_routed_base.rst, runs/r28_tree_stage_sizing.rst,
runs/r30_make_signoff.rst) found the misses on the way: port skew, then setup in filter lane 0, clock-pin
slew at moved port registers and an abstract obstruction one track wider than release 1.0's.

`make signoff` runs the flow and four post-route repair rounds: `make eco` from sign-off's own extraction,
`make eco2` (gate sizing, pin swaps and buffers beside slow clock pins), `make eco3` (useful skew at
registers still below the setup margin, then sizing of the cells that a query picks from the worst paths on
sign-off's extraction) and `make eco4` (port budgets set again on sign-off's extraction, then sizing and hold
repair), then builds the hand-off views and runs the sign-off and the project's checks on the base, and
then makes, signs off and checks the ECO. Release 1.0's record (run 25) showed the command repeats stage for
stage from a clean checkout, and runs 36 and 37 gave the same routed flow database (stage checksum
c79c2bb33083cf0f9d1e) and the same three first rounds.

## Targets

Figures come from run 37, the release run of 1.2 (runs/r37_release.rst: `make signoff` from scratch at
fe4ebd5, then `--record` and `--release` of each configuration on the same databases), unless another run is
named. The base is the design that rtl/ and flow/ build, signed off under signoff/tpp.toml; the ECO is that
database with release 1.2's saturating counters made in metal, signed off under signoff/tpp_eco.toml.
Release 1.1's figures (run 31) are in runs/r31_release.rst.

| Target | Limit | Base (r37) | ECO (r37) |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 225 ps uncertainty | 7.5 ns | setup +0.073 ns (filter lane 0's raw_sample[5] to lin_sample[4]); typical +1.285 ns, fast +1.924 ns | +0.072 ns (the same path); typical +1.285 ns, fast +1.924 ns; the counters' own paths +0.157 ns at worst |
| hold, every corner | 0 | slow +0.300 ns, typical +0.163 ns, fast +0.087 ns (u_config/bus_wdata[8] to cfg_threshold[8]) | slow +0.300 ns, typical +0.163 ns, fast +0.088 ns (the same path) |
| recovery, removal | 0 | recovery +3.364 ns, removal +0.210 ns at worst | recovery +3.361 ns, removal +0.210 ns |
| APB clock, scan shift | 25 ns, 40 ns | met; shift mode at the slow corner: setup +2.928 ns, recovery +3.589 ns | the same |
| input and output budgets | 3.4 / 4.1 / 2.6 / 3.75 / 10 ns | met (output setup +1.434 ns at worst, output hold +0.197 ns) | met (+1.434 ns, +0.197 ns) |
| port skew | 0.5 ns | 0.394 ns at the slow corner (u_bist/sram_din[41]); 0.229 ns typical, 0.141 ns fast | 0.394 ns; 0.229 ns typical, 0.141 ns fast |
| clock-pin slew, typical | 150 ps | 117.7 ps (u_hit_lane0/term_xx[7]) | 117.7 ps |
| slew, capacitance, fanout | Liberty's, 8 | none over at any corner | none over |
| antenna | kit's rules | none over | none over |
| DRC, LVS | clean | DRC main rules clean (590 rules; extra rules not run); LVS clean, 204,583 instances, 57,626 nets | DRC main rules clean; LVS clean, 204,583 instances, 57,626 nets |
| static IR drop | 3% per rail | VDD 1.15 mV (0.096%), VSS 9.09 mV (0.758%), fed from an assumed chip grid at 200 um | VDD 0.096%, VSS 9.10 mV (0.758%) |
| outline | about 2:1, die at most 2,081,000 um2 | die 2,029.28 x 1,025.48 um (2,080,986 um2), core 2,009.28 x 1,005.48 um, unchanged from 1.0 | unchanged (frozen: 0 changes) |
| pins and abstract | release 1.0's | views/tpp.lef and views/tpp_pins.csv equal the built views | equal; frozen pins and pin order: 0 changes |
| metal-only change | no cell added, removed, resized or moved | | 0, 0, 0, 0; frozen base layers: 0 changes; 33 spares used |
| starting utilization | 56% | 56.18% of the frozen core at RTL freeze (r18); 70.33% after routing and repair, spares included | 70.33% |
| row interval | at most 12 cycles | 12 | 12 |
| candidate latency | at most 38 cycles | 36 in the workload, 37 worst over the bench | 36, 37 worst |
| cells | about 33,000 (estimate) | 45,739 cells after synthesis with FILTER_LANES = 2 (42,751 logic cells; 52,839 with 3 lanes in r01); 57,322 cells placed in the final database, spares and ties included | 45,812 cells in the new RTL's synthesis; 57,322 placed, as the base |
| power, workload at 133 MHz, typical corner | 56.0 mW from release 1.1 | 35.932 mW (release 1.1: 35.763 mW, r31; release 1.0: 74.58 mW, r25) | 35.937 mW |
| clk insertion delay | none set | registers 1.43 to 3.09 ns at the slow corner (free branches mean 1.72 ns, behind gates 2.74 ns); 0.58 to 1.27 ns at the fast | mean arrival 2.382 ns slow, 0.974 ns fast, as the base |
| global-route overflow | none | 0; detailed routing 0 violations | ECO route 0 violations |
| saturation of OVERRUNS, PRETRIG_IGNORED, DECISION_IGNORED | at 0xFFFF, DECISION_IGNORED's step of two included | wrap at 16 bits (release 1.1's function) | bench run `saturation` passes on the new RTL and on both gate netlists; the edited netlist is proved equal to the new RTL's synthesis |

Coverage over all runs of the bench: 99.45% of lines and 98.09% of branches. Mutants: 27 of 30, 18 of 20 in
control logic; the five survivors change no output for any legal input (runs/r13_post_route_repair.rst).
The cell count is 39% over the 33,000 estimate with two filter lanes, the smaller of the two settings;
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

- No spare cluster lies within 100 um of the three counters in u_config: the greedy cover counts registers
  within 200 um and not how many spares a change near them needs. Release 1.2's ECO took 12 NAND4 from seven
  clusters 130 to 360 um away, with spare buffers on the long new nets. The cover also counts registers and
  not how full a bin is.
- The ECO's spares are chosen tree by tree and gate by gate, by distance, not by timing. In run 37
  DECISION_IGNORED's step gates took their spares after its full flag's gates had used cluster 17's NOR2B and
  buffers, so the step's A21O drives its loads 124 um unbuffered; its counter keeps +0.157 ns. Taking the
  step gates first gave +0.452 ns in a trial on run 36's base (runs/r38_eco_trials.rst,
  runs/r38_eco_step_first.patch); that order is not in the release.
- The ECO does not hold the other nets' wiring: in run 33 the detailed router moved about 50 neighbours
  besides the nets that the change touched. Run 37's sign-off of the ECO is the check of what that costs:
  setup moved from +0.073 to +0.072 ns and hold from +0.087 to +0.088 ns.
- The fourth repair round exists because the rounds time the ports from the reference registers that the
  flow picked after the tree, while sign-off picks them on its own extraction; only the fourth round picks
  them again (doc/floorplan.rst, Post-route repair).
- The greedy cover puts a few clusters 50 um apart, and registers inside the event-buffer column are up to
  565 um from a cluster.
- The saturation test (eco/saturating_counters_tb.patch) does not wrap EVENTS, drives each counter by one
  cause only (pretriggers refused under BIST, decisions with an empty queue, rows inside the 12 cycles), and
  measures the APB read's sampling cycle at one clk-to-pclk phase rather than taking it from the
  specification.
- In runs 33 and 34 the same inputs at 12 threads gave different global-route checksums and equal routed
  databases.

- The margins are thin: setup +0.073 ns at the slow corner in release 1.2's base (+0.072 ns in the ECO), at
  `lin_sample[4]` of filter lane 0, and hold +0.087 ns at the fast corner; in release 1.1 setup was
  +0.027 ns at a `ped_sample` register of the same lane, after twenty stages of logic from `lin_select`. The
  third round delayed all eleven `ped_sample` registers of that lane in run 37 (3 or 4 buf_2 each). Without latency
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
follows them. In run 37, on a 15-core machine that it shared for part of its time (a trial
at three threads, a CI rehearsal, and from its ECO part on the base's `--record` run at 4 jobs), the flow took 32 minutes (detailed routing 18), the four rounds 18, 17, 17 and 13,
the base's views 5, its sign-off run 11 and the project's own checks 6; the ECO part took 29 minutes
(synthesis 1, `make eco-metal` 11, views 4, sign-off 11, checks 2), 148 minutes in all. Each `--record` and
`--release` run takes about 10 minutes more. The sign-off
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

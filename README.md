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

**Status: release 1.4 is signed off.** Run 42 (runs/r42_release.rst) ran `make signoff` once on a clean
checkout of commit c65f27c, built from scratch, in 107 minutes. 23 of its 24 steps passed; the one that failed
was the sign-off step, on the record alone (one more excepted endpoint, the new crossing's). `signoff run
--record` renewed runs/signoff.csv, and `signoff run --release` on the same database gave SIGNOFF PASS for `tpp`
in both modes and at every corner, with nothing open (signoff/pending is empty).

| Release | Commit | Run |
|---|---|---|
| 1.0 | 8ed8302 | r25 |
| 1.1 | d0e85db | r31 |
| 1.2 | fe4ebd5 | r37 (base and metal-only ECO) |
| 1.3 | 9a379d1 | r40 |
| 1.4 | c65f27c | r42 |

Release 1.4 is a new layout whose APB front end does not depend on the order or the spacing of the two resets'
releases. The front end sees rst_n through three pclk stages, the first cleared by rst_n, so that every register
that reads its view sees one value at an edge; the request is high only in WAIT; after its reset the clk side
serves nothing until it has taken the front end's `down_seen`, and the front end holds `down_seen`, and raises no
request, until the clk side's answer `down_taken` has come back through a synchronizer; the answer to an access is
not cleared by rst_n (doc/specification.rst, Clocks, resets and modes; doc/design_review.rst, DR-44 to DR-47 and
DR-51). In run 42 `make apb-timing` released rst_n and presetn from 52 ns apart in either order at eight clk
periods from 7.5 to 75 ns and found no hang in 66,816 cases; its self-test finds 364 hangs at 12 ns on release
1.3's front end. `make reset-race` drops rst_n at ten pclk edges through an access and lets each register that pclk
clocks see it on either side of the edge, in 3,840 cases, all passing; its self-test fails on release 1.2's front
end. The shift mode leaves scan_en free, so that its paths from the pin to every scan enable and clock-gate test
enable are timed at 40 ns against its 10 ns budget (DR-48). Release 1.2's saturating counters are in the RTL; its
metal-only ECO scripts (flow/eco_metal*.tcl, eco/, signoff/tpp_eco.toml) stay in the tree, outside the build and
CI, and run at commit c8a3a0d. The bench that sign-off runs is a copy of the locked bench with the saturation and
reset-pulse tests added by patches in tests/ (DR-49). Metal3's global-route adjustment is 0.35, since 0.4 left the
channels' east mouths one track short after the flow's own repair (doc/floorplan.rst).

After release 1.4 the documents were corrected; the RTL and the layout are release 1.4's. The specification's clk
period bound is 1.5 times the pclk period (37.5 ns with pclk at 25 ns), where release 1.4 gave three times: with a
slower clk, an access right after a presetn pulse can return the answer of the access that the pulse cut (run 43,
runs/r43_presetn_sweep.rst: from 51.5 ns; DR-52). `make apb-timing` now pulses presetn alone through reads and
writes of registers and the position table and checks the next access's data and every register that either access
could reach. The interface gives the length of an access in pclk cycles at each clk period (doc/interface.rst,
APB).

The base layers carry 551 spare gates and 58 antenna diodes in 29 clusters, with 174 tie cells, all free
(run 42; flow/spares.tcl, doc/floorplan.rst, doc/spare_map.rst). Release 1.2 made its counters saturate by a
metal-only ECO on 33 of them (run 37, runs/r37_release.rst).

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
sign-off's extraction) and `make eco4` (port budgets set again on sign-off's extraction, port-chain buffers with
slow loads swapped for buf_8, then sizing and hold repair), then builds the hand-off views and runs the sign-off
and the project's checks. Release 1.0's record (run 25) showed the command repeats stage for stage from a clean
checkout, and runs 36 and 37 gave the same routed flow database (stage checksum c79c2bb33083cf0f9d1e).

## Targets

Figures come from run 42, the release run of 1.4 (runs/r42_release.rst: `make signoff` from scratch at
c65f27c, then `--record` and `--release` on the same database), unless another run is named. Release 1.3's
figures (run 40) are in runs/r40_release.rst, release 1.2's (run 37) in runs/r37_release.rst and release 1.1's
(run 31) in runs/r31_release.rst.

| Target | Limit | r42 |
|---|---|---|
| core clock, slow corner, 5% OCV, 225 ps uncertainty | 7.5 ns | setup +0.066 ns (filter lane 0's lin_select[5] to ped_sample[8]); typical +1.400 ns, fast +1.969 ns |
| hold, every corner | 0 | slow +0.267 ns, typical +0.134 ns, fast +0.060 ns (u_cluster/hit0_mid[4] to a queue register of hit lane 1) |
| recovery, removal | 0 | recovery +2.351 ns, removal +0.237 ns at worst |
| APB clock, scan shift | 25 ns, 40 ns | met; shift mode, scan_en timed from its pin: setup +2.245 ns at the slow corner (worst path from rst_n; every path from scan_en has at least that), recovery +2.995 ns, hold +0.060 ns at the fast corner |
| input and output budgets | 3.4 / 4.1 / 2.6 / 3.75 / 10 ns | met (output setup +1.137 ns at worst, output hold +0.205 ns) |
| port skew | 0.5 ns (1.2 ns in the shift mode) | 0.326 ns at the slow corner (u_hit_lane1/g_queue[2].behind[7]); 0.207 ns typical, 0.137 ns fast; shift mode 0.994 ns, every scan flop being a port register there through scan_en |
| clock-pin slew, typical | 150 ps | 116.1 ps (u_event_buffer/fifo[241]) |
| slew, capacitance, fanout | Liberty's, 8 | none over at any corner |
| antenna | kit's rules | none over |
| DRC, LVS | clean | DRC main rules clean (extra rules not run); LVS clean, 204,901 instances, 57,786 nets |
| static IR drop | 3% per rail | VDD 6.23 mV (0.519%), VSS 3.63 mV (0.303%), fed from an assumed chip grid at 200 um |
| outline | about 2:1, die at most 2,081,000 um2 | die 2,029.28 x 1,025.48 um (2,080,986 um2), core 2,009.28 x 1,005.48 um, unchanged from 1.0 |
| pins and abstract | release 1.0's | views/tpp.lef and views/tpp_pins.csv equal the built views |
| starting utilization | 56% | 56.18% of the frozen core at RTL freeze (r18); 70.38% after routing and repair, spares included |
| row interval | at most 12 cycles | 12 |
| candidate latency | at most 38 cycles | 36 in the workload, 37 worst over the bench (r40; the bench and the datapath are unchanged) |
| cells | about 33,000 (estimate) | 45,869 cells after synthesis with FILTER_LANES = 2 (52,839 with 3 lanes in r01); 57,448 cells placed in the final database, spares and ties included |
| clk insertion delay | none set | mean arrival 2.438 ns at the slow corner, 0.997 ns at the fast (port registers) |
| power, workload at 133 MHz, typical corner | 56.0 mW from release 1.1 | 35.755 mW (release 1.3: 36.091 mW, r40; release 1.0: 74.58 mW, r25) |
| global-route overflow | none | 0 in the flow's routes (Metal3 adjusted to 0.35) and no congestion warning in the four rounds; detailed routing 0 violations |
| saturation of OVERRUNS, PRETRIG_IGNORED, DECISION_IGNORED | at 0xFFFF, DECISION_IGNORED's step of two included | bench run `saturation` passes on RTL and on both gate netlists |
| APB front end through an rst_n at any pclk edge | the cut access completes, later ones are served | `make reset-race`: 3,840 cases pass (RTL); bench run `reset_pulse` passes on RTL and both gate netlists |
| APB after short rst_n pulses, after both resets released in either order and after presetn pulses alone, clk up to 1.5 times pclk | no access hangs or returns another access's answer, and no other register changes | `make apb-timing`: presetn sweep (r43) 2,738,460 cases, no failure up to 50 ns, the first at 51.5 ns; rst_n and both resets (r42) 101,600 cases, no hang up to 80 ns; self-tests: release 1.3's front end hangs in 364 of 8,352 cases at 12 ns, the presetn sweep fails at 60 ns |

Coverage over all runs of the bench: 99.47% of lines and 98.18% of branches (run 42). Mutants: 26 of 30, 18 of 20 in control logic (run 42). The survivors are listed under Known
weaknesses. The cell count is 39% over the 33,000 estimate with two filter lanes, the smaller of the two
settings; nothing was padded or cut (runs/r01_synthesis.rst).

## Checks not run or not passed

- The kit's extra DRC rules (`extra_rules = false`): their first part had not ended after 78 minutes in
  run 11. Density was not checked, and the block carries no metal fill.
- The stricter copy of the kit's antenna deck for nets across the SRAM edges.
- The three-lane build past placement (only synthesis and the bench run with `FILTER_LANES=3`).
- Dynamic IR drop and electromigration: the drop is static, from the workload's average power.
- Chip-level timing with the hand-off models: the models are checked against flat timing of the block at
  eight ports (`make views-check`), not in a chip.
- The flow's `make lvs`, which fails as installed; sign-off's LVS stands.
- The reset-race simulation and the APB timing sweep on a gate netlist: they run on RTL only, in zero delay;
  the bench's `reset_pulse` run is the test of the front end that runs on the netlists, and `make answer-reach`
  measures on the layout, without derate, the one path that the handshake of `down_seen` rests on.
- Release 1.2's metal-only ECO procedure (flow/eco_metal*.tcl, signoff/tpp_eco.toml): not run from release
  1.3; it runs at commit c8a3a0d.

## Known weaknesses

- The reset-race simulation runs on RTL in zero delay, two-state, and cuts only reads and writes of CTRL. It
  splits the registers that pclk clocks at an rst_n fall; presetn falling at a clk edge is not simulated, and
  rests on the structure that sign-off's crossings check verifies: the request and `down_seen` reach the clk
  domain, and `down_taken` the pclk domain, only through synchronizers, and the held address, data and
  direction have no reset.
- A position-table write that the clk side performs in the cycles just before rst_n falls stays written even
  when the access ends with PSLVERR (DR-47; doc/interface.rst, Where requests meet). Not tested.
- The reset-race bench ends each transfer half a pclk cycle early: it lowers PSEL and PENABLE before the edge
  that completes the transfer, which AMBA APB does not allow, so the front end's finished-access state ends one
  cycle sooner there than with a compliant master. The locked bench and the APB timing bench hold both through
  that edge.
- Mutant survivor 2, `if (start)` stuck at 0 in the logic of `u_apb.req`, raises the request one pclk cycle
  later, so an access takes one pclk cycle longer; no test checks the length of an access (`make apb-timing`
  reports it only; doc/interface.rst, APB). The other survivors (3, 5, 22, 100 and 103) are those of
  release 1.2.
- The clk period bound, 1.5 times the pclk period (doc/specification.rst, Clocks, resets and modes), rests on
  `make apb-timing`'s presetn sweep: in 2,738,460 cases run 43 found none failing at 50 ns or below, 50 at
  51.5 ns, none at 52.5 ns and 403 at 55 ns (the failures depend on how the clk edges fall against pclk's). The
  margin is that of a measurement, not of a proof: the sweeps run on the RTL in zero delay, with pclk at 25 ns
  only, at eight clk phases and with presetn falling in 0.23 ns steps; pulses of 0.3, 6.2 and 20 ns only; the
  next access is always a read of FIT. Every failure found was the next read returning the cut access's answer,
  some with the RTL's assertion on the held request firing; no sweep found a register changed by presetn (the
  self-test shows that the check finds one). The sweeps of rst_n alone and of both resets find no hang up to
  80 ns and 75 ns (run 42).
- The handshake of `down_seen` rests on two timing facts: the clk domain's reset clears `down_taken` and reaches
  the pclk synchronizer within a pclk period of the view's first stage, so a stale answer is never taken; and
  the view stays down for two pclk edges after the fall. constraints/crossings.sdc bounds the first to 15 ns
  (7.5 ns from the pin, 7.5 ns across), and `make answer-reach` measures it on the layout without derate
  (run 42: at least 21.418 ns to spare, slow corner). The second is the RTL's, and the simulations rest on it. An rst_n pulse that resets the clk domain
  but that the view's second stage misses would leave the clk side waiting for `down_seen`: it would have to
  fall within a flop's setup time before a pclk edge and rise before that edge. The documents give no minimum
  rst_n pulse width that forbids it, and no simulation tries it.
- The request's crossing is listed under the name of the flop that synthesis merges it into
  (`u_apb.state[2]`, the state's one-hot WAIT bit), in signoff/tpp_common.toml and constraints/crossings.sdc.
  A synthesis that encodes the state otherwise renames it; sign-off's crossings check then fails, as it did
  in run 39.
- The repair rounds' incremental global route allows congestion (run 39 stopped there on GRT-0116); the
  detailed router and sign-off's routing and DRC checks judge the result. Run 42's rounds gave no congestion
  warning. The channels' east mouths beside the event-buffer SRAMs are the block's routing limit: the flow's
  incremental route after its own repair stopped there on 9 tiles one track over with Metal3's adjustment at
  0.4 (first attempt of run 42), and 0.35 gives the router about one more Metal3 track per tile everywhere, which
  only sign-off's routing and DRC checks judge.
- With scan_en timed in the shift mode every scan flop is a port register there: port skew in that mode is
  0.994 ns (run 42) against its 1.2 ns limit.
- No spare cluster lies within 100 um of the three counters in u_config, and the greedy cover counts
  registers within 200 um, not how many spares a change near them needs, nor how full a bin is. Release 1.2's
  ECO took 12 NAND4 from seven clusters 130 to 360 um away (runs/r37_release.rst); its scripts choose spares by
  distance, not timing, and do not hold the other nets' wiring (runs/r33_eco_trial.rst, runs/r38_eco_trials.rst).
- The fourth repair round exists because the rounds time the ports from the reference registers that the
  flow picked after the tree, while sign-off picks them on its own extraction; only the fourth round picks
  them again (doc/floorplan.rst, Post-route repair).
- The greedy cover puts a few clusters 50 um apart, and registers inside the event-buffer column are up to
  549 um from a cluster (run 42).
- The saturation test (tests/saturating_counters_tb.patch) does not wrap EVENTS, drives each counter by one
  cause only (pretriggers refused under BIST, decisions with an empty queue, rows inside the 12 cycles), and
  measures the APB read's sampling cycle at one clk-to-pclk phase rather than taking it from the
  specification.
- In runs 33 and 34 the same inputs at 12 threads gave different global-route checksums and equal routed
  databases.

- The margins are thin: setup +0.066 ns at the slow corner in release 1.4, from `lin_select[5]` to
  `ped_sample[8]` of filter lane 0, and hold +0.060 ns at the fast corner; in release 1.3 setup was +0.064 ns at
  the ADC row's clock-gate enable from adc_valid; in release 1.2 setup was +0.073 ns at `lin_sample[4]`
  of filter lane 0, and in release 1.1 it was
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

It runs the model's tests, builds the bench that sign-off runs (`make bench-sources`: a copy of the locked bench
with the saturation and reset-pulse tests added by tests/saturating_counters_tb.patch and
tests/reset_pulse_tb.patch), then `signoff run signoff/tpp.toml --only lock,design,bench,coverage,mutants`, the
locked bench with three filter lanes, the reset-race simulation of the APB front end and its self-test (`make
reset-race`, `make reset-race-selftest`), the APB timing sweep and its self-test (`make apb-timing`, `make
apb-timing-selftest`), the flow through global placement with its checks, `signoff run --early`
on the placed database, and the floorplan check's self-test. It ends with a line `ci: N passed, N failed`.

`make signoff` rebuilds everything from a clean checkout: the flow to GDS (`make finish`), four repair
rounds on the routed database (`make eco` from the sign-off run's own extraction of it, then `make eco2`,
`make eco3` and `make eco4`, doc/floorplan.rst), then the hand-off views from a parasitics-only sign-off run, then
`signoff run signoff/tpp.toml` on the last round's database, which holds the built abstract and pin order to
views/, then the power breakdown and the project's own checks, the reset-race simulation among them. Each step
prints one line (scripts/signoff.sh). The flow and the repair rounds run
at 12 threads and the sign-off run at 8 jobs; the thread counts are pinned because the router's result
follows them. In run 42, on a 15-core machine that it shared for its first 12 minutes with a CI rehearsal at low
priority, the flow took 35 minutes (detailed routing 20), the four rounds 15, 10, 9 and 12, the views 4, the
sign-off run 10 and the project's own checks 12, 107 minutes in all. Each `--record` and `--release` run
takes about 12 minutes more. The sign-off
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
| `apb-timing` | APB accesses around the two resets on the RTL (Icarus, tests/apb_timing), each case required to pass at clk periods up to the specification's bound of 37.5 ns and reported beyond it: short rst_n pulses (swept to 80 ns); rst_n and presetn released from 52 ns apart in either order (to 75 ns); presetn pulsed alone through reads and writes of registers and the position table, with the next access's data and every register it could reach checked (7.5, 12, 25 and 37.5 ns; 55 ns reported); the outcomes around the release of rst_n; the wait states while the clk domain is in reset; pclk stopping between transfers; the length of each access. The self-test runs the sweep of both resets on release 1.3's front end (tests/apb_timing/release_1_3_front_end.patch), where reads hang, and asks the presetn sweep to pass at 60 ns, where a read returns the cut access's answer |
| `answer-reach` | how soon the clk domain's reset clears the answer to `down_seen` at the front end's synchronizer, against the front end's view of rst_n, from the final database at every corner, one corner a run; it only reports |
| `reset-race` | rst_n falling at each pclk edge of an APB access in two instances of tpp, each pclk register seeing it on either side of the edge (Icarus, tests/reset_race); the self-test runs it on three patches that put back a cause of failure |
| `views` | hand-off views (doc/integration.rst): GDS, LEF abstract, Liberty and SPEF per corner, netlists, SDC, pin order, then `views-check` |
| `power-breakdown` | the sign-off run's power by unit and cell kind (clock tree, gates, free and gated flops, buffers by kind, SRAMs, logic), which must add up to its `power_mw` |

Each has a `-selftest` target (or, for the floorplan check, `check-floorplan-selftest`) that must see it
fail on a broken input, except the two clock reports and `answer-reach`, which only report. scripts/crossing_window.tcl measured
release 1.3's window for `down_seen` (run 41); the mended front end has no such window, so the script is neither
in the build nor in `make signoff`, and it runs at commit 09aad3e (`make crossing-window`). Other targets: `make bench`,
`make bench-lanes3`, `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish`,
`make eco`, `make eco2`, `make eco3`, `make eco4`, `make bench-sources`, `make bench-gatesim` (the patched bench on
a built database's final netlist), `make spare-map` (doc/spare_map.rst), `make
spare-picture`, `make density-report` (the kit's density rules on the block alone), `make groute` (trial global
route), `make power-estimate` (workload
power of an unrouted stage, `ESTIMATE_STAGE=4_cts` by default, from sign-off's activity). Add `FILTER_LANES=3` to build the three-lane variant under
`build/flow3`. `build/` may be a link to a cache folder.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog, one module per file; top `tpp` |
| eco/ | release 1.2's change of function as a patch on a copy of rtl/, which releases 1.3 and 1.4 have in rtl/; it runs at commit c8a3a0d |
| tb/, tests/cases/ | the locked self-checking testbench and its vectors, generated by tests/cases/gen_cases.py from the model |
| tests/ | the patches that add the saturation and reset-pulse tests to a copy of the bench, the reset-race simulation with its self-test patches, and the APB timing bench with its self-test patch |
| model/ | bit-exact reference model and its tests |
| constraints/ | SDC by mode (`func`, `shift`), the flow's SDC and the views' SDC |
| flow/ | ORFS configuration, the floorplan, pin, grid, scan and clock hooks, and the post-route repair |
| scripts/ | project checks and report scripts (crossing_window.tcl measured release 1.3's window and runs at commit 09aad3e) |
| signoff/ | sign-off configurations (tpp.toml, with shared checks in tpp_common.toml; tpp_eco.toml is release 1.2's ECO and runs at commit c8a3a0d), locked limits and the list of open items |
| doc/ | specification, interface, floorplan, integration notes, design review |
| runs/ | table of runs and a record of each run that decided something |
| views/ | LEF abstract and pin order of release 1.0, which every sign-off holds the built views to |

=================
Integration notes
=================

``tpp`` is delivered as a flat hard macro in IHP SG13G2 with its own power grid, six SRAMs and eight scan
chains. This page gives what the chip needs to place, power, clock, time and test it. Ports and registers
are in :doc:`interface`, the floorplan in :doc:`floorplan`. The signed-off release is 1.4 (commit c65f27c,
run 42), a new layout of the RTL with release 1.2's saturating counters and an APB front end that takes both
resets in any order; the views of ``make signoff`` are built from its final database. Figures that name run 25
are release 1.0's (commit 8ed8302), those that name run 31 release 1.1's (commit d0e85db), those that name
run 37 release 1.2's (commit fe4ebd5) and those that name run 40 release 1.3's (commit 9a379d1); they were not
measured again unless run 42 is named. The pins, outline and abstract are the same in all five releases.

Outline and pins
================

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 2,029.28 x 1,025.48 um (2,080,986 um2), origin at the south-west corner
   * - core
     - 2,009.28 x 1,005.48 um, 10 um in from every edge (the standard-cell rows cover 2,008.80 x 1,001.70 um)
   * - routing layers
     - Metal1 to Metal5 for signals, TopMetal1 for the supply straps; TopMetal2 is free over the whole block
   * - obstructions (abstract)
     - Metal1 to Metal5 and TopMetal1 from x = 0 to x = 2,021.425 um over the full height, except the pins;
       the strip from 2,021.425 um to the east edge (7.855 um) holds no block metal on any layer and is
       free for the chip's routing

Every signal pin is a Metal2 shape on the north and south edges and a Metal3 shape on the west edge, on whole
routing tracks. The east edge has no pins. ``tpp_pins.csv`` gives every pin's edge, order, layer and centre.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Span
     - Pitch (um)
   * - ``adc_valid``, ``adc_row[209:0]``
     - south
     - Metal2
     - from the east street to 20 um short of the east edge
     - 4.80
   * - ``ro_*``
     - north
     - Metal2
     - over the east street
     - 1.44
   * - ``clk``
     - north
     - Metal2
     - 40 um east of the east street
     -
   * - ``cand_*``
     - north
     - Metal2
     - the last 80% of the region east of the street
     - 5.76
   * - ``bist_*``
     - west
     - Metal3
     - along the event-buffer column
     - 3.36
   * - ``sb_*``, ``scan_*``, ``test_mode``, ``rst_n``, ``pclk``, ``presetn``, APB
     - west
     - Metal3
     - under the column
     - 1.26

The pin order and the outline are frozen in the chip floorplan from release 1.0 on. ``views/tpp.lef`` and
``views/tpp_pins.csv`` hold release 1.0's abstract and pin order, and every sign-off run fails if the views
built from its database differ from them.

Power
=====

The block's supply pins are its vertical TopMetal1 straps, 4.0 um wide at a pitch of 100.8 um, with VDD and
VSS 50.4 um apart. Each strap runs the full height of the core. The block uses no TopMetal2. The chip is
expected to run a TopMetal2 grid across the block and drop vias onto the straps.

The static IR-drop limit of 3% per rail is shared between the chip and the block, because the drops add.
The block's grid was analysed with its straps fed only where an assumed chip TopMetal2 grid of 200 um pitch
crosses them (``signoff/tpp_power.toml``, checked against the floorplan by ``make power-sources``).

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's own drop (run 25)
     - Left to the chip
   * - VDD (1.2 V)
     - 10.6 mV (0.886%)
     - 25.4 mV (2.11%)
   * - VSS
     - 4.0 mV (0.337%)
     - 32.0 mV (2.66%)

The figures hold for the workload power of 74.6 mW at the typical corner and 133 MHz, and for feed points at
200 um or closer. A coarser chip grid raises the block's share. The SRAM array supply (``VDDARRAY!``) is tied
to VDD inside the block.

Clocks
======

``clk`` enters on the north edge on Metal2 and ``pclk`` on the west edge on Metal3. The two clocks are
asynchronous to each other, and the specification bounds the clk period against the pclk period (Clocks, resets
and modes). Each has its own tree inside the block, built by the flow from the pin, with
buf_4 to buf_16 buffers and no inverters. The chip's tree must deliver each clock to the block's pin and
account for the block's insertion delay given here and in the timing models.

Insertion delay from the pin to the register clock pins (run 25, sign-off extraction, functional mode,
late arrivals with the 5% derate, from ``make clock-report-final``):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Slow (ns), min / mean / max
     - Typical (ns)
     - Fast (ns)
   * - clk registers on free branches
     - 3,653
     - 1.906 / 2.115 / 2.528
     - 1.206 / 1.352 / 1.682
     - 0.824 / 0.934 / 1.213
   * - clk registers behind clock gates
     - 3,649
     - 1.704 / 2.020 / 2.150
     - 1.113 / 1.300 / 1.390
     - 0.766 / 0.889 / 0.954
   * - clk SRAM clock pins
     - 6
     - 2.022 / 2.120 / 2.248
     - 1.282 / 1.356 / 1.475
     - 0.873 / 0.930 / 1.029
   * - pclk registers
     - 91
     - 0.558 / 0.565 / 0.573
     - 0.351 / 0.355 / 0.361
     - 0.233 / 0.237 / 0.240

Skew between any two clk registers is therefore up to 0.82 ns at the slow corner and 0.45 ns at the fast
corner. Paths inside the block are timed with it, and the chip sees only the arrivals at port registers.
Those lie within 0.382 ns of the mean at the slow corner and 0.253 ns at the fast (sign-off's limit is
0.5 ns), at ``u_bist/bist_dout[43]`` and ``[49]``.

The port budgets count from the mean arrival at the block's registers (2.07 ns at the slow corner and
0.91 ns at the fast), so a chip that balances its own registers against that mean sees the budgets
unchanged. The models are written for a 100 ps edge at
``clk`` and ``pclk`` (``constraints/views.sdc``). A slower edge delays the whole tree: at 100 ps against an
ideal edge, clock-to-output grew by 31 to 57 ps in the flat timing of run 23's database.

Port budgets
============

Every budget is the specification's and counts from the mean clock arrival at the block's registers. An
input budget is the latest arrival of the data after the clock edge at the chip's registers; an output budget
is the time that the receiver needs before the next edge. The minimum delay of every port is 0, so the
chip's hold margin at the block's inputs comes from the chip's own clock-to-output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input (ns)
     - Output (ns)
   * - ``adc_row``, ``adc_valid``
     - clk, 7.5 ns
     - 3.4
     -
   * - ``cand_data``, ``cand_valid``, ``cand_last``, ``cand_ready``
     - clk
     - 4.1
     - 2.6
   * - ``ro_data``, ``ro_valid``, ``ro_last``, ``ro_ready``
     - clk
     - 4.1
     - 3.75
   * - ``sb_*``, ``bist_*``, ``scan_*``, ``test_mode`` (functional mode)
     - clk (``scan_in[7]`` and ``scan_out[7]`` on pclk)
     - 4.1
     - 3.75
   * - APB (``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``, ``prdata``, ``pready``, ``pslverr``)
     - pclk, 25 ns
     - 10.0
     - 10.0
   * - every port in the shift mode
     - clk and pclk, 40 ns
     - 10.0
     - 10.0

The budgets assume that every input is driven by an sg13g2_buf_4 and that every output drives 20 fF. Each
input and output port has a buffer inside the block next to its pin. ``rst_n`` and ``presetn`` are
asynchronous and are bounded from their pins by the reset synchronizers (see Resets).

Resets
======

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Behaviour
   * - ``rst_n``, active low
     - clk
     - Asserts at once, asynchronously, and is released through a two-flop synchronizer on ``clk``. The
       domain leaves reset at the second rising edge of ``clk`` after ``rst_n`` rises. While it is in reset,
       ``cand_valid``, ``ro_valid`` and ``sb_taken`` are low, ``sb_busy`` is high, the row and sideband inputs
       are ignored and an APB access completes with PSLVERR (see :doc:`interface`, APB). The APB front end
       sees ``rst_n`` through three ``pclk`` stages (see :doc:`specification`, Clocks, resets and modes).
       SRAM contents are kept.
   * - ``presetn``, active low
     - pclk (APB front end)
     - Asserts at once, asynchronously, and is released through a two-flop synchronizer on ``pclk``. The
       domain leaves reset at the second rising edge of ``pclk`` after ``presetn`` rises. PREADY stays low
       until then, until any abandoned handshake has finished and until the clk domain has answered the front
       end's reset.

Each reset acts on its own domain only, and the two may be released in any order and at any spacing. The outcome of accesses at reset edges is given in :doc:`interface`,
Where requests meet. With ``test_mode`` at 1 the reset pins drive the resets directly, bypassing the
synchronizers, so that the scan patterns control them.

Test
====

Scan
----

The scan ports are in the RTL, and the flow replaces every flip-flop by its scan twin and stitches the chains
by placement. Chains 0 to 6 shift on ``clk`` and chain 7 on ``pclk``. No chain mixes clocks, and no chain
ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - Chain
     - In, out
     - Clock
     - Length (run 25)
   * - 0 to 6
     - ``scan_in[k]``, ``scan_out[k]``
     - clk
     - 1,043 each (1,044 in chain 6)
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - pclk
     - 91

In the shift mode both clocks run at 25 MHz (40 ns), ``test_mode`` is 1, and every port has the 10 ns budgets
above. ``scan_en`` is timed from its pin in this mode, to every scan enable and clock-gate test enable, so it may
change between shift and capture within its budget. ``make scan-sim`` shifts a pattern through every chain of the final netlist.
The chip's test controller may wire the chains to its own ports or concatenate them, keeping the clk chains
apart from the pclk chain. A scan shift changes the SRAM contents, the position table included.

Memory test
-----------

The six SRAMs are reached through the ``bist_*`` ports while ``bist_en`` is high and the block is idle.
With ``bist_en`` high, an access presented in cycle *c* reaches the selected SRAM at the edge that ends
cycle *c* + 1, and read data appears on ``bist_dout`` in cycle *c* + 4. A change of ``bist_en`` reaches the
SRAMs two cycles after it is presented, and no access may be presented in that cycle or the three after it.
The register-level protocol, the SRAM selection and the word layouts are in :doc:`interface`, BIST timing.
The ``bist_*`` ports are clk-domain ports with the 4.1 ns and 3.75 ns budgets of the functional mode.

Left to the chip
================

- TopMetal2 over the block and its vias to the TopMetal1 straps, at a pitch of 200 um or finer.
- Metal and active fill. The block's GDS contains the flow's filler cells and no density fill, and the
  block was checked with the kit's DRC main rules only (``extra_rules = false``).
- Antenna checks on the chip's nets that reach the block's pins. The block's own nets were repaired and
  checked against the kit's antenna rules. The abstract gives no antenna values for the block's pins.
- Balancing the chip's clock tree against the insertion delays above.
- The chip's own IR drop, within what the block leaves.

Spare cells and metal-only ECOs
===============================

The base layers carry 551 spare gates and 58 antenna diodes in 29 clusters, with 174 tie cells (run 42), so
that a fix after mask release needs new metal and via masks only. Their mix and placement are derived in
:doc:`floorplan` (Spare cells), and :doc:`spare_map` lists every cluster; all are free in release 1.4. Every spare input sits on a tie cell and every spare output is open. The spares, their ties
and the tie nets are dont_touch in the database, so repair leaves them alone.

Release 1.2 made its saturating counters this way (signed off in run 37: 33 spares used, 110 nets changed, 0
cells added, removed, resized or moved). From release 1.3 the counters are in the RTL, every spare is free, and
``make signoff`` builds no ECO. The procedure's scripts stay in the tree as its record, outside the build and CI:
flow/eco_metal.tcl, flow/eco_metal_route.tcl, flow/eco_metal_lib.tcl, eco/saturating_counters_rtl.patch and
signoff/tpp_eco.toml, with the make targets ``eco-sources``, ``eco-bench``, ``eco-synth`` and ``eco-metal`` of
commit c8a3a0d, where they run. A later fix follows the same steps:

#. The RTL and bench change is a patch in eco/ that ``make eco-sources`` applies to copies of rtl/ and tb/
   in build/eco/src, with a design.json naming the copies and any new bench run. rtl/, tb/ and the base's
   scripts stay unchanged, so ``make`` still rebuilds the base. ``make eco-bench`` runs the patched bench on
   the patched RTL, and ``make eco-synth`` synthesises the copy for equivalence.
#. A script on the base's final database makes the edit (``flow/eco_metal.tcl``). It finds the nets by
   query, from register names and clock-gate pins, takes free spares by distance (for an AND tree, the NOR4
   nearest the registers, then each NAND4 nearest its registers and the NOR4; the change whose path goes on
   through logic first), moves their inputs from their ties to the signals and connects their outputs. An
   input that is not needed stays on its tie. Each new net longer than 100 um gets a free buffer of its
   driver's cluster if one stands within 80 um. The script stops if any instance was added, removed, moved
   or resized.
#. Routing keeps every other net's guides. A global route of every net gives the router its usage, the
   edits run inside an incremental window, the wires of every net whose pins changed (the spares' tie nets
   included) are taken off, and every other net gets its own guides back. The detailed router then routes
   the changed nets in a session of its own (``flow/eco_metal_route.tcl``). An antenna fault stops the run,
   because the flow's repair would add diodes; a spare diode is wired to the net instead.
#. The result is written as the ``metal`` variant, and the flow's final report and GDS steps run on it
   (``make eco-metal``).
#. ``signoff run signoff/tpp_eco.toml`` signs it off with the same limits as the base, against the new
   RTL's synthesis in equivalence and with the patched bench, and its ``[frozen]`` table compares the
   database with the base's final one: the base layers, pins, pin order and outline must be equal, and no
   cell may be added, removed, resized or moved.
#. The hand-off views are built again from the ECO's database, and the abstract and pin order must equal
   release 1.0's.

The chip takes the new GDS whole. Its front-end layers equal the base's, so only the Metal1 to Metal5 and
Via1 to Via4 masks over the block change.

Fill
====

The block carries no metal or active density fill, only the flow's filler cells. Its abstract obstructs
Metal1 to Metal5 over the whole block, so the chip's fill cannot be placed there from the abstract alone. The
kit's density deck, run on the block alone, also holds TopMetal2, which is the chip's layer, to a minimum of
25%, and the block has none. The chip's fill must therefore be run on the merged layout, with the block's
GDS in place, and the density checks judged there.

Global densities of the block alone (``make density-report``, the kit's density rules on the base GDS of
run 33):

=========  =======  ===========
Layer      Density  Kit's range
=========  =======  ===========
Activ      33.32%   35 to 55%
GatPoly    17.34%   at least 15%
Metal1     30.91%   35 to 60%
Metal2     17.87%   35 to 60%
Metal3     22.48%   35 to 60%
Metal4     18.36%   35 to 60%
Metal5     11.98%   35 to 60%
TopMetal1  7.81%    25 to 70%
TopMetal2  0.00%    25 to 70%
=========  =======  ===========

The same run also flags 800 um windows of Metal2 to Metal5 under their minimum coverage. The block has not
been filled or checked with fill. The chip's fill and its TopMetal2 grid must bring every layer into range on
the merged layout.

Hand-off views
==============

``make views`` builds the views from the database that sign-off judged (``eco/6_final.odb`` and
``eco/6_final.gds``) into ``build/views/`` and then runs ``make views-check`` on them. The views take the
parasitics of the sign-off run, so the sign-off extraction of the same database must be in place first, as
it is in ``make signoff``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written by
   * - layout
     - ``tpp.gds``
     - copy of the flow's GDS
   * - abstract
     - ``tpp.lef``
     - ``write_abstract_lef``, every occupied layer obstructed over the block's shapes; the obstruction's
       east edge is written at the frozen 2,021.425 um of release 1.0, which routing blockages east of it
       (``flow/global_route.tcl``) keep every wire inside, and the script stops on any shape past it
   * - timing, slow corner (1.08 V, 125 C, maximum RC)
     - ``tpp_slow.lib``
     - ``write_timing_model``
   * - timing, typical corner (1.2 V, 25 C, nominal RC)
     - ``tpp_typ.lib``
     - ``write_timing_model``
   * - timing, fast corner (1.32 V, -40 C, minimum RC)
     - ``tpp_fast.lib``
     - ``write_timing_model``
   * - final netlist, with scan
     - ``tpp.v``, ``tpp_pg.v``
     - ``write_verilog``
   * - parasitics
     - ``tpp_slow.spef``, ``tpp_typ.spef``, ``tpp_fast.spef``
     - copies of the sign-off run's OpenRCX extraction
   * - constraints
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
     - copies, with the files they source
   * - pin order
     - ``tpp_pins.csv``
     - ``scripts/pin_order.tcl``

``scripts/views.tcl`` writes the abstract and the netlists in one OpenROAD session, and the parasitics and
timing model of each corner in a session of its own, because a session with several corners gives the fast
view the slow clock-to-output and hides hold misses at the chip level. Each written file except the pin order,
whose format has no comments, begins with a comment line that names the script and the database, or the
sign-off SPEF that a parasitics view copies. ``tpp.v`` leaves out the cells without signal pins (fill and
decap), and ``tpp_pg.v`` keeps every cell with its supply connections for LVS.

The parasitics of each corner are the sign-off run's own SPEF, so the chip times the block on the wires that
sign-off judged. Sign-off extracts with the kit's nominal rules and scales the capacitance of the slow and
fast corners by 1.12 and 0.88 through the file's ``C_UNIT``. The SRAMs are timed by their -55 C view at the
fast corner, which is the only fast view the kit has for them. Every SRAM has a Liberty view at all three
corners, so no figure in the models rests on a typical-only model.

The timing models are written with the clocks propagated and ``constraints/views.sdc`` read. That file holds
the clocks, ``test_mode`` at 0, the crossing exceptions of the functional mode and a 100 ps edge at every
input, but no driving cell, because ``write_timing_model`` would add the driving cell's delay to every arc,
those of ``clk`` and ``pclk`` included. The writer sets port delays, loads and derates aside, so the models
carry no derate and the chip applies its own. ``scan_en`` is left free, so the scan shift paths are in the
models as well. ``test_mode`` and the inputs that no logic uses have no arc. Setup and hold arcs are scalars,
and the clock pins carry the insertion delay as clock tree path arcs. The supply ports are ``pg_pin``
groups.

The functional and shift constraints are handed over unchanged. ``boundary.sdc`` sources the sdc.tcl of the
sign-off tool for ``at_mean_arrival``, so that file must be at hand where they are read.

The pin order has one row for each pin shape, so each supply net has a row for each of its TopMetal1 straps.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - edge
     - ``west``, ``north``, ``east`` or ``south``, and ``area`` for the supply straps
   * - order
     - position along the edge, counted from the south-west corner (by y on the west and east edges, by x
       elsewhere)
   * - port
     - port name
   * - layer
     - layer of the pin shape
   * - x, y
     - centre of the pin shape in um from the block's origin

``make views-check`` (``scripts/views_check.tcl``) reads every view back and holds it to the database:

- the abstract has the die size and every port with the layout's pin shapes, and the supply pins lie on
  TopMetal1
- each model has every port, the supply pins, clock pins for every clock named by an arc, an arc on every
  output, the corner's voltage and temperature, and a mean clock-to-output that falls from slow to typical
  to fast
- the pin order lists every signal port once and every supply port
- both netlists link in OpenROAD against the kit's LEF and Liberty with the abstract's ports, and each SPEF
  annotates every driven net of ``tpp.v``
- at each corner, the model agrees with the flat timing of ``tpp.v`` and that corner's SPEF at sample ports
  (``adc_row[0]``, ``ro_ready``, ``paddr[2]`` and ``pwdata[0]`` in setup and hold slack, ``ro_data[0]``,
  ``cand_valid``, ``prdata[0]`` and ``pready`` in late and early clock-to-output)

The arcs check times the flat netlist in one OpenROAD session and the model, instantiated in a wrapper with
the block's ports, in another, each with one corner only. Both read ``constraints/views.sdc`` with the clocks
propagated, the 100 ps input edge, a load of 20 fF at every output and port delays of 1 ns at the sample
ports. A figure passes within 2% of its flat path delay, or 10 ps for shorter paths. Every check of
``make views-check`` runs even when an earlier one fails. ``make views-selftest`` removes ``adc_row[5]`` from
a copy of the abstract, the first net from a copy of the slow SPEF, and scales the clock-to-output tables of
``ro_data[0]`` in a copy of the slow model by 1.1, and expects the check to fail on each.

What was run
============

Release 1.1: run 31 (``make signoff`` from a clean checkout of commit d0e85db, built from scratch, then
``signoff run --record`` and ``signoff run --release`` on the same database) signed the block off with the
``signoff`` command in the functional and shift modes at the slow, typical and fast corners (SIGNOFF PASS, 31
checks, the record check among them). Inside the same ``make signoff``, ``make check-floorplan``, ``make
power-sources``, ``make clock-report``, ``make clock-report-final``, ``make scan-sim`` and its self-test,
``make four-state`` and its self-test, and ``make views`` with ``views-check`` and its self-test passed on that
database. The repository has no release tags; the README's releases table names each release's commit and run.

Release 1.2: run 37 (``make signoff`` from a clean checkout of commit fe4ebd5, built from scratch, then
``signoff run --record`` and ``signoff run --release`` of ``signoff/tpp.toml`` on the base's database and of
``signoff/tpp_eco.toml`` on the ECO's) signed off both with the ``signoff`` command in the functional and
shift modes at the slow, typical and fast corners (SIGNOFF PASS for ``tpp`` and for ``tpp_eco``). The ECO's
run includes the ``[frozen]`` check against the base's final database. Inside the same ``make signoff``, the
project's checks above passed on the base, and the power breakdown, the floorplan check and the scan shift
simulation on the ECO; the views were built from the ECO's database. Runs 33 to 36 and 38 led there
(runs/). The density figures above are from run 33's base GDS and were not measured again on run 37's.

Release 1.3: run 40 (``make signoff`` from a clean checkout of commit 9a379d1, built from scratch, then
``signoff run --record`` and ``signoff run --release`` on the same database) signed the block off with the
``signoff`` command in the functional and shift modes at the slow, typical and fast corners (SIGNOFF PASS, 31
checks). Inside the same ``make signoff``, the project's checks above passed on that database, and the
reset-race simulation and its self-test on the RTL; the views were built from it. Run 39 led there
(runs/r39_make_signoff.rst). Run 41 ran ``make apb-timing`` and its self-test on release 1.3's RTL, and ``make
crossing-window`` on run 40's database (runs/r41_apb_timing.rst).

Release 1.4: run 42 (``make signoff`` from a clean checkout of commit c65f27c, built from scratch, then
``signoff run --record`` and ``signoff run --release`` on the same database) signed the block off with the
``signoff`` command in the functional and shift modes at the slow, typical and fast corners (SIGNOFF PASS, 31
checks). Inside the same ``make signoff``, the project's checks above passed on that database, ``make
answer-reach`` reported on it, and the reset-race simulation, the APB timing sweep and their self-tests passed
on the RTL; the views were built from it. Two attempts before it stopped at the early sign-off run and in the
global-route stage (runs/r42_release.rst). Run 43 pulsed ``presetn`` alone through accesses on release 1.4's RTL
at clk periods from 7.5 to 55 ns and set the specification's clk period bound at 1.5 times the pclk period
(runs/r43_presetn_sweep.rst); the RTL and the layout did not change.

Not run: the kit's extra DRC rules and density, the stricter antenna deck on the nets across the SRAM
edges, dynamic IR drop and electromigration, and any timing of the models inside a chip. The models were
held to flat timing of the block at eight ports and three corners only.

=================
Integration notes
=================

``tpp`` is delivered as a flat hard macro in IHP SG13G2 with its own power grid. This page gives what the chip
needs to place, power, clock and time it. Ports and registers are in :doc:`interface`, the floorplan in
:doc:`floorplan`.

Hand-off views
==============

``make views`` builds the views from the routed and repaired database (``eco/6_final.odb`` and
``eco/6_final.gds``) into ``build/views/`` and then runs ``make views-check`` on them. Run 13's views were
built this way, with parasitics extracted from the routed wires, and passed the check; so were run 18's
(runs 16 and 18, as steps of ``make signoff``). The views now take the parasitics of the sign-off run
instead, so the sign-off extraction of the same database must be in place first. The check ignores
cell outputs that drive nothing, such as the clock tree's dummy loads, when it looks for drivers without
parasitics. ``make views-selftest`` sees it fail on an abstract without a port, on a SPEF without a net and
on a slow model whose clock-to-output at ``ro_data[0]`` is 10% late.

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
     - ``write_abstract_lef``, every occupied layer obstructed over the block
   * - timing, slow corner (1.08 V, 125 C, maximum RC)
     - ``tpp_slow.lib``
     - ``write_timing_model``
   * - timing, typical corner (1.2 V, 25 C, nominal RC)
     - ``tpp_typ.lib``
     - ``write_timing_model``
   * - timing, fast corner (1.32 V, -40 C, minimum RC)
     - ``tpp_fast.lib``
     - ``write_timing_model``
   * - final netlist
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
timing model of each corner in a session of its own, because a session with both corners gives the fast view
the slow clock-to-output and hides hold misses at the chip level. Each written file except the pin order,
whose format has no comments, begins with a comment line that names the script and the database, or the
sign-off SPEF that a parasitics view copies. ``tpp.v``
leaves out the cells without signal pins (fill and decap), and ``tpp_pg.v`` keeps every cell with its supply
connections for LVS.

The parasitics of each corner are the sign-off run's own SPEF (``slow_1p08V_125C.spef``,
``typ_1p20V_25C.spef`` and ``fast_1p32V_m40C.spef`` in ``VIEWS_SPEF_DIR``, by default
``build/signoff/tpp/parasitics``), so that the chip times the block on the wires that sign-off judged.
Sign-off extracts with the kit's nominal rules and its own via resistances, and scales the capacitance of
the slow and fast corners by 1.12 and 0.88 through the file's ``C_UNIT``. The views copy each file whole
behind the stamp line and write the timing model from it. A missing file stops ``make views`` before the
old views are removed. ``VIEWS_PARASITICS=extract`` extracts with the flow's rules instead and scales the
capacitance in the same way, and ``VIEWS_PARASITICS=placement`` serves a placed database. The SRAMs are
timed by their -55 C view, which is the only fast view the kit has for them.

The timing models are written with the clocks propagated and ``constraints/views.sdc`` read. That file holds
the clocks, ``test_mode`` at 0 and the crossing exceptions of the functional mode, but no driving cell,
because ``write_timing_model`` would add the driving cell's delay to every arc, those of ``clk`` and ``pclk``
included. The writer sets port delays, loads and derates aside, so the models carry no derate and the chip
applies its own. ``scan_en`` is left free, so the scan shift paths are in the models as well. ``test_mode`` and
the inputs that no logic uses have no arc. Setup and hold arcs are scalars taken at an ideal input
transition, and the clock pins carry the insertion delay as clock tree path arcs. The supply ports are
``pg_pin`` groups.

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
propagated, an ideal input transition, a load of 20 fF at every output and port delays of 1 ns at the
sample ports. A figure passes within 2% of its flat path delay, or 10 ps for shorter paths. The transition is
ideal because the models are written at an ideal transition and their arcs have no transition axis. A slower
edge at ``clk`` or ``pclk`` delays the block's whole tree in the flat timing, and the model does not show it.
Every check of ``make views-check`` runs even when an earlier one fails.

``make views-selftest`` removes ``adc_row[5]`` from a copy of the abstract, the first net from a copy of the
slow SPEF, and scales the clock-to-output tables of ``ro_data[0]`` in a copy of the slow model by 1.1, and
expects the check to fail on each.

Power
=====

The block's supply pins are its vertical TopMetal1 straps, 4.0 um wide at a pitch of 100.8 um, with VDD and
VSS 50.4 um apart. The block uses no TopMetal2, which belongs to the chip. The static IR drop of 3% per
rail is shared between the levels: the block's own grid is judged with its straps fed where an assumed chip
TopMetal2 grid of 200 um pitch crosses them, and the chip grid must hold its own drop to those points within
the rest of the chip's budget. The SRAM array supply (VDDARRAY) is tied to VDD inside the block.

Clocks and resets
=================

``clk`` enters on the north edge on Metal2, about 40 um east of the east street between the readout and
candidate pins, and ``pclk`` on the west edge; the pin order view gives both positions. The clocks are
asynchronous. Port budgets count from the mean clock
arrival at the block's registers, so the chip times the ports against the clock at its pins plus the
block's insertion delay given by the timing views. ``rst_n`` and ``presetn`` are asynchronous inputs with a
two-flop release inside the block.

Test
====

Eight scan chains run from ``scan_in[k]`` to ``scan_out[k]``; chains 0 to 6 shift on ``clk`` and chain 7 on
``pclk``. In the shift mode both clocks run at 25 MHz and ``scan_en`` and ``test_mode`` are 1. While
``test_mode`` is 1 the reset pins drive the resets directly. The memory test controller reaches the six
SRAMs through ``bist_*`` with the timing given in :doc:`interface`.

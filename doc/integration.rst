=================
Integration notes
=================

``tpp`` is delivered as a flat hard macro in IHP SG13G2 with its own power grid. This page gives what the chip
needs to place, power, clock and time it. Ports and registers are in :doc:`interface`, the floorplan in
:doc:`floorplan`.

Hand-off views
==============

The views below are built from the routed database. The design has not been routed yet, so none of them
exists at this stage; the list fixes what the chip receives.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``tpp.gds``
   * - abstract
     - ``tpp.lef``
   * - timing, slow corner (1.08 V, 125 C)
     - ``tpp_slow.lib``
   * - timing, fast corner (1.32 V, -40 C)
     - ``tpp_fast.lib``
   * - final netlist
     - ``tpp.v``
   * - parasitics
     - ``tpp_slow.spef``, ``tpp_fast.spef``
   * - constraints
     - ``tpp_func.sdc``, ``tpp_shift.sdc``
   * - pin order
     - ``tpp_pins.csv`` (edge, order, port, layer, position)

Each timing view is written in an OpenROAD session that has only its own corner loaded, because a session
with both corners gives the fast view the slow clock-to-output and hides hold misses at the chip level.

Power
=====

The block's supply pins are its vertical TopMetal1 straps, 4.0 um wide at a pitch of 100.8 um, with VDD and
VSS 50.4 um apart. The block uses no TopMetal2, which belongs to the chip. The static IR drop of 3% per
rail is shared between the levels: the block's own grid is judged with its straps fed where an assumed chip
TopMetal2 grid of 200 um pitch crosses them, and the chip grid must hold its own drop to those points within
the rest of the chip's budget. The SRAM array supply (VDDARRAY) is tied to VDD inside the block.

Clocks and resets
=================

``clk`` and ``pclk`` enter on the west edge and are asynchronous. Port budgets count from the mean clock
arrival at the block's registers, so the chip times the ports against the clock at its pins plus the
block's insertion delay given by the timing views. ``rst_n`` and ``presetn`` are asynchronous inputs with a
two-flop release inside the block.

Test
====

Eight scan chains run from ``scan_in[k]`` to ``scan_out[k]``; chains 0 to 6 shift on ``clk`` and chain 7 on
``pclk``. In the shift mode both clocks run at 25 MHz and ``scan_en`` and ``test_mode`` are 1. While
``test_mode`` is 1 the reset pins drive the resets directly. The memory test controller reaches the six
SRAMs through ``bist_*`` with the timing given in :doc:`interface`.

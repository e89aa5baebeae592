===================================================
Run 07: placement of record for this stage, 2 lanes
===================================================

Commit 941fd91: the RTL of dd11ffb, the wrapper-only fence of run 05 for global placement, and the
rebuffer-chain hook after the flow's post-placement repair. ``make place-timing`` (synthesis through
``3_6_place_repair_timing.odb``), then ``scripts/placed_timing.tcl`` (functional mode, slow corner,
placement-estimated wires, 5% derates, 0.225 ns setup uncertainty, ideal clocks) and a trial global route of
``3_place.odb``.

.. image:: r07_placement.png
   :width: 600

Floorplan and placement
=======================

Core 2,009.28 by 1,001.70 um (aspect 2.006), utilization 0.5618 at floorplan and 0.6499 after the repair;
``scripts/check_floorplan.tcl`` passed every item, with eight chains holding all 7,291 scan flops.

Density, north row first (``scripts/density_map.tcl``, bins of 201 by 200 um): the channels hold only the
wrappers, and the south-west block under the column is the densest part.

::

    28   7  10  14  58  69  73  69  68  70
    30  18  15  17  46  65  73  58  63  70
    33  16  15  15  45  51  67  67  56  67
    35  14  13  14  55  58  49  63  59  67
    71  66  59  59  67  66  61  62  74  64

Timing
======

The hook removed 101 chained rebuffer cells and repaired setup by sizing alone.

::

   worst slack max -0.31
   tns max -2.01
   worst slack min 0.01

   unit                          worst ns  failing  endpoint
   u_event_buffer                   -0.31       14  u_event_buffer/ro_data[9]$_DFFE_PN0P_/D
   g_filter[1].u_filter_lane         0.00        0  g_filter[1].u_filter_lane/ped_sample[1]$_DFF_PN0_/D
   g_filter[0].u_filter_lane         0.00        0  g_filter[0].u_filter_lane/ped_tail_sum[15]$_DFF_PN0_/D
   u_hit_lane1                       0.01        0  u_hit_lane1/diff_charge[7]$_DFF_PN0_/D
   u_selector                        0.01        0  u_selector/cand_data[58]$_DFFE_PN0P_/D
   u_fit_regfile                     0.02        0  u_fit_regfile/g_entry[10].entry[6]$_DFF_PN0_/D
   23252 endpoints, 15 failing, total negative slack -2.0 ns

The placed WNS is within 5% of the period (no worse than -0.375 ns). The 14 failing endpoints are all on
the readout link: ``ro_ready`` arrives at 4.1 ns and drives the output stage's load enable directly (design
review DR-1), then a fan-out to the 64 data flops, one of which sits behind a gate driving 0.21 pF
(``_3125_``, 1.0 ns). The candidate link's ``cand_ready`` path met (``cand_data[58]`` at +0.01 ns).

Congestion
==========

The trial global route is that of run 05, whose placement this is:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          144936        102876           70.98%             0 /  1 / 387
   Metal3          255084        185636           72.77%             3 /  0 / 139
   Metal4          348879        143438           41.11%             0 /  3 / 406
   Metal5          434391        180294           41.51%             3 /  1 / 114
   Total          1183290        612244           51.74%             6 /  5 / 1046

Open at the end of this stage
=============================

- The readout stage's ``ro_ready`` paths (-0.31 ns): the output registers and their load-enable logic must
  stand together under the readout pins.
- 1,046 overflowed tiles over EB0, from configuration and filter-lane nets placed in the south-west block;
  placement regions for the compute path failed (run 06), so this needs another floorplan remedy before
  detailed routing.
- The reset tree reaches the last flops about 0.3 ns before the recovery check with ideal clocks.
- Not run: clock tree, hold at the fast corner, routing, the three-lane flow past placement.

==============================================
Run 05: only the SRAM wrappers fenced, 2 lanes
==============================================

Commit 1299676 with the wrapper-only fence that commit aabb2bb holds (its compute_east region came after
this run); the RTL is that of run 04. The exclusive fence over the column holds only the SRAM wrappers
(856 cells: capture registers, clock gates and memory enables); the event buffer's multiplexers, readout
stage and the BIST registers were free.

.. image:: r05_placement.png
   :width: 600

Congestion
==========

The trial global route fell from 4,579 to 1,046 overflowed tiles:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          144936        102876           70.98%             0 /  1 / 387
   Metal3          255084        185636           72.77%             3 /  0 / 139
   Metal4          348879        143438           41.11%             0 /  3 / 406
   Metal5          434391        180294           41.51%             3 /  1 / 114
   Total          1183290        612244           51.74%             6 /  5 / 1046

The channels themselves are now clear. What is left lies over EB0 and the south-west block under it, and
753 of it is vertical demand in tiles with no capacity, over the SRAM. The nets belong to the configuration
block, filter lane 0 and the read buses: the placer had filled the free south-west block with filter lane 0
and much of ``u_config``, and their nets to the rest of the datapath ran north straight over EB0.

Timing
======

::

   worst slack max -0.99
   tns max -4.98
   worst slack min 0.01

   unit                          worst ns  failing  endpoint
   g_filter[0].u_filter_lane        -0.99       10  g_filter[0].u_filter_lane/short_sum[0]$_DFF_PN0_/D
   u_event_buffer                   -0.31       16  u_event_buffer/ro_data[9]$_DFFE_PN0P_/D
   u_fit_regfile                    -0.03        8  u_fit_regfile/g_entry[15].entry[95]$_DFF_PN0_/D

The filter-lane path carries a chain of 35 ``rebuffer`` cells of fan-out 1 that the post-placement
``repair_timing`` strung on it. Removing the 101 chained rebuffer cells and repairing setup again
(``flow/rebuffer_chains.tcl``, tried on this database outside the flow) made the repair build a new chain on
the same path, so the chain is a symptom: the lane's state adder and its bank sat far apart, in the south-west
block and east of the column. The ``ro_ready`` path to ``ro_data`` (-0.31 ns) has 3.2 ns after the input
budget and runs through the readout stage's load enable.

Fix that followed: the filter lanes and ``u_config`` get an inclusive region east of the column for global
placement, as the plan places them (run 06).

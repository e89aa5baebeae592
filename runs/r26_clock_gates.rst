=====================================================
Run 26: clock gates on holding registers, a new tree
=====================================================

Release 1.0 takes 74.58 mW in sign-off's workload at the typical corner (run 25). The clock tree and the
registers clocked on every edge are 80% of it. Run 26 is the first flow run of the changes for release 1.1:
clock gates on the registers that only hold, and a clock tree with smaller cells and no latency balancing.
``make finish`` ran on a clean clone of e08d258 at 12 threads and stopped at global route. The fixes for that
stop were tried on a copy of the flow (trial H, commit 159d87d) through global route. No run of this record
reached sign-off, so every power figure below is an estimate at the tree.

Changes
=======

- RTL (6b9ccf9, then 159d87d): clock gates on the configuration registers and table entries (one per register
  or entry, opened by its write), the configuration decode and read word, the status counters, the BIST pin
  and read-word registers, the ADC row and tag registers, each SRAM's read capture, each readout FIFO slot and
  the skid word. Every gate is the ``tpp_clock_gate`` wrapper with ``scan_en`` on its test enable, and every
  gate is also open during reset (doc/design_review.rst, DR-25). The ADC row and BIST pin registers have one
  gate for each eight registers (159d87d, below).
- Synthesis: 43,042 logic cells and 1,151,548 um2 with the SRAMs (release 1.0: 45,223 and 1,179,409), since
  the gated registers lose their load multiplexers. The RTL of 159d87d has 151 gates (release 1.0: 30).
- Clock tree (e08d258): buf_4 leaf buffers, buf_4 or buf_8 in the tree, ``-no_insertion_delay`` and
  ``-dont_use_dummy_load`` (flow/config.mk).
- After the tree (b21ba6c): clock nets over the fan-out limit of 8 are split behind buf_8s. Before the tree
  (159d87d): gates of eight registers or fewer get no tree of their own.

Workload activity
=================

The activity of sign-off's gate simulation of the workload (``signoff run --only power`` writes it before
the check stops at extraction on an unrouted database) shows why the gates pay. ``bist_din``, ``bist_bm`` and
``bist_addr`` toggle about 6e7 times a second while BIST is off, and BIST is on for 9% of the workload.
``adc_row`` toggles in every cycle, valid or not. In release 1.0 the BIST pin registers copied the pins in
every cycle and drove them to the BIST inputs of all six SRAMs, through 165 wire repeaters. The estimate puts
the SRAMs of release 1.0 at 5.75 mW, nearly all of it at those inputs, and at 0.49 mW with the pin registers
gated.

Clock tree trials
=================

Trials from run 26's placement at 6b9ccf9 (3 threads), each through the tree and its repair.
``scripts/power_estimate.tcl`` gives the workload power at the tree: typical corner, placement wire
estimate, sign-off's activity of the same database. On release 1.0's tree (8ed8302 rebuilt this session by
``make finish`` at 12 threads) it gives 71.4 mW. ``signoff run --only power`` on that rebuild's routed
database, before the repair rounds, gives 74.01 mW (run 25's final database: 74.58 mW). By kind the two
agree within 0.5 mW for the tree (30.41 and 30.84 mW), the flops (28.44 and 28.54 mW) and the SRAMs; the
difference is the buffers that the repair after global route adds (wire repeaters 1.58 and 2.80 mW, hold
cells 0.53 and 1.11 mW).

.. list-table::
   :header-rows: 1

   * - tree
     - free-running tree cells
     - delay buffers
     - hold cells
     - setup ns
     - estimate mW
   * - release 1.0 (run 25's settings)
     - 745 buf_16, 19 buf_8, 73 inv
     - 27
     - 318
     - 0.00
     - 71.4
   * - gated RTL, release 1.0 settings
     - 509 buf_16, 10 buf_8, 60 inv
     - 104
     - 809
     - -0.29
     - 47.1
   * - B: buf_4 leaves, buf_4 or buf_8 tree, no dummy loads
     - 193 buf_16, 62 buf_8, 268 buf_4
     - 126
     - 810
     - -0.07
     - 37.6
   * - F: B without latency balancing (run 26)
     - 65 buf_16, 56 buf_8, 263 buf_4
     - 0
     - 1,056
     - -0.06
     - 34.5
   * - G: F with a buf_8 root
     - 121 buf_8, 263 buf_4
     - 0
     - 1,017
     - -0.15
     - 33.2
   * - H: F, gates of eight at the ADC row and BIST pins, no tree under small gates
     - as F
     - 0
     - 726
     - -0.78
     - 34.1

With buf_16 in the list the builder took buf_16 for nearly every cell. ``-delay_buffer_derate 0`` and 0.5
left B unchanged: the 126 delay buffers come from the latency balancer, which only ``-no_insertion_delay``
turns off. They stand ahead of the gates, on the free-running tree. G saves another 1.3 mW but starts 0.09 ns
further behind in setup, so F was taken. H's worse setup after the tree is a filter-lane path of a different
placement (``lin_select[6]`` to ``ped_sample[2]``, five fan-out stages at 0.4 to 0.5 ns of slew). The
global-route repair met it (setup +0.006 ns).

Run 26's flow
=============

Through the tree run 26 equals trial F: the same database and the same estimate, 34.5 mW. By kind, against
release 1.0 (estimate, mW):

.. list-table::
   :header-rows: 1

   * - kind
     - release 1.0
     - run 26
   * - flops
     - 28.44
     - 18.02
   * - clock tree
     - 30.41
     - 10.39
   * - SRAMs
     - 5.75
     - 0.49
   * - wire repeaters
     - 1.58
     - 0.48
   * - hold cells
     - 0.53
     - 0.70
   * - other logic and buffers
     - 4.74
     - 4.44
   * - total
     - 71.44
     - 34.52

On release 1.0 the routed figure came out 2.6 mW above the estimate, from the buffers added after the tree,
so run 26's routed figure should lie near 37 mW; it has not been measured. The filter lanes' 1,273 registers
(7.2 mW) and the hit lanes behind the processing gates (4.7 mW) are now the largest share.

``scripts/clock_report.tcl`` on run 26's tree, slow corner, placement parasitics:

=================================  ======  ========  ========  ========
sinks                              count   min ns    mean ns   max ns
=================================  ======  ========  ========  ========
clk registers on free branches     1,714   1.440     1.637     1.857
clk registers behind clock gates   5,588   1.946     2.632     3.007
clk SRAM clock pins                6       2.046     2.166     2.258
clock gate inputs                  108     1.429     1.703     1.991
=================================  ======  ========  ========  ========

The first global route had no overflow (42.2% usage, 5,308,898 um). After the repair (197 buffers for slew and
capacitance, 24 for setup, 28 for hold at 495 endpoints) the incremental route stopped:

::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_1_0_u_bist\/pin_clk
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The congestion report names four gcells at x = 835 to 842 um, y = 396 to 490 um, each one track over, beside
the event-buffer column, among ``sram_bist_din``, ``sram_bist_bm``, the SRAMs' read data and the BIST pin
clock nets. The tree also left two gated roots (``u_config/select_clk`` and the readout skid word) driving 16
branches, over the fan-out limit of 8.

Cause and fix
=============

Without latency balancing, a register behind a gate is clocked a gate and a short tree later than the free
registers: 1.946 to 3.007 ns against a mean of 1.637 ns. Port budgets count from the mean arrival, so every
input pin captured by a gated register needs that much hold delay. In trial F, 254 hold cells sat on the
BIST pins and 229 on the ADC row, on pins that toggle in every cycle, and 582 on the configuration write data
into the table entries. The tree builder also put a root buffer and two levels under every gate, even one of
seven registers.

159d87d gives the ADC row and the BIST pin registers one gate for each eight registers, and
``flow/pre_cts.tcl`` passes every gate of eight registers or fewer to the tree builder as a net to skip, so
that the gate drives its registers directly (84 nets, the six SRAM clocks among them). b21ba6c splits the
clock nets over the fan-out limit after the tree. Trial H at 159d87d:

- hold cells after the tree 726 (F: 1,056), none on the ADC row, 70 at the BIST pins,
- largest clock fan-out 8 (three nets split: ``select_clk``, the skid word, the ``pclk`` root),
- global route 0 overflow (41.4% usage), then setup +0.006 ns and hold +0.031 ns after the repair, with 245
  hold endpoints (run 26: 495), and the incremental route passed,
- estimate 34.1 mW at the tree; the SRAM clock pins are now 0.35 to 0.78 ns ahead of their capture
  registers.

Not run
=======

Detailed routing, the repair rounds, the sign-off run and the views, for run 26 and for trial H at this
record's time. ``make eco3`` now finds its cells by query instead of the list in ``flow/eco_resize.txt``,
which named an instance of run 25's database; the query has been run only on release 1.0's rebuilt
routed database.

======================================
Run 01: first synthesis and lane count
======================================

Both lane counts were synthesized from commit 38c5b42 with the flow's settings (hierarchical synthesis,
``ABC_AREA = 1``, synthesis buffers removed), by ``make synth`` and ``make synth FILTER_LANES=3``. Cells are
counted by ``scripts/unit_cells.py`` from ``reports/.../synth_stat.txt``, with buffers, delay cells and ties
left out and the SRAMs counted apart.

.. list-table::
   :header-rows: 1

   * - unit
     - plan (cells)
     - FILTER_LANES = 2
     - FILTER_LANES = 3
   * - adc_in
     - 800
     - 1,015
     - 983
   * - filter_lane0
     - 4,500
     - 6,833
     - 5,759
   * - filter_lane1
     - 4,500
     - 6,610
     - 5,675
   * - filter_lane2
     - 4,500
     - -
     - 5,659
   * - crosstalk
     - 600
     - 1,474
     - 2,068
   * - cluster
     - 500
     - 623
     - 1,365
   * - hit_lane0
     - 2,500
     - 3,857
     - 4,002
   * - hit_lane1
     - 2,500
     - 3,870
     - 4,027
   * - fit_regfile
     - 6,000
     - 9,334
     - 9,377
   * - selector
     - 4,500
     - 4,875
     - 5,000
   * - event_buffer
     - 1,800
     - 2,527
     - 2,527
   * - sequencer
     - 400
     - 563
     - 556
   * - apb
     - 3,500 (with config)
     - 370
     - 370
   * - config
     - 
     - 4,559
     - 4,600
   * - bist
     - 700
     - 836
     - 836
   * - top, resets, gate
     -  
     - 30
     - 35
   * - total
     - 33,000
     - 47,376
     - 52,839

The standard-cell area is 750,584 um2 with two lanes and 825,864 um2 with three; the SRAMs add 428,976 um2.

``FILTER_LANES`` stays at 2, the value nearest the estimate of 33,000 cells. Even so the count is 44% over
the estimate. Nothing was padded or cut. The excess comes from units whose arithmetic the estimate did not
carry:

- each filter lane has four multipliers (gain 12 x 9, the long/short weight 8 x 12 and two decays 8 x 17)
  and a 352-flop tail-state bank;
- the register file's three 96-bit read ports are 10:1 and 19:1 multiplexers on 1,824 flops;
- the configuration block holds 665 flops of tables (NL, pedestal, gain) with an 85-word read multiplexer;
- each hit lane carries a five-entry queue of 36-bit hits (about 980 cells) that two filter lanes never fill.

The count lies within the size limit of the lock (1.5 times 66,000 logic cells).

==============================================
Run 04: placement after the RTL fixes, 2 lanes
==============================================

Commit 1299676: the RTL of dd11ffb (registered one-hot selects, APB capture, registered drain flag), the
flow SDC with test_mode held at 0 and no setup check from scan_en, and the event-buffer column as an
exclusive fence for ``u_event_buffer`` and ``u_bist`` during global placement. ``make place-timing`` ran the
flow through detailed placement and its post-placement repair (``repair_timing -repair_tns 100``); timing was
then read by ``scripts/placed_timing.tcl`` in the functional mode at the slow corner.

.. image:: r04_placement.png
   :width: 600

The CI gate on the globally placed database (``scripts/flow_ci.tcl``) first failed on the database of this
configuration: ``FAIL supply_pins 1402 unconnected, for example output1033/VDD output1033/VSS``. The port
buffers that global placement inserts, and later the repair buffers, had no supply connection, because the
flow connects supplies only at its final report. The flow's hooks now run ``global_connect`` after global
placement, after ``repair_design`` and after the clock tree.

Two attempts before it failed in detailed placement, and the fence changed twice:

- with the fence over both streets, the port buffers of the BIST and readout pins could not be legalised;
- with the fence kept through detailed placement, the legaliser rejected 388 repair buffers that
  ``repair_design`` had put inside it (``[ERROR DPL-0033] detailed placement checks failed``, with site
  alignment and overlap faults at the fence). The fence now ends after global placement.

Timing
======

The post-placement repair resized 451 cells and added 62 buffers (+0.1% area) and 75 hold buffers on BIST
inputs of the SRAMs. In the functional mode at the slow corner:

::

   worst slack max -0.10
   tns max -1.21
   worst slack min 0.01

   unit                          worst ns  failing  endpoint
   u_adc_in                         -0.10        2  u_adc_in/row_data[36]$_DFFE_PN0P_/D
   g_filter[0].u_filter_lane        -0.07        2  g_filter[0].u_filter_lane/long_sum[14]$_DFF_PN0_/D
   g_filter[1].u_filter_lane        -0.07        1  g_filter[1].u_filter_lane/ped_tail_sum[15]$_DFF_PN0_/D
   u_fit_regfile                    -0.05       40  u_fit_regfile/g_entry[12].entry[95]$_DFF_PN0_/D
   u_config                         -0.04        1  u_config/decision_ignored_count[14]$_DFF_PN0_/D
   u_event_buffer                   -0.01        1  u_event_buffer/ro_data[5]$_DFFE_PN0P_/D
   u_hit_lane0                       0.00        0  u_hit_lane0/diff_magnitude[9]$_DFF_PN0_/D
   u_selector                        0.05        0  u_selector/cand_data[8]$_DFFE_PN0P_/D
   23252 endpoints, 47 failing, total negative slack -1.3 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02 (before repair)
     - Run 04 (after the flow's post-placement repair)
   * - WNS, functional, slow
     - -8.32 ns
     - -0.10 ns
   * - TNS
     - -11,675 ns
     - -1.21 ns
   * - failing endpoints
     - 4,794
     - 47
   * - utilization after placement
     - 0.6487
     - 0.6470

The placed WNS is within 5% of the period (no worse than -0.375 ns). The reset tree is the closest
asynchronous path: from ``u_rst_clk/stage2`` through nine fan-out buffers it reaches the last flops at
6.72 ns, about 0.3 ns before the recovery check, with ideal clocks. Clock skew after the tree will eat into
that.

Congestion
==========

The trial global route was worse than run 02, with 4,579 overflowed tiles (Metal2 73%, Metal3 78%). All
of it lies over the column again, but the nets are now those of the event buffer itself: ``eb_rdata``
(2,485 entries, the capture registers' outputs to the BIST and readout multiplexers), the write bus
``row_data`` and the BIST buses. The fence had pulled the whole event buffer and BIST block into the
channels, so the 64-bit read buses of the two channels met in a multiplexer inside the column and crossed
the SRAMs between them, where no vertical layer runs.

Fix that followed: only the SRAM wrappers (capture registers and memory enables) are fenced into the
channels; the multiplexers, readout stage and BIST registers are placed in the streets and the south-west
block, where the buses can turn (run 05).

Density with both lane counts
=============================

``scripts/density_map.tcl`` on ``3_place.odb`` of this configuration, with two lanes and with three
(``make place FILTER_LANES=3``), gives the cell area over the free area of each bin in percent, north row
first; ``--`` would mark a bin that is all macro:

::

   two lanes, bins of 201 x 200 um          three lanes, bins of 207 x 206 um
    36  47  47  43  51  52  72  68  71  66     33  49  48  41  51  52  76  65  59  68
    38  53  53  50  58  62  70  52  59  70     36  47  47  37  62  67  77  51  54  69
    28  36  32  22  53  45  69  63  45  65     28  46  42  26  51  59  65  50  42  65
    36  43  41  24  48  45  47  54  43  59     47  41  39  30  56  60  41  45  47  63
    58  57  64  61  63  51  58  67  58  57     55  64  75  67  54  67  54  65  60  48

The south row under the column (the first four bins) holds 57 to 64% with two lanes and 55 to 75% with
three, against the 71% and 91% that the design review worked out for a band that also held the filter
lanes. The three-lane core is 2,070 by 1,036 um.

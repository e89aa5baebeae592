================================
Run 02: first placement, 2 lanes
================================

Commit d7637ae with the logic of 38c5b42, taken through ``make place`` (synthesis, floorplan, scan
replacement and stitching, global placement, ``repair_design``, detailed placement), then a trial global
route of ``3_place.odb`` (``flow/trial_route.tcl``). Timing is the functional mode at the slow corner with
placement-estimated wires, read by ``scripts/placed_timing.tcl`` before any timing repair.

.. image:: r02_placement.png
   :width: 600

Floorplan and placement
=======================

The core came out at 2,007.84 by 1,001.70 um (aspect 2.004) from 700,353 um2 of cells and 428,976 um2 of
SRAM, a utilization of 0.5615 at floorplan and 0.6487 after placement, when ``repair_design`` had inserted
8,576 buffers in 1,428 nets. ``scripts/check_floorplan.tcl`` passed every item, including eight chains with
all 7,038 scan flops.

The placer's own routability estimate reported 20% of its tiles over capacity, and the trial route ended
with overflow:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          144797        103173           71.25%             1 /  3 / 1534
   Metal3          255084        176313           69.12%             4 /  1 / 595
   Metal4          348564        128511           36.87%             1 /  5 / 1327
   Metal5          434179        142343           32.78%             3 /  2 / 147
   Total          1182624        550340           46.54%             9 / 11 / 3603

Every overflowed tile lies over the event-buffer column and its first 150 um to the east, and 2,963 of the
3,248 reported tiles have no capacity at all: they are over the SRAMs, where only Metal5 runs and no
vertical layer crosses. The nets in them belong to the event buffer, the BIST bus, the configuration block
and, most of all, filter lane 0 (1,520 entries), which the placer had spread into the channels and the area
around the column. The clock nets were routed as signals in this trial, which adds to the demand.

Timing
======

::

   unit                          worst ns  failing  endpoint
   u_fit_regfile                    -8.32     2117  u_fit_regfile/g_entry[12].entry[53]$_DFF_PN0_/D
   u_config                         -6.98     1489  u_config/ack$_DFFE_PN0P_/D
   u_selector                       -6.69      230  u_selector/cand_data[89]$_DFFE_PN0P_/D
   g_filter[0].u_filter_lane        -6.20      104  g_filter[0].u_filter_lane/ped_tail_sum[16]$_DFF_PN0_/D
   u_hit_lane0                      -6.07      196  u_hit_lane0/u_pos/u_macro/A_ADDR[7]
   u_sequencer                      -4.31       91  u_sequencer/buffer_nbins_m1[22]$_DFFE_PN0P_/D
   u_proc_gate                      -2.88        1  u_proc_gate/u_cell/GATE

The worst paths spend most of their delay in chains of sg13g2_buf_1 that ``repair_design`` built for fan-out
(8 to 10 ns of the 15 ns on the register-file and selector paths). Each starts at a small index register that
selects among many wide words:

- the hit lane's read-add-write: ``term_center`` decoded in the same cycle into the 10:1 by 96-bit read
  multiplexer of its bank, then the fit-sum adders and the write back;
- the selector's output: ``send_rank`` into the 19:1 by 96-bit read port and ``cand_data``;
- the filter lane: ``lin_index`` into the per-channel pedestal, gain and tail-state banks, then the adder;
- the configuration block decoded ``u_apb/req_addr`` straight from the pclk registers, so the crossing paths
  into ``ack_rdata`` and the configuration registers ran 11 ns against their 7.5 ns bound;
- the units' drain flags were ORed into the pretrigger decision, list start and clock-gate enable in one
  cycle.

The flow's SDC had also left test_mode and scan_en free, which made their 4.1 ns input budget plus the
reset and scan-enable trees look like 7.5 ns paths (down to -7 ns on SCE and -5 ns on RESET_B).

Fixes that followed
===================

- RTL: registered one-hot selects for the register-file banks, the selector's read port and the filter
  banks; the APB request captured into clk registers before any decode; the drain flag registered once in
  the sequencer. The candidate latency grows by one cycle.
- Constraints: the flow holds test_mode at 0 and drops only the setup check from scan_en, which the shift
  mode times over 40 ns; hold on the shift paths is still repaired.
- Floorplan: the event-buffer column becomes an exclusive fence for the event buffer and the BIST registers.

Not checked in this run: hold, the fast corner, the clock tree, and the three-lane placement.

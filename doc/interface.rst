=========
Interface
=========

This page gives what is seen at the ports and registers of ``tpp``, including the outcome wherever two requests
meet on one buffer, register or resource. The function behind it is described in :doc:`specification`.

Ports
=====

Every port is timed against the mean clock arrival at the registers. The budgets are the specification's: an input
budget is the latest arrival after the clock edge, an output budget the time the receiver needs before the next
edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Function
   * - clk
     - in
     - 1
     -
     - north
     -
     - core clock, 7.5 ns
   * - rst_n
     - in
     - 1
     - async
     - west
     -
     - clk-domain reset, active low
   * - pclk
     - in
     - 1
     -
     - west
     -
     - APB clock, 25 ns
   * - presetn
     - in
     - 1
     - async
     - west
     -
     - APB front-end reset, active low
   * - adc_row
     - in
     - 210
     - clk
     - south
     - 3.4 ns
     - one row of 21 10-bit samples, channel *i* in bits 10i+9:10i
   * - adc_valid
     - in
     - 1
     - clk
     - south
     - 3.4 ns
     - row present
   * - cand_data
     - out
     - 128
     - clk
     - north
     - 2.6 ns
     - candidate word
   * - cand_valid
     - out
     - 1
     - clk
     - north
     - 2.6 ns
     - candidate word present
   * - cand_last
     - out
     - 1
     - clk
     - north
     - 2.6 ns
     - last word of the list
   * - cand_ready
     - in
     - 1
     - clk
     - north
     - 4.1 ns
     - receiver takes the word
   * - ro_data
     - out
     - 64
     - clk
     - north
     - 3.75 ns
     - readout word
   * - ro_valid
     - out
     - 1
     - clk
     - north
     - 3.75 ns
     - readout word present
   * - ro_last
     - out
     - 1
     - clk
     - north
     - 3.75 ns
     - last word of the event
   * - ro_ready
     - in
     - 1
     - clk
     - north
     - 4.1 ns
     - receiver takes the word
   * - sb_pretrig
     - in
     - 1
     - clk
     - west
     - 4.1 ns
     - pretrigger, one pulse per cycle high
   * - sb_accept
     - in
     - 1
     - clk
     - west
     - 4.1 ns
     - level-1 accept of the oldest undecided event
   * - sb_clear
     - in
     - 1
     - clk
     - west
     - 4.1 ns
     - clear of the oldest undecided event
   * - sb_busy
     - out
     - 1
     - clk
     - west
     - 3.75 ns
     - a pretrigger would not be taken
   * - sb_taken
     - out
     - 1
     - clk
     - west
     - 3.75 ns
     - a pretrigger was taken, high for one cycle
   * - bist_en
     - in
     - 1
     - clk
     - west
     - 4.1 ns
     - route the SRAMs' BIST ports
   * - bist_sel
     - in
     - 3
     - clk
     - west
     - 4.1 ns
     - SRAM: 0 to 3 EB0 to EB3, 4 POS0 (hit lane 0), 5 POS1 (hit lane 1), 6 and 7 none
   * - bist_addr
     - in
     - 8
     - clk
     - west
     - 4.1 ns
     - word address
   * - bist_din
     - in
     - 64
     - clk
     - west
     - 4.1 ns
     - write data (bits 15:0 for POS0 and POS1)
   * - bist_bm
     - in
     - 64
     - clk
     - west
     - 4.1 ns
     - write bit mask, 1 writes the bit
   * - bist_men, bist_wen, bist_ren
     - in
     - 1 each
     - clk
     - west
     - 4.1 ns
     - memory, write and read enables
   * - bist_dout
     - out
     - 64
     - clk
     - west
     - 3.75 ns
     - read data (bits 15:0 for POS0 and POS1, upper bits 0)
   * - paddr
     - in
     - 12
     - pclk
     - west
     - 10 ns
     - APB byte address, bits 1:0 ignored
   * - psel, penable, pwrite
     - in
     - 1 each
     - pclk
     - west
     - 10 ns
     - APB control
   * - pwdata
     - in
     - 32
     - pclk
     - west
     - 10 ns
     - APB write data
   * - prdata
     - out
     - 32
     - pclk
     - west
     - 10 ns
     - APB read data, valid with pready
   * - pready
     - out
     - 1
     - pclk
     - west
     - 10 ns
     - APB transfer complete
   * - pslverr
     - out
     - 1
     - pclk
     - west
     - 10 ns
     - APB error, valid with pready
   * - scan_en
     - in
     - 1
     - clk, pclk
     - west
     - 4.1 ns (shift 10 ns)
     - scan shift enable, unregistered
   * - test_mode
     - in
     - 1
     - clk, pclk
     - west
     - 4.1 ns (shift 10 ns)
     - test mode, bypasses the reset synchronizers, unregistered
   * - scan_in
     - in
     - 8
     - clk, pclk
     - west
     - 4.1 ns (shift 10 ns)
     - chain inputs, chain 7 on pclk
   * - scan_out
     - out
     - 8
     - clk, pclk
     - west
     - 3.75 ns (shift 10 ns)
     - chain outputs, chain 7 on pclk

Every port is driven by sg13g2_buf_4 and loaded with 20 fF. In the shift mode every port has a 10 ns budget.

Valid/ready links
=================

Both links follow the same rules. A word is transferred at a rising edge of clk at which valid and ready are both
high. Once valid is high, it stays high and the word and ``last`` stay unchanged until the word is transferred.
Ready may change in any cycle and may be high while valid is low. ``cand_ready`` drives the load enable of the
candidate output register directly. ``ro_ready`` reaches only the registers of a two-word stage at the ``ro_*`` pins
(the output register, ``ro_valid``, the skid flag and the end-of-readout pulse), and the FIFO behind that stage sees
only registered state (see :doc:`specification`, Readout). Both links send one word per cycle with ready held high,
and a word is never repeated or dropped under any pattern of ready. While the clk domain is in reset, valid is low.

Candidate word
--------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 95:0
     - register-file entry of the center (:doc:`specification`, register file entry)
   * - 100:96
     - center, 1 to 19; 0 marks the empty word of an event with no candidate
   * - 102:101
     - rank, 0 to 3
   * - 104:103
     - buffer of the event
   * - 111:105
     - time bins of the event, NBINS_M1 + 1
   * - 127:112
     - event number

The empty word has bits 102:0 at zero, ``cand_last`` high, and the buffer, time bins and event number of the event.

Readout word
------------

An event with B time bins is read as 4B words. Word *w* of bin *b* is at SRAM address 4b + w.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - 59:0, 63:60
     - channels 0 to 5 (channel k at bits 10k+9:10k), zero
   * - 1
     - 59:0, 63:60
     - channels 6 to 11, zero
   * - 2
     - 59:0, 63:60
     - channels 12 to 17, zero
   * - 3
     - 29:0, 35:30, 63:36
     - channels 18 to 20, time bin b, zero

The samples are the raw ADC values of the accepted row. ``ro_last`` is high on word 3 of the last bin.

Sideband
========

``sb_pretrig``, ``sb_accept`` and ``sb_clear`` are taken once for each cycle in which they are high. ``sb_busy``
rises or falls one cycle after the taking condition changes (see :doc:`specification`, Acquisition), and is high
while the clk domain is in reset. ``sb_taken`` marks each pretrigger that started an event, two cycles after it
(see :doc:`specification`, Acquisition), and is low while the clk domain is in reset.

APB
===

The APB front end follows AMBA APB with PREADY and PSLVERR. A transfer takes a setup cycle and one or more access
cycles, and completes in the cycle in which PREADY is high, for one cycle; its setup phase begins at the rising
pclk edge after which PSEL is high and PENABLE low. A normal access crosses to the clk domain and back, in about
five pclk cycles and six clk cycles. The table gives its length in pclk cycles with pclk at 25 ns, from the edge at
which its setup phase begins to the edge that completes it, alone (after an idle cycle) / after another (its setup
phase beginning at the edge that completes another access); a range covers the phases of clk against pclk (run
43).

.. list-table::
   :header-rows: 1

   * - clk period
     - register read or write
     - position-table read
     - position-table write
   * - 7.5 ns (rated)
     - 7 / 8
     - 7 to 8 / 8 to 9
     - 7 / 8
   * - 12 ns
     - 8 / 9
     - 8 to 9 / 9 to 10
     - 7 to 8 / 8 to 9
   * - 25 ns
     - 11 / 13
     - 12 / 14
     - 10 / 12
   * - 30 ns
     - 12 to 14 / 14 to 15
     - 13 to 15 / 15 to 17
     - 10 to 12 / 12 to 14
   * - 35 ns
     - 13 to 16 / 15 to 18
     - 15 to 17 / 17 to 19
     - 12 to 14 / 14
   * - 37.5 ns (the bound)
     - 14 to 15 / 16 to 17
     - 16 / 18
     - 13 / 15

An access that the front end starts while it sees the clk domain in reset completes with PSLVERR and no effect
after one wait state, or after two when its setup phase begins at the edge that completes another access. PRDATA
and PSLVERR are valid only with PREADY. pclk may stop between transfers.

Registers
---------

Addresses are byte addresses. Reserved bits read as zero and ignore writes. An address not listed, or a write to a
read-only register, completes with PSLVERR, has no effect and reads zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Function
   * - 0x000
     - ID
     - RO
     - 31:0
     - 0x54505031
     - block identifier
   * - 0x004
     - CTRL
     - RW
     - 5:0 NBINS_M1
     - 63
     - time bins of an event, minus one, latched at each taken pretrigger
   * - 0x008
     - CLUSTER
     - RW
     - 13:0 THRESHOLD, 21:16 MIN_HITS
     - 0, 1
     - three-pad sum threshold, least N of a candidate
   * - 0x00C
     - FIT
     - RW
     - 5:0 FIT_START, 12:8 FIT_LEN_M1
     - 0, 31
     - first time bin and length minus one of the fit window
   * - 0x010
     - QWIN
     - RW
     - 5:0 Q0_FIRST, 13:8 Q0_LAST, 21:16 Q1_FIRST, 29:24 Q1_LAST
     - 0, 31, 32, 63
     - charge windows, first and last time bin inclusive
   * - 0x014
     - FILTER
     - RW
     - 7:0 ALPHA, 15:8 LAMBDA_LONG, 23:16 LAMBDA_SHORT, 28:24 XTALK
     - 0, 0, 0, 0
     - tail cancellation and crosstalk coefficients
   * - 0x020
     - STATUS
     - RO
     - 0 BUSY, 4:1 FREE, 7:5 QUEUED, 8 ACQUIRING, 9 LIST_PENDING, 10 READOUT, 11 BIST
     - 0, 0xF, 0, 0, 0, 0, 0
     - taking condition inverted, free-buffer mask, events in the queue, state flags
   * - 0x024
     - OVERRUNS
     - RO
     - 15:0
     - 0
     - rows dropped by the 12-cycle rule, saturating at 0xFFFF (release 1.1 and its base: wrapping)
   * - 0x028
     - PRETRIG_IGNORED
     - RO
     - 15:0
     - 0
     - pretriggers not taken, saturating at 0xFFFF (release 1.1 and its base: wrapping)
   * - 0x02C
     - DECISION_IGNORED
     - RO
     - 15:0
     - 0
     - accepts and clears with no undecided event, saturating at 0xFFFF (release 1.1 and its base: wrapping)
   * - 0x030
     - EVENTS
     - RO
     - 15:0
     - 0
     - events taken, which is the next event number, wrapping
   * - 0x080 + 4k
     - NL[k], k = 0 to 31
     - RW
     - 6:0
     - 0
     - signed nonlinearity correction for samples with a >> 5 = k
   * - 0x100 + 4i
     - CHAN[i], i = 0 to 20
     - RW
     - 11:0 PED, 24:16 GAIN
     - 0, 256
     - pedestal (two fraction bits) and gain (256 is unity) of channel i
   * - 0x400 + 4a
     - POS[a], a = 0 to 255
     - RW
     - 15:0
     - not reset
     - position table word; a write goes to both copies, a read comes from POS0

STATUS and the counters read the clk-domain values at the cycle of the access. The STATUS reset values are those
seen once the clk domain has left reset.

OVERRUNS, PRETRIG_IGNORED and DECISION_IGNORED saturate at 0xFFFF in release 1.2. A counter at 0xFFFF stays there
until the clk domain is reset, and DECISION_IGNORED, which can increase by two in one cycle, goes from 0xFFFE to
0xFFFF. A read in the cycle in which a counter reaches 0xFFFF returns the value before that cycle's increment. EVENTS
is the event number and keeps wrapping. In release 1.1 and in the base design of release 1.2 all four counters wrap
at 16 bits. FIT_START + FIT_LEN_M1 beyond 63
simply ends the window at bin 63. A charge window whose last bin is below its first bin is empty.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Row and pretrigger presented in the same cycle
     - The row is not part of the new event; the next accepted row is bin 0.
   * - Row and a clear of the event in acquisition in the same cycle
     - The row belongs to the aborted event; later rows carry no in-event bit. If the row is the event's last, the
       clear follows end of drift: the event is not aborted and its list is sent.
   * - Pretrigger and a decision in the same cycle
     - The decision is applied to the queue as it was before the pretrigger; the pretrigger is judged on the state
       before the decision.
   * - sb_accept and sb_clear in the same cycle
     - The clear is applied, the accept is ignored and counted. With no undecided event both are ignored and
       DECISION_IGNORED increases by two.
   * - Decision with no undecided event
     - Ignored, DECISION_IGNORED increments.
   * - Pretrigger while busy
     - Ignored, PRETRIG_IGNORED increments, no ``sb_taken`` pulse. It receives no decision; a decision sent for it
       is applied to the oldest started event without one.
   * - Accept of the event in acquisition
     - Readout of it starts only after its last row has been written to its buffer, and after the events ahead of it
       in the queue have been read out or cleared.
   * - Clear of an event behind an event that is being read out
     - Its buffer is freed at once and can be taken by the next pretrigger while the readout goes on; the order of
       the remaining events is kept.
   * - Readout and acquisition
     - They never share a buffer, because an event's buffer is free only after its readout or clear.
   * - APB position-table access and a taken pretrigger
     - The access completes before the pretrigger's action cycle or is refused with PSLVERR; it never takes effect
       during the event.
   * - APB position-table access while BIST is on
     - Refused with PSLVERR, no effect.
   * - APB configuration write during an event
     - Takes effect at once; each sample and each hit in the pipeline may use the old or the new value on its own.
       NBINS_M1 of an event already taken is not changed.
   * - APB access while the clk domain is in reset
     - Completes with PSLVERR, no effect, after the wait states given under APB. The pclk side sees ``rst_n``
       fall two or three pclk edges after it falls.
   * - ``rst_n`` falls during an APB access
     - The access completes: with PSLVERR if the pclk side sees the reset before the acknowledgment, normally if
       the acknowledgment comes first. A write that the clk domain performed is undone by the reset, except a
       position-table write, which stays written even when the access ends with PSLVERR.
   * - APB access around the rise of ``rst_n``
     - The pclk side sees the release at the third or fourth pclk edge after ``rst_n`` rises. An access whose
       setup phase begins at or before the last pclk edge before the rise completes with PSLVERR and no effect,
       one that begins at the first or second edge after it may do either, and a later one is served normally.
       When ``presetn`` was low at one of the four pclk edges before the setup phase begins, an access that
       begins at or before the last edge before the rise may also do either.
   * - ``presetn`` falls during an APB access
     - A write takes effect completely or not at all, no other register changes, and the next access returns its
       own answer, with the clk period within the bound of :doc:`specification` (Clocks, resets and modes).
   * - APB access in the first pclk cycle after ``presetn`` rises
     - PREADY stays low until the pclk domain has left reset, any abandoned handshake has finished and the clk
       domain has answered the front end's sign that it was in reset; the access then completes normally, or
       with PSLVERR while the pclk side sees the clk domain in reset (rows above).
   * - Row, sideband or BIST input in the first cycle after the clk domain leaves reset
     - Taken normally; inputs sampled at or before the edge at which the domain leaves reset are ignored.
   * - BIST access and normal operation
     - BIST is used only while the block is idle; pretriggers and position-table accesses are refused while it is on.

BIST timing
-----------

With ``bist_en`` high, an access presented in cycle *c* (``bist_men`` high, with ``bist_wen`` or ``bist_ren``)
reaches the selected SRAM at the rising edge that ends cycle *c*\ +1. The word read by a read presented in cycle
*c* appears on ``bist_dout`` in cycle *c*\ +4 and stays there until the data of the next read replaces it. A change
of ``bist_en`` reaches the SRAMs two cycles after it is presented; no access may be presented in the cycle of a
change or the three cycles after it.

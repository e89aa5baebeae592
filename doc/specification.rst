===================================
yellowfin-TPP tracklet preprocessor
===================================

The tracklet preprocessor (``tpp``) receives one row of 21 ADC samples per time bin, filters it, finds cluster
centers and accumulates linear-fit sums for each of 19 pad centers while an event drifts. At the end of drift it
ranks the centers by hit count and sends up to four candidates to the processor cluster over a 128-bit link. The
raw rows of up to four events are kept in an event buffer and are read out after a level-1 accept over a 64-bit
link. Configuration is over APB.

The algorithm follows the ALICE TRD Technical Design Report, Chapter 5 (Front-end electronics), Sections 5.5 and
5.6, and the presentation "Design and performance of the ALICE TRD frontend electronics" (filter and preprocessor
pages). Sizes, rates and number formats are this document's. The block is one flat hard macro in IHP SG13G2.
Ports and registers are listed in :doc:`interface`, and the floorplan in :doc:`floorplan`.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional period
     - Shift period
     - Loads
   * - clk
     - clk
     - 7.5 ns (133 MHz)
     - 40 ns
     - every datapath unit, the SRAMs, configuration and status registers
   * - pclk
     - pclk
     - 25 ns (40 MHz)
     - 40 ns
     - APB front end only

The clocks are asynchronous to each other. In the functional mode the clk period may be up to 1.5 times the pclk
period (37.5 ns with pclk at 25 ns). With a slower clk, the clk side may still be finishing an access that
``presetn`` cut when the next access's request reaches it, and that access can then return the cut access's answer
(run 43, with pclk at 25 ns: from a clk period of 51.5 ns). Both resets are active low, asserted asynchronously
and released through a two-flop reset synchronizer in their own domain, in any order and at any spacing. The clk
domain leaves reset at the second rising edge of clk after ``rst_n`` rises, and the pclk domain at the second
rising edge of pclk after ``presetn`` rises. The APB front end sees ``rst_n`` through three pclk stages, the first
cleared by ``rst_n``, so that its view changes only at pclk edges: it sees the fall at the second or third rising
edge of pclk after ``rst_n`` falls, and the release at the third or fourth after ``rst_n`` rises. After each of its
resets the clk domain serves no APB request until the front end has shown that it has seen that reset, and the
front end holds that sign, and raises no request, until the clk domain has answered it through a synchronizer.

``rst_n`` alone resets the whole clk domain: configuration registers return to their reset values, counters to zero,
the filter state to zero, every register-file entry to zero, the event queue empties, every buffer is free and both
links drop valid. The SRAM contents, the position table included, are not changed by a reset. While the clk domain
is in reset, ``sb_busy`` is high, the row and sideband inputs are ignored, and an APB access that the front end
starts while it sees the domain in reset completes with PSLVERR and has no effect (wait states: :doc:`interface`,
APB). An input sampled at or before the edge at which the domain leaves reset is ignored; an
input presented in the cycle after that edge is taken normally.

``presetn`` alone resets only the APB front end. Configuration, status, events and both links carry on. While
``presetn`` is low, PREADY and PSLVERR are low and PRDATA is zero. An access that was in flight when ``presetn``
fell either takes effect completely or has no effect, no other register changes, and the next access returns its
own answer. After ``presetn`` rises, an access waits (PREADY low) until the acknowledgment of any abandoned request
has returned to zero, and then completes normally.

There are two modes. In ``func`` scan_en and test_mode are 0. In ``shift`` test_mode is 1, scan_en is 1 while the
chains shift and may fall for a capture, and both clocks run at 25 MHz. Every flop is a scan flop on one of eight chains, seven on clk and one on pclk. While scan_en is 1 every
clock gate is open, and while test_mode is 1 each reset synchronizer is bypassed by its reset pin, so the resets
are controlled directly from the pins.

Data flow
=========

Every data input is registered at its pin, and every output comes from a register, except that ``cand_ready``
drives the load enables of the candidate output stage directly, ``ro_ready`` selects the next state of the readout
output stage (see Readout), and ``scan_en`` and ``test_mode`` are buffered to their loads. An input presented in
cycle *t* therefore acts in cycle *t*\ +1, and inputs presented in the same cycle act in this order: the row, then
the decisions, then the pretrigger.

Row acceptance
--------------

Channel *i* of a row occupies ``adc_row[10i+9:10i]``. Channels 0 and 1 come from the left neighbor chip, 2 to 19
are this chip's, and 20 comes from the right neighbor. A row is accepted when ``adc_valid`` is high and at least
12 cycles have passed since the last accepted row, so rows 12 cycles apart are all accepted. A row presented fewer
than 12 cycles after the last accepted row is dropped, does not restart the count and increments OVERRUNS, which
saturates at 0xFFFF from release 1.2. This holds for any number of filter lanes. The first row after the clk
domain leaves reset is always accepted.

Each accepted row receives a tag: the in-event bit, the two low bits of the event number, and the time bin. The
in-event bit is set when an event is in acquisition at the row's action cycle. The tag travels with every sample
derived from the row, and only samples whose in-event bit is set and whose event bits match the current event
update the register file. Rows outside an event still pass the filter, which keeps its tail state current.

Filter lanes
------------

``FILTER_LANES`` (2 or 3) lanes process the 21 channels of an accepted row. Lane *j* takes the channels *i* with
*i* mod ``FILTER_LANES`` = *j* in increasing order, one per cycle, so two lanes finish a row in 11 cycles and three
in 7. The chain follows the filter pages of the presentation and the TDR, Section 5.6.1. Every product is
rounded half up and every result saturates to its range. With raw sample *a* of channel *i*:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Range
   * - Nonlinearity
     - n = clamp(a + NL[a >> 5], 0, 1023)
     - 10 bits
   * - Pedestal
     - p = max(0, 4n - PED[i])
     - 12 bits, two fraction bits
   * - Gain
     - g = min(4095, (p * GAIN[i] + 128) >> 8)
     - 12 bits, two fraction bits
   * - Tail correction
     - c = (SL[i] + SS[i] + 8) >> 4
     - 14 bits
   * - Tail cancellation
     - y = max(0, g - c)
     - 12 bits, two fraction bits
   * - Long state update
     - SL[i] = min(65535, (LAMBDA_LONG * (SL[i] + ((ALPHA * y + 8) >> 4)) + 128) >> 8)
     - 16 bits
   * - Short state update
     - SS[i] = min(65535, (LAMBDA_SHORT * (SS[i] + (((256 - ALPHA) * y + 8) >> 4)) + 128) >> 8)
     - 16 bits

NL is a 32-entry table of signed 7-bit corrections indexed by the top five bits of the sample. PED (12 bits, two
fraction bits) and GAIN (9 bits, 256 is unity) are per channel. The tail states SL and SS hold the predicted tail in
units of 1/16 of an output LSB, and ALPHA, LAMBDA_LONG and LAMBDA_SHORT are 8-bit fractions of 256: ALPHA is the
share of the long component and each LAMBDA the decay of its component per time bin. With both LAMBDAs at zero,
the reset value, tail cancellation is off. The state of a channel is updated by every accepted row, in or out of an
event, and is kept in a bank owned by the channel's lane.

Crosstalk
---------

Samples leave the lanes in channel order, and crosstalk subtraction waits one step for the right neighbor:

   z[i] = max(0, y[i] - ((XTALK * (y[i-1] + y[i+1]) + 128) >> 8))

with y[-1] = y[21] = 0 and XTALK a 5-bit fraction of 256. The result z is the filtered 12-bit sample with two
fraction bits.

Cluster finder
--------------

Centers are the channels 1 to 19. For center *c*, with L = z[c-1], C = z[c] and R = z[c+1], a hit is flagged when

   C > L, C >= R and L + C + R > THRESHOLD

so two adjacent centers are never both flagged. A center is decided as soon as its right neighbor has left
crosstalk. Hit lane 0 serves the even centers (2 to 18) and hit lane 1 the odd centers (1 to 19).

Hit lanes
---------

Each hit lane holds a queue of five hits, which is enough for the worst row (all ten odd centers flagged) with three
filter lanes. For each hit it forms

- the quotient q = sign(R - L) * floor(128 * abs(R - L) / C), saturated to 127. Because R <= C and L < C, the
  magnitude is at most 128, and the case L = 0, C = R gives exactly 128, which saturates;
- the position word W = POS[q + 128] from the lane's own copy of the position table, and the sub-pad position y,
  which is W[5:0] read as a signed 6-bit number. W[15:6] are stored and read back over APB but not used by the lanes;
- the hit charge h = (L + C + R) >> 2;
- from the time bin t, the fit coordinate x = t - FIT_START.

The hit then updates its center's entry in one read-add-write cycle:

.. list-table::
   :header-rows: 1

   * - Condition
     - Update
   * - FIT_START <= t <= FIT_START + FIT_LEN_M1
     - N += 1, SX += x, SXX += x*x, SY += y, SXY += x*y, SYY += y*y
   * - Q0_FIRST <= t <= Q0_LAST
     - Q0 = min(4095, Q0 + h)
   * - Q1_FIRST <= t <= Q1_LAST
     - Q1 = min(8191, Q1 + h)

A hit outside every window changes nothing. Because the fit window spans at most 32 time bins and each center has at
most one hit per bin, the fit sums cannot overflow their fields. Each write port of the register file writes only
its own lane's entries, so the file needs no forwarding and no arbitration.

Register file entry
-------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 5:0
     - N, hits in the fit window
     - unsigned, at most 32
   * - 17:6
     - Q0, charge in window 0
     - unsigned, saturating at 4095
   * - 30:18
     - Q1, charge in window 1
     - unsigned, saturating at 8191
   * - 39:31
     - SX, sum of x
     - unsigned, at most 496
   * - 53:40
     - SXX, sum of x*x
     - unsigned, at most 10,416
   * - 64:54
     - SY, sum of y
     - signed, -1024 to 992
   * - 79:65
     - SXY, sum of x*y
     - signed, -15,872 to 15,376
   * - 95:80
     - SYY, sum of y*y
     - unsigned, at most 32,768

The 19 entries are flops, in an even bank and an odd bank. All entries clear when a pretrigger is taken.

Selector
--------

An entry's rank is the number of entries with a higher N, or with the same N and a lower center. The entries of
rank 0 to 3 whose N is at least max(1, MIN_HITS) are the candidates, sent in rank order. Because a lower rank never
has a smaller N, the candidates are always ranks 0 to k-1. An event with no candidate sends one empty word. Every
list ends with ``cand_last``. The candidate word is given in :doc:`interface`.

Events
======

Acquisition
-----------

A pretrigger is taken when, at its action cycle, a buffer is free, no event is in acquisition, no candidate list
is pending, no tagged sample is left in the pipeline and BIST is off. A taken pretrigger

- gives the event the next event number (counted from 0 after reset, 16 bits, wrapping),
- takes the lowest-numbered free buffer and appends it to the order queue as undecided,
- latches NBINS_M1 for the event,
- clears every register-file entry, and
- starts acquisition.

A pretrigger that is not taken is ignored and increments PRETRIG_IGNORED, which saturates at 0xFFFF from release
1.2. It starts no event and receives no decision. ``sb_taken`` is high for one cycle in cycle *t*\ +2 for each
pretrigger presented in cycle *t* that is taken, and low otherwise. ``sb_busy`` is the registered inverse of the
taking condition, so it lags the state by one cycle: a pretrigger presented while ``sb_busy`` has been low for two
cycles, with no other pretrigger and no decision in the two cycles before it, is taken. A pretrigger one or two
cycles after a taken one still sees ``sb_busy`` low and is ignored, so only ``sb_taken`` tells the trigger source
which pretriggers started an event.

The first row accepted after the pretrigger's action cycle is time bin 0. Each accepted row of the event is written
to the event's buffer. The row of bin NBINS_M1 is the last, and acquisition ends with it (end of drift). Rows after
that carry no in-event bit. The pipeline then drains, and once no tagged sample is left, the ranking is frozen and
the candidate list is sent. The list is pending from end of drift until its last word is transferred.

Decisions
---------

``sb_accept`` and ``sb_clear`` decide the oldest event in the queue that has no decision yet, including the event
in acquisition. Only started events are in the queue, so the trigger source sends one decision for each
``sb_taken`` pulse and none for an ignored pretrigger. A decision sent for an ignored pretrigger is applied to the
oldest started event without a decision. A decision with no undecided event is ignored and increments
DECISION_IGNORED. If both are high in the same cycle, the clear is applied and the accept is ignored and counted;
with no undecided event both are counted. From release 1.2 DECISION_IGNORED saturates at 0xFFFF, so a count of two
from 0xFFFE ends at 0xFFFF. Release 1.1 and the base design of release 1.2 wrap all three counters at 16 bits.

- An accept marks the event for readout.
- A clear removes the event from the queue and frees its buffer at once. A clear during acquisition aborts the
  event: rows presented after the clear carry no in-event bit, no candidate list is sent, and a later pretrigger
  still waits until the aborted event's tagged samples have drained, which takes no longer than a list's drain
  after its last row (Latency and throughput, "drain seen"). A clear after end of drift does not stop the
  event's candidate list.

Readout
-------

The event at the head of the queue is read out when it is accepted and its last row has been written to its buffer.
It is sent as four words per time bin, bins in increasing order, with ``ro_last`` on the fourth word of the last
bin. In the cycle after that word is transferred, the end-of-readout pulse takes the event out of the queue and
frees its buffer, so a pretrigger acting in that cycle does not yet see the buffer free. An undecided event at the
head holds the readout of the events behind it. Because buffers are allocated from the free mask and the queue keeps
arrival order, a buffer freed out of order by a clear is reused without disturbing the order.

Words are read from the SRAM into a four-word FIFO, and a read is issued only while the stored words and the reads
in flight number fewer than four. The FIFO hands its head word to an output stage at the ``ro_*`` pins in every
cycle in which the stage's skid register is empty, so the FIFO and the SRAM read side run from registered state
alone. The stage holds two words, in the output register that drives ``ro_last`` and ``ro_data`` and in the skid
register. ``ro_ready`` arrives 4.1 ns into the cycle, so it reaches only the stage's own registers, where it selects
between next states prepared without it:

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Next state
   * - output word (``ro_last``, ``ro_data``)
     - 65
     - With ``ro_ready`` high or ``ro_valid`` low, the skid word if the skid flag is set, else the word handed over
       by the FIFO. Unchanged otherwise, and when no word is handed over.
   * - ``ro_valid``
     - 1
     - High if the skid flag is set or a word is handed over, and with ``ro_ready`` low also if it is high
       already.
   * - skid flag
     - 1
     - Set when a word is handed over while ``ro_valid`` is high and ``ro_ready`` is low, kept while ``ro_ready`` is
       low, and cleared when it is high.
   * - skid word
     - 65
     - Every word handed over by the FIFO, independent of ``ro_ready``.
   * - end of readout
     - 1
     - High for one cycle after the word with ``ro_last`` is transferred. It frees the event's buffer.

All five reset to zero.

Latency and throughput
======================

Rows arrive at most once every 12 cycles. The candidate list of an event, with ``cand_ready`` held high, is
transferred completely within 38 cycles of the ``adc_valid`` cycle of the event's last row. The plan of that bound
with two filter lanes:

.. list-table::
   :header-rows: 1

   * - Step
     - End of step, cycles after the last row's ``adc_valid``
   * - row register
     - 1
   * - last channel enters a filter lane
     - 11
   * - filter chain
     - 17
   * - crosstalk
     - 19
   * - last center decided
     - 20
   * - differences and divider
     - 25
   * - position table read and capture
     - 27
   * - fit terms
     - 28
   * - register-file update
     - 29
   * - drain seen (registered)
     - 30
   * - ranking
     - 32
   * - first candidate word at the port
     - 33
   * - fourth candidate word at the port
     - 36

With ``ro_ready`` held high, the readout sends one word per cycle once started. A word is then at the ports four
cycles after its SRAM read is issued (two cycles through the SRAM and its capture register, one in the FIFO and one
in the output register), and the skid flag stays clear. While ``ro_ready`` is low, the output and skid registers and
the FIFO fill up with at most six words and reading pauses. When ``ro_ready`` rises again, the skid word is sent
next, and the FIFO refills the stage without a gap.

Configuration
=============

APB requests cross into the clk domain through a request and acknowledgment handshake with two-flop synchronizers.
The address, data and direction are held stable until the acknowledgment returns. They are not reset by
``presetn``, because the clk domain can still be copying a request when ``presetn`` falls, and after a reset they
follow the pins again before the next request is raised. The configuration and status registers and
the position table are in the clk domain. A write takes effect in the clk cycle in which it is performed; each
sample and each hit in the pipeline at that cycle may use the old or the new value on its own, so configuration
is changed only while no event is in acquisition, with NBINS_M1 the exception because each event latches its own.

Position-table accesses are refused with PSLVERR from the action cycle of a taken pretrigger until no tagged sample
of that event is left, and while BIST is on. A table write writes both copies.

Memory test
===========

The chip's memory test controller reaches the six SRAMs' own BIST ports through ``bist_*``. BIST inputs are
registered once, read data is captured next to the macro and registered again before ``bist_dout``. ``bist_en``
changes only while the block is idle (no event in the queue and no list pending), and each SRAM wrapper holds both
memory enables low in the cycle before and the cycle after its BIST enable changes. While BIST is on, pretriggers
are refused and position-table accesses over APB are refused. The access timing is given in :doc:`interface`.

Clock gating
============

The filter lanes stay clocked between events, because the tail-cancellation state must follow the baseline
(TDR, Section 5.6.1). The cluster finder, the hit lanes, the register file and the selector share one clock
enable, which is on from the taken pretrigger until the candidate list is sent and no tagged sample remains. Each of
these five units has its own gate on that enable, placed among its registers. Each SRAM has
its own clock gate, open in the cycles in which it is written, read or tested. The gates open while scan_en is 1.

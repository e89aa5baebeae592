=============
Design review
=============

The plan was reviewed before design work against the requirements alone, and two later changes (the power grid
without Metal5 straps over the logic, and the column fence during global placement) were reviewed the same way;
their findings are DR-12 to DR-15. Three changes made after run 18 (one clock gate for each processing unit, a
two-word output stage on the readout link, and the clk pin on the north edge with a tree buffer every 200 um)
were worked through the same kind of cases, and DR-18 to DR-23 record them. DR-24 records an RTL change that the
placement repair called for. The clock gates added for release 1.1 on registers that only hold, and the clock
tree built with them, were worked through the same cases again (each reset alone, APB writes across the
crossing, BIST entry and exit, scan shift with the gates closed, the first cycle after each reset), and DR-25
to DR-31 record them. The clock changes of the repair rounds for release 1.1 (port registers moved on the
clock tree, useful skew at the last setup misses, buffers beside slow clock pins) were worked through the
scan-shift, reset and first-cycle cases too, and DR-32 and DR-33 record them. Release 1.2's saturating
counters, made by a metal-only ECO on spare gates, were worked through the same cases (a counter read in the
cycle that it saturates, an increment in the same cycle as a read, each reset alone in mid-count, scan shift
with the counters' gates closed, the first cycle after each reset, a used spare left with a tie on one input),
and DR-34 to DR-39 record them. The plan of release 1.2 was reviewed before work began, and DR-40 to DR-43
record its findings. Release 1.3's change of the APB front end was worked through rst_n at each pclk edge of an
access, each pclk register seeing it on either side of the edge; DR-44 to DR-47 record the cases. DR-45 was found by
the reset-race simulation on the changed design, DR-46 and DR-47 by reasoning over the same cases. DR-48 and DR-49 record the scan_en timing and the
counters' move into the RTL. DR-50, found by reasoning over DR-45's mend and measured in run 41, records the
bound that ``down_seen`` set on the clk period in release 1.3. DR-51, found by an RTL simulation that released
``presetn`` shortly before ``rst_n``, records the handshake that replaced that bound. DR-52, found by an RTL
simulation that pulsed ``presetn`` alone through accesses with a slow clk, records the clk period bound that the
specification now gives. Each finding below was worked as a concrete failing case, the plan was changed, and
the test or run named in the last column covers it. Where a case holds, the fix column says that none is needed.
A run named there is a bench run (``+test=NAME`` of ``tb/tpp_tb.sv``) or a flow run recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With cand_ready and ro_ready registered at their pins, a word shown in cycle 32 and taken is still shown in
       cycle 33 and taken twice, or valid must drop every other cycle, which ends the list at cycle 38 with no
       margin and halves the readout rate.
     - high
     - The ready inputs drive the load enables of the output stages directly, leaving 3.2 ns after the 4.1 ns
       input budget and the uncertainty.
     - bench runs ``stalls`` (random ready on both links) and ``workload``; ready-to-output paths in the placed timing (runs/r07)
   * - DR-2
     - Rows outside the event reach the sums: a row 5 cycles before the pretrigger writes the file after its clear,
       a row after end of drift changes the ranks during the list, and two rows of an aborted event land in the
       next event.
     - high
     - A tag (in-event bit and event number) travels with every sample and only the current event's tag updates
       the file. The ranking freezes after the drain, the processing clock gate closes only with no tagged sample
       left, and a new pretrigger waits for the drain.
     - bench run ``drift`` (rows 1 and 5 cycles before the pretrigger, rows after end of drift, clear during acquisition with a pretrigger in the next cycle)
   * - DR-3
     - Accept during acquisition with one time bin: readout starts at end of drift while the last row's four words
       are still being written to the same single-port SRAM.
     - medium
     - The readout of an event starts only after its last word is written.
     - bench run ``drift`` (one time bin, accept before its row)
   * - DR-4
     - L = 0 and C = R give (R - L) / C = +1, which wraps to -128 in an 8-bit quotient and reads the wrong end of the
       position table.
     - medium
     - The quotient saturates to 127, in the RTL and in the model.
     - model test ``test_quotient`` and bench run ``hits`` (L = 0, C = R at odd and even centers)
   * - DR-5
     - With three filter lanes, a row with all ten odd centers flagged gives the odd hit lane 2, 1, 2, 1, 2, 2
       centers in six cycles and overflows a four-entry queue. A row 8 or 9 cycles after the last one overflows it
       further, without any count.
     - high
     - Five-entry queues. With either lane count, a row fewer than 12 cycles after the last accepted row is dropped
       and counted as an overrun.
     - bench run ``hits`` with two and three filter lanes (all ten odd centers every bin; rows 1, 8, 9 and 11 cycles apart)
   * - DR-6
     - E0 accepted and stalled by ro_ready low, E1 cleared, E2 and E3 started: a fifth pretrigger finds EB1 free
       but a ring pointer at EB0, which still holds unread data.
     - medium
     - Buffers are allocated from a free mask, and a four-entry queue of buffer numbers keeps arrival order for
       decisions and readout.
     - bench run ``queue`` (out-of-order frees with readout held by ro_ready)
   * - DR-7
     - scan_en and test_mode registered at their pins sit on a chain, so the first shift edge loads scan_en from the
       previous bit, and a shifted test_mode bit releases the reset bypass.
     - medium
     - scan_en and test_mode are buffered unregistered. test_mode is held by case analysis in each mode, scan_en
       in the functional mode, and the shift mode times scan_en from its pin (DR-48).
     - scan_en and test_mode unregistered in rtl/tpp.v; case analysis in constraints/func.sdc and shift.sdc; scan shift simulation of the final netlist through all eight chains (``make scan-sim``, run 18's repaired database)
   * - DR-8
     - Channels of 110 um between facing SRAM pairs carry about 350 signals over 784 um, which takes over 80% of the
       Metal3 and Metal5 tracks before pin escapes, flops and hold cells.
     - high
     - Channels start at 150 um and open at both ends, onto a west street for the BIST bus and an east street for
       the write and readout buses; the height is confirmed at global route.
     - trial global routes of runs 02 to 08 and the global routes of runs 11 to 13 (runs/): the 150 um channels are clear once only the SRAM wrappers are fenced into them; run 12 overflowed their east mouths by one Metal5 track, and run 13, with Metal5 at 0.05, routed with no overflow and no router violation
   * - DR-9
     - SRAM input hold is 0.92 to 1.05 ns at the slow corner (0.36 to 0.41 ns fast), so a BIST register 5 um from
       A_BIST_DIN has about -0.75 ns of hold slack.
     - medium
     - One or two delay cells and an antenna diode are budgeted per SRAM input launched near its pin and counted
       in the channel size.
     - hold at every corner in the sign-off run of run 18, after its post-route repair from the sign-off extraction: every SRAM input and every register meets (worst +0.003 ns at the fast corner); run 13 had missed by 0.023 ns at one BIST input register
   * - DR-10
     - POS0 and POS1 turned by 90 degrees put their Metal4 supply pins parallel to the Metal5 straps, so no via
       reaches them.
     - medium
     - The position SRAMs stay in R0 or MX, with their hit lane above or below.
     - scripts/check_floorplan.tcl (orientation R0 or MX), seen to fail on a macro turned by 90 degrees
   * - DR-11
     - A south band under the whole column is about 245 um high; with three filter lanes it runs at about 71%, and
       at 91% once the channels grow.
     - medium
     - The filter lanes move east of the column under the compute path; the south-west block holds only the APB
       front end, sequencer, BIST registers and write staging.
     - placement density maps with two and three lanes (runs/r04)
   * - DR-12
     - Grid change. With TopMetal1 straps of each net 100.8 um apart, a row segment in the 60 um west street,
       cut off by the core edge and an SRAM, can miss every strap of one net and float.
     - high
     - None needed in this layout: the rails under all 1,911 cells within 80 um of the west core edge carry
       both nets, and check_power_grid finds every shape of VDD and VSS connected.
     - run 07 database, checked by a scratch script and check_power_grid; the sign-off grid checks of runs 11 and 13
   * - DR-13
     - Grid change. The SRAM's short VDD! pins on Metal4 (38.8 um tall) are reached only if the Metal5 VDD
       straps over the SRAM are at most 37 um apart.
     - low
     - The macro grid repeats each net every 28.35 um.
     - flow/pdn.tcl; the sign-off grid and macros checks of runs 11 and 13 (every SRAM supply pin reaches the grid)
   * - DR-14
     - Grid change. 4.0 um TopMetal1 straps carry 3.3 mA against a 60 mA limit while their via stacks block
       about ten Metal2 and Metal4 tracks each, also in the streets.
     - low
     - Straps kept at 4.0 um. The sign-off drop with them is 0.88% on VDD and 0.52% on VSS against 3%, and
       detailed routing ends clean with them (runs 13, 16 and 18), so the tracks they block cost nothing
       that narrower straps would buy back.
     - sign-off drop analysis and DRC of run 18
   * - DR-15
     - Fence change. With the read multiplexers outside the channels, the east street beside EB1, the gap and
       EB2 must carry channel A's read data and channel B's write inputs, about 270 vertical signals on about
       200 free Metal2 and Metal4 tracks.
     - medium
     - The BIST read word is selected inside the event buffer, so 64 bits leave the column in place of 256, and
       the east street is 100 um wide (west 80 um). The router keeps more Metal2 and Metal3 tracks in both
       streets.
     - trial global routes of runs 07 and 08 (1,046 and 86 overflowed tiles), global route of run 09 (137) and of
       run 10
   * - DR-16
     - ``presetn`` falls in the 15 ns between the first synchronizer stage taking a pedestal write request and the
       clk domain copying it. The held address, data and direction clear under the copy, so the clk domain reads
       ID instead, and a reset at the copying edge can mix old and cleared bits into a write to another register.
     - medium
     - The held request has no reset and is loaded through one enable flop that is low while a request is
       raised. It follows the pins again only after the APB front end has left reset, and a request waits for
       that. An assertion in tpp_config checks that the request is unchanged from the synchronizer's first edge
       to the copy.
     - bench run ``resets`` (``presetn`` one pclk cycle after three pedestal write requests, at each of the
       three clock phases), with the assertion in rtl/tpp_config.v
   * - DR-17
     - Pretrigger 1 is taken, pretrigger 2 follows one cycle later while ``sb_busy`` is still low and is ignored,
       pretrigger 3 is taken. The trigger source sends accept 1, clear 2 and accept 3, and the clear aborts
       event 3.
     - high
     - Only started events receive decisions. A registered ``sb_taken`` pulse two cycles after each taken
       pretrigger tells the source which ones started, and the ``sb_busy`` rule excludes a pretrigger in the two
       cycles before.
     - ``sb_taken`` checked in every cycle of every bench run; bench run ``queue`` (pretriggers one and two cycles
       after a taken one, during the drift and with the list pending); bench run ``resets`` (reset asserted
       between clk edges while ``sb_taken`` is high); model test ``test_ignored_pretrigger_gets_no_decision``;
       its output budget in the sign-off run of run 13 (+1.54 ns, with a register of its own)
   * - DR-18
     - Readout stage. ``ro_ready`` falls in the cycle a word is first shown while the FIFO offers the next
       word, then stays low for 20 to 60 cycles, or toggles every cycle across two queued events. The skid
       register takes the offered word, the output word holds, the FIFO fills to four words and reading
       pauses. When ``ro_ready`` rises, the skid word follows the held one and the FIFO head follows the skid
       word without a gap, and the end-of-readout pulse comes one cycle after the last word, before the next
       event's first read.
     - high
     - None needed. ``ro_ready`` now selects between prepared next states of the stage's 68 registers and no
       longer drives the load enables of the readout output register, which replaces the readout half of
       DR-1's fix.
     - bench runs ``readout`` (ready low in the first cycle of 128 words, toggling, stalls of 20, 33 and 47
       cycles), ``stalls``, ``queue`` and ``workload``
   * - DR-19
     - Readout stage. ``rst_n`` falls while an event is held at the link with ``ro_ready`` low, so the output
       and skid registers are both full and the FIFO holds four words. After the release the next event's
       readout starts at its first word, with no skid word left over, and ``ro_valid`` is low throughout the
       reset.
     - medium
     - None needed. The output word, ``ro_valid``, the skid flag, the skid word and the end-of-readout pulse
       all reset to zero, as do the FIFO and the reads in flight.
     - bench run ``resets`` (second event held at the link when ``rst_n`` falls); four-state simulation
       (``make four-state``, no output unknown after reset)
   * - DR-20
     - Readout stage placement. After global placement ``flow/readout_stage.tcl`` moves the stage's 663 cells
       (12,811 um2) into a box of 76 by 120 um (9,120 um2) under the ``ro`` pins that already holds 1,147 um2
       of other cells, so the box is 153% full. The FIFO's pointers and count stay in the south-west block
       (``fifo_read`` at about 91, 39 um), 1.8 mm from the box: in ideal-clock timing of the placed database
       before repair, ``fifo_read[1]`` to ``ro_data[32]`` misses by 6.69 ns through a head multiplexer that
       drives 0.303 pF.
     - high
     - The move is dropped and the stage stays where global placement puts it, between the FIFO and the pins.
       ``ro_ready`` then reaches 68 registers through the buffer tree that repair builds against the fitted
       wire estimates.
     - layout run (the FIFO-to-stage and ``ro_ready`` paths in the timing after the tree and at sign-off)
   * - DR-21
     - Processing clock. ``proc_enable`` includes the taking condition, which is formed from
       ``sb_pretrig_q`` at the west pins and ``bist_on`` at the west edge, and reaches five gates that stand
       at the centres of their units in the compute path, 1.5 to 1.9 mm away. A gate that misses its
       clock-gating setup latches a different enable from the other four, so for that cycle its unit is
       clocked differently from the units it exchanges data with. The centre of hit lane 1's registers
       fell inside POS1 in an earlier placement, where ``flow/pre_cts.tcl`` would put the gate on the macro.
     - medium
     - None in the RTL, since the gates are latch based and their enable is only sampled at the rising edge.
       The five gates' clock-gating setup and hold must be met, and the gate moved by
       ``flow/pre_cts.tcl`` must be legal and beside its registers after detailed placement.
     - layout run (clock-gating checks of ``u_*_gate/u_cell`` in the timing after the tree and after
       routing); every bench run (``proc_enable`` unchanged)
   * - DR-22
     - Processing clock. In scan shift the five gates must all be open, and during reset all five must be
       closed with no unknown state. Each gate has ``scan_en`` on its test enable, every term of
       ``proc_enable`` is a register that resets to zero, and every register behind the gates has an
       asynchronous reset.
     - medium
     - None needed.
     - four-state simulation (``make four-state``); scan shift simulation of the final netlist through all
       eight chains (``make scan-sim``) on the next routed database
   * - DR-23
     - Pins. ``clk`` now enters on the north edge, 40 um east of the east street between the readout and
       candidate pins, while ``rst_n``, ``pclk``, ``presetn``, the sideband, BIST, APB and test pins stay on
       the west edge. The integration notes still place ``clk`` on the west edge, so a chip floorplan made
       from them routes its clock to the wrong side, and the floorplan's clock-tree figures still name
       ``u_proc_gate``.
     - medium
     - The integration notes give ``clk`` on the north edge on Metal2 and ``pclk`` on the west edge, and the
       chip takes the pin position from the pin order view. The timing views are rebuilt, because the
       insertion delay of ``clk`` changes with the north entry and the 200 um tree buffer spacing. The
       clock-tree figures in the floorplan are measured again with the five gates.
     - layout run (``make check-floorplan`` pin sides, ``make views`` and ``make views-check``,
       ``make clock-report``)
   * - DR-24
     - Configuration read. With the wire estimates fitted to the sign-off extraction, the read multiplexer
       from the channel tables to ``ack_rdata`` missed by 2.10 ns in the placement repair (run 22), because
       the tables stand with the filter lanes and the answer register with the APB front end.
     - medium
     - The read word is registered once before the answer, so the answer leaves one clk cycle later. An APB
       read still completes in six to nine pclk cycles, and a write is done before its answer as before.
     - bench runs ``apb`` and ``resets``; the configuration read paths after the tree (run 22, trial a10)
   * - DR-25
     - Power-on reset with closed gates. A register behind a new gate sees no clock edge while its enable is
       low. In silicon its asynchronous reset clears it anyway, but a two-state simulation that starts with
       ``rst_n`` low sees no falling edge, so those registers keep their start values. The first bench trial
       of the gated RTL read the bin count as ``0x00`` instead of ``0x3f`` (run ``apb``) and lost every
       candidate.
     - high
     - Every new gate is also open while the clk-domain reset is asserted, so each register behind it is
       clocked into its reset value.
     - every bench run (``apb`` reads each reset value before any write); four-state simulation
   * - DR-26
     - Release of the clk-domain reset. The gates are open in the cycle before the release, so every
       register behind them gets a clock edge at the release edge, with its data input at the bus word
       (zero), not its reset value. The bin count would load zero if ``rst_n`` at its flop rose before that
       edge.
     - high
     - None in the RTL. The synchronized reset rises a clock-to-output delay after the edge, and the
       removal check at every register behind a gate must hold, so the register is still in reset at that
       edge and keeps its reset value. From the next cycle the gates follow their enables.
     - removal check in every corner at sign-off (the run of release 1.1); bench runs ``apb`` and ``resets``
   * - DR-27
     - Reset of the pclk domain alone in an APB access. ``presetn`` can fall after the clk side has taken
       the request. The decode and read-word registers are now clocked only in the cycle after the request
       is taken and after the decode, so they hold a stale decode between accesses.
     - medium
     - None needed. Both are used only in the cycle after their gate was open, and the answer of an
       abandoned request is dropped as before. The request, address and data registers keep their load
       enable, so the crossing is qualified in the same way.
     - bench runs ``apb`` (``presetn`` pulses in the access phase) and ``resets``; sign-off crossings check
   * - DR-28
     - APB writes across the crossing. Each configuration register and table entry is clocked only by its
       own write. A gate enable formed from the pclk-side request would put the crossing on a clock-gate
       enable.
     - medium
     - Every write enable is formed in clk from the decode registers, ``select_valid`` and the held write
       direction, none from the pclk side. The write data comes from the bus data register, loaded one cycle
       earlier.
     - bench run ``apb`` (every register and table entry written and read back); sign-off crossings check
   * - DR-29
     - BIST entry and exit. The BIST pin registers now hold while BIST is off. On entry they must take the
       pins at the same edge as ``bist_on``, and on exit the macros must not see a stale enable or strobe.
     - medium
     - The pin registers are clocked while ``bist_en`` or ``bist_on`` is high, so they load at the entry edge
       and once more at the exit edge, exactly as before at those edges. After the exit the held values
       reach only the macros' BIST inputs, which the macros ignore with ``A_BIST_EN`` low, and every BIST
       macro enable is ANDed with ``bist_on``. The read-word register is clocked only by the read return.
     - bench run ``bist`` (entry, reads and writes of all six macros, exit, then the workload)
   * - DR-30
     - Scan shift with the gates closed. In shift the functional enables can be low, which would stop the
       registers behind a gate from shifting.
     - medium
     - None needed. Every new gate is the same wrapper with ``scan_en`` on its test enable, so it is open for
       the whole shift, and every register behind it stays on its chain.
     - scan shift simulation of the final netlist through all eight chains (``make scan-sim``) and its
       self-test; sign-off structure check (every flop on a chain)
   * - DR-31
     - Clock tree with 108 gates. The tree builder gave each gated net its own short tree, took buf_16 for
       nearly every cell, and balanced the gated branches against the free registers with 126 buf_16 delay
       buffers ahead of the gates, where they toggle on every edge. The gate enables of the channel tables
       come from the decode registers in the configuration block, near the APB front end, while the gates
       stand with their entries beside the filter lanes.
     - medium
     - The tree takes buf_4 at the sinks and buf_4 or buf_8 above them, with no latency balancing and no
       dummy loads (``flow/config.mk``, clock tree). A gated register is then clocked a gate and a short
       branch after the free registers, and the repair after the tree and the repair rounds take the hold
       paths into it. The gate enables are timed by the clock-gating setup and hold of each gate, against
       the gate's own clock arrival.
     - clock-gating, setup and hold checks after the tree (run 26) and at sign-off; ``make clock-report``
   * - DR-32
     - Useful skew at a capture register. The third repair round delays the clock of a register that still
       misses setup by up to four buf_2. In scan shift its scan input is driven by the previous register of
       its chain through no logic, so its hold (0.16 to 0.21 ns at the fast corner for the filter lane's
       ``ped_sample`` registers in run 30) would fall below zero by the delay, and the shift would take the
       neighbour's new bit. The register's own launched paths lose the same delay.
     - high
     - The step delays a register only where its launched paths keep the setup target after the delay and
       hold at ``D`` and ``RESET_B`` keeps 0.1 ns, and it puts delay cells at the scan input until its hold
       is back above 0.1 ns (``flow/eco_skew.tcl``). The reset and the first cycle after it are not changed:
       the register's reset is asynchronous, and its recovery and removal are timed on the delayed clock.
     - sign-off hold, recovery and removal in both modes at every corner; scan shift simulation of the final
       netlist through all eight chains (``make scan-sim``); run 31
   * - DR-33
     - Port registers moved on the clock tree. The first round moves a late port register from its leaf net
       to the net ahead of the leaf buffer, and the second puts a buf_8 beside a clock pin slower than
       120 ps. A moved register is clocked earlier, so hold on its input ports and on the paths into it from
       other registers shrinks; a register moved onto a net that spans the block gets a slow clock edge
       (228 ps at the typical corner in run 30).
     - medium
     - The first round repairs hold after the move, with its 0.1 ns margin and the ports' extra 0.1 ns; the
       second round's buffers add delay and so only add hold at those registers (their ``D`` pins held by
       0.47 ns or more at the fast corner in run 30), and they stand within 50 um of their pins.
     - sign-off port skew, clock-pin slew and hold at every corner; scan shift simulation of the final
       netlist; runs 30 and 31
   * - DR-34
     - A counter read in the cycle that it saturates. If the full flag came from a register, OVERRUNS at 0xFFFF
       would still take the increment of the next cycle and read 0x0000, and a read in that cycle would show
       the wrapped value.
     - high
     - The full flag is the AND of the counter's own 16 bits and closes its clock gate in the cycle that the
       counter holds 0xFFFF. A read in the cycle of the last increment returns the value before it (0xFFFE), and
       every later read returns 0xFFFF (:doc:`interface`). The ECO builds the flag from four NAND4 and a NOR4
       into a NOR2B ahead of the gate's enable pin, with a spare buffer on each new net over 100 um.
     - bench run ``saturation`` (reads placed in the very cycle of the last increment of each counter, on RTL
       and on the ECO's gate netlists in runs 33, 36 and 37); equivalence of the edited netlist with the new RTL
       (runs 33, 36 and 37)
   * - DR-35
     - An increment in the same cycle as a read. The read samples the counter at a fixed clk cycle after the
       access is posted; if the counter were cleared on read, that cycle's increment would be lost.
     - low
     - None needed. The counters are not cleared on read, so an increment in the read's cycle shows in the next
       read. The saturating step changes nothing here.
     - bench run ``saturation`` (a single increment moved one cycle later per read until the read no longer
       sees it, for each counter below saturation), bench run ``apb``
   * - DR-36
     - Each reset alone in mid-count. With the gate held closed at 0xFFFF and a reset taken through the gated
       clock, rst_n would leave a full counter at 0xFFFF; presetn alone must not touch the clk-domain counters.
     - high
     - The counters' reset is asynchronous (``RESET_B``) and does not pass the gate. presetn resets only the
       APB side, and a read cut short by it returns nothing.
     - bench run ``saturation`` (rst_n with all three counters at 0xFFFF, two presetn pulses while they count
       and while they are full), bench run ``resets``
   * - DR-37
     - Scan shift with the counters' gates closed. A full counter holds its gate's enable at 0, and its 16
       registers sit on a clk chain; if the full flag also blocked the gate's test enable, the chain would stop
       at them.
     - high
     - The ECO gates only the ``GATE`` pin. ``SCE`` stays on ``scan_en``, which opens every gate in shift.
     - scan shift simulation through all eight chains of the ECO's final netlist (``make scan-sim``, step
       eco-scan-shift of ``make signoff``, passed in runs 36 and 37) and the ECO's sign-off timing in the
       shift mode (run 37: hold +0.088 ns, setup +2.928 ns)
   * - DR-38
     - The first cycle after each reset. After rst_n the counters are 0 and the full flags low, so the gates
       follow their old enables; a row, a pretrigger or a decision in the first cycle after release must
       count, and one in the cycle of the release edge must not.
     - medium
     - None needed. The enable still holds its ``~rst_n`` term, which keeps the gates open while the clk
       domain is in reset, and the saturating term only closes a gate at 0xFFFF.
     - bench run ``saturation`` (rows and decisions at the release edge and from the first cycle after it,
       counted exactly); four-state simulation (``make four-state``)
   * - DR-39
     - A spare used with a tie on one input. The ECO's fourth NAND4 of DECISION_IGNORED's near flag reads three
       bits and keeps its ``D`` on the cluster's tie-high net; the ECO takes other pins off that net and
       routes it again. A tie net left open, or a pin left on no net, would read 0 and hold the flag low.
     - high
     - The ECO routes every net whose pins changed, tie nets included, and stops if any net is left unrouted.
       An undriven input reads 0 in equivalence, so a lost tie fails there.
     - equivalence of the edited netlist with the new RTL (runs 33, 36 and 37); ``design_is_routed`` in
       flow/eco_metal_route.tcl; the ECO's sign-off LVS and routing checks (runs 36 and 37)
   * - DR-40
     - The change made by editing rtl/ in place. ``make`` would then rebuild a base with the new function and its
       own placement, and the ECO would have no frozen database to start from.
     - high
     - rtl/, tb/ and the base's scripts are unchanged. The change is eco/saturating_counters_rtl.patch, which
       ``make eco-sources`` applies to a copy in build/eco/src, and ``make eco-synth`` synthesises the copy
       for the ECO's ``files.synth``.
     - ``make signoff`` builds the base from rtl/ and the ECO from the patched copy (runs 36 and 37 ran both
       from a clean checkout, and run 37 is release 1.2; run 34 was stopped before the ECO; run 33 tried it)
   * - DR-41
     - The saturation test in a bench of its own. The locked bench cannot change, and sign-off runs only the
       design's bench, so a separate bench would never run at a release.
     - high
     - eco/saturating_counters_tb.patch adds ``+test=saturation`` to a copy of the locked bench, and the ECO's
       design.json adds that run to the bench's list, so the ECO's sign-off runs it on RTL and on its final
       netlist. The locked bench stays unchanged and passes on the base.
     - CI (``make eco-bench`` up to c8a3a0d); gate simulation of the ECO's netlists (runs 33, 36 and 37); the
       ECO's sign-off bench, 15 items (runs 36 and 37); from release 1.3 see DR-49
   * - DR-42
     - A project script as the check that the change is metal-only. It would be the project's own copy of a
       check that sign-off makes.
     - medium
     - ``signoff/tpp_eco.toml`` has a ``[frozen]`` table whose start is the base's final database and which
       keeps the base layers, pins, pin order and outline, and goals of zero cells added, removed, resized and
       moved. flow/eco_metal.tcl also stops before routing if any instance changed.
     - ECO sign-off, frozen check and goals (runs 33, 36 and 37)
   * - DR-43
     - Spares set dont_touch before their supplies are connected. ``global_connect`` skips dont_touch instances,
       so every spare would be left without VDD and VSS.
     - high
     - flow/spares.tcl runs ``global_connect`` first, stops if a spare has an open supply pin, and only then
       sets the spares and their tie nets dont_touch.
     - ``FLW-933`` in flow/spares.tcl (runs 33, 34, 36 and 37); sign-off grid and LVS of the base with spares
       and of the ECO (runs 36 and 37)
   * - DR-44
     - rst_n falls less than about 0.2 ns before the pclk edge that ends an access cycle in WAIT. The view of the clk
       domain's reset, cleared by rst_n at once, reaches ``state``, ``req``, ``pready`` and ``pslverr`` through
       different logic: ``state`` takes DONE with PSLVERR while ``req`` keeps 1. Only WAIT lowered ``req``, so it
       stays high through the reset; the clk side then never arms, and every later access waits until presetn.
     - high
     - The front end sees ``rst_n`` through three pclk stages (``tpp_domain_monitor``), the first cleared by
       ``rst_n``, so that every register that reads the view sees one value at an edge; ``req`` is high only in
       WAIT.
     - reset-race simulation (``make reset-race``: 3,840 cases in run 42, rst_n at ten edges through an access, each pclk
       register on either side of the edge); it fails on release 1.2's front end
       (tests/reset_race/release_1_2_front_end.patch, ``make reset-race-selftest``)
   * - DR-45
     - With the view synchronized, a short rst_n pulse just before the edge at which the front end starts an
       access: the front end still sees the domain up and raises ``req``, the clk side is already out of reset and
       serves it, and the view then falls and ends the access with PSLVERR. A write so ended has taken effect.
     - high
     - ``down_seen`` (pclk): high while the front end sees the clk domain in reset, or is in reset itself, and
       then holds no request. The clk side synchronizes it and arms only after it has seen it since its own
       reset.
     - reset-race simulation and its selftest (tests/reset_race/no_down_seen.patch); bench run ``reset_pulse``
       (3 ns rst_n pulses at 80 points of a write, in the bench that sign-off runs on RTL and netlists)
   * - DR-46
     - rst_n falls after the clk side has raised the acknowledge of a read, while it is still in the pclk
       synchronizer. rst_n cleared the read data and error at once, and the front end took them two edges later:
       the read completed without PSLVERR and returned 0.
     - high
     - The answer (``ack_rdata``, ``ack_err``) has no reset. It is loaded only from registers that are already low
       when rst_n falls after an acknowledge.
     - reset-race simulation and its selftest (tests/reset_race/answer_reset.patch: 216 of 1,760 cases fail)
   * - DR-47
     - A position-table write that the clk side performs in the cycles just before rst_n falls: the reset clears
       the acknowledge before the front end sees it, the access ends with PSLVERR, and the table, which no reset
       changes, keeps the write.
     - medium
     - None made. The interface states it (Where requests meet, rst_n falls during an APB access). Holding the
       acknowledge through the reset would need the clk side's request synchronizer to survive its own reset.
     - Not tested: the reset-race simulation writes CTRL, which the reset clears.
   * - DR-48
     - scan_en held by case analysis in both modes: no path from it is timed, neither to the scan enables of the
       scan flops nor to the clock gates' test enables, and its 10 ns budget in the shift mode has no effect.
     - high
     - constraints/shift.sdc leaves scan_en free, so the shift mode times its paths at 40 ns against the 10 ns
       input delay, at every corner; the flow repairs hold from it as before.
     - sign-off in the shift mode at every corner (run 42: setup +2.245 ns at the slow corner, hold +0.060 ns
       at the fast; runs 39 and 40 as well)
   * - DR-49
     - Release 1.2's counters moved from the metal-only ECO into the RTL: the saturation test ran in the ECO's
       sign-off only, which release 1.3 no longer builds.
     - medium
     - The bench that sign-off runs is a copy of the locked bench with the saturation and reset-pulse tests
       added by patches (``make bench-sources``), so sign-off runs both on RTL and on the final netlist.
     - sign-off bench (12 runs) and gate simulation of each on both netlists (runs 40 and 42)
   * - DR-50
     - After a short rst_n pulse the front end holds ``down_seen`` high for one pclk period, and an access set up
       at the second pclk edge after the pulse raises its request as ``down_seen`` falls. The clk side arms only
       if one clk edge samples ``down_seen`` high and the next the request low. With a clk period above half the
       pclk period both can miss, and the access waits for PREADY until presetn.
     - medium
     - Release 1.3 bounded the clk period at 0.48 times the pclk period. DR-51's handshake removes the cause:
       ``down_seen`` now stays high until the clk side's answer has come back.
     - ``make apb-timing`` (run 41 on release 1.3: no hang up to 12.6 ns in 48,096 RTL cases, the first at
       12.7 ns; run 42 on the mended RTL: no hang up to 80 ns)
   * - DR-51
     - ``presetn`` rises shortly before ``rst_n``: the pclk domain's reset holds the view's last two stages at
       "up", so the front end never sees the clk domain's reset, and ``down_seen`` falls at the second pclk edge
       after ``presetn`` rises, before the clk side, still leaving reset, has sampled it. The clk side never
       arms, and the first access waits for PREADY until a reset (release 1.3's RTL in run 42's both sweep: 364
       of 8,352 cases hang at a clk period of 12 ns). ``down_seen`` crossed as a pulse whose length the clk side
       did not control.
     - high
     - The clk side's register that records ``down_seen`` since its reset, ``down_taken``, goes back through a
       synchronizer in pclk (``u_sync_taken``).
       ``down_seen`` rises with the view's fall or the front end's own reset and stays high until that answer is
       seen while the view shows the clk domain up; no request is raised meanwhile. The answer is cleared by
       the clk domain's reset, which reaches the synchronizer within a pclk period of the view's first stage
       (constraints/crossings.sdc; ``make answer-reach``, run 42: 21.418 ns to spare at the slow corner), and the
       view stays down for two pclk edges after that, so an answer seen with the view up is the answer to this
       reset.
     - ``make apb-timing``, both sweep (run 42: both resets released from 52 ns apart in either order, 66,816
       cases at eight clk periods from 7.5 to 75 ns, no hang); its self-test fails on release 1.3's front end
       (tests/apb_timing/release_1_3_front_end.patch: 364 of 8,352 cases hang at 12 ns); reset-race simulation
       (3,840 cases)
   * - DR-52
     - ``presetn`` pulses during an access while clk is slow. ``presetn`` clears the request at once, but the clk
       side, whose synchronizer already shows it, serves it up to three clk cycles later and answers up to four
       cycles after that, and it is armed again as soon as its synchronizer shows the request low. When the next
       access's request reaches it before that answer, the answer completes the next access, since the clk side
       drops an answer only while the request is low. The held address, data and direction, which follow the
       pins again from the fourth pclk edge after ``presetn``, can also change while the clk side copies them
       (the RTL's assertion in tpp_config fires). Release 1.4's specification allowed a clk period of up to
       three times the pclk period; with pclk at 25 ns the first failure is at 51.5 ns (run 43).
     - medium
     - The specification bounds the clk period at 1.5 times the pclk period (37.5 ns with pclk at 25 ns); the
       RTL is unchanged.
     - ``make apb-timing``, presetn sweep (run 43: 2,738,460 cases at twelve clk periods from 7.5 to 55 ns, no
       failure up to 50 ns, the first at 51.5 ns; every run of it checks 7.5, 12, 25 and 37.5 ns and reports
       55 ns); its self-test asks it to pass at 60 ns and sees a read return the cut access's answer, and sees
       it find CLUSTER changed when a write of CTRL also writes CLUSTER
       (tests/apb_timing/ctrl_write_also_cluster.patch)

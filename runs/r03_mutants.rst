============================================
Run 03: mutants and the tests they asked for
============================================

``signoff run signoff/tpp.toml --only mutants`` draws 30 mutants over all modules and 20 more in control
logic, and needs 26 and 14 of them caught.

The first run, at commit adbc104, stopped before drawing: with no mutant on, every bench run failed on the
RTL as Yosys reads it. The variable-indexed part-selects on the left-hand side of the configuration tables,
the readout FIFO and the event queue came out of Yosys as shifts by a negative amount
(``7'h7f << - _034_``), which Verilator evaluates at the operand's width, so the readout lost words 1 to 3
of every bin and NL reads returned zero. A four-line test module showed the same in Verilator and not in
Icarus. The decoders were rewritten against constant indices, and both readings of the RTL then passed.

The next run, at d7637ae, caught 25 of 30 (control 18 of 20):

::

   FAIL  mutants      1 of 2 items passed, 258 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
           note: survivor 9 (all): rtl/tpp_bist.v:63: u_bist.access stuck at 1 in 'access & (select == 3'd5)'
           note: survivor 16 (all): rtl/tpp_cluster.v:81: u_cluster.hit0_right[11] stuck at 0
           note: survivor 20 (all): rtl/tpp_divider.v:66: u_hit_lane0.u_divider.stage1_saturate stuck at 0

The bench gained BIST writes and reads with ``bist_men`` low for every select, even centers with a right
neighbour above 2048, and L = 0 with C = R at even centers (commit e8c51ad). Each new check was seen to fail
once on a wrong expectation.

At dd11ffb the check passes: 27 of 30 caught, and 18 of 20 in control logic.

.. list-table:: Survivors at dd11ffb
   :header-rows: 1

   * - Mutant
     - Why no test reaches it
   * - ``u_divider.stage1_saturate`` stuck at 0 in hit lane 0
     - A flagged hit has abs(R - L) <= C, and the only quotient of 128 (L = 0, C = R) comes out as 127 through
       the remaining stages as well; every reachable saturating case was tried.
   * - ``u_config.select_valid`` never reset
     - A reset during an access in flight, at each of 44 clk offsets, read back correctly with the mutant on.
       No port effect was found.
   * - ``g_filter[0].u_filter_lane.sum_valid`` never reset
     - It only gates a tail-state write, and after a reset every decay coefficient is zero, so that write
       stores zero, which is the reset value.
   * - ``rd_start`` stuck at 1 in the event buffer's buffer select (control)
     - The buffer at the head of the queue does not change during its own readout.
   * - the filter lanes' term in the drain flag stuck at 0 (control)
     - Whenever a filter lane holds a tagged sample, the row register or crosstalk holds one of the same row.

These are listed as weaknesses of the bench: the last two show logic whose effect the other units cover, and
the first three are states that the ports cannot distinguish.

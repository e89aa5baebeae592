=============================================
Run 15: tree steps on the routed database
=============================================

``make eco ECO_FROM=base ECO_TREES=1 ECO_SETUP_MARGIN=0.4`` on run 13's own routed database (not its
repaired one), with the global-route estimate that served run 13's round. The tree steps ran: 1,288
reset-tree buffers sized up to buf_4 and 26 clock repeaters.

The first attempt (``eco3``) stopped in the slew and capacitance repair:

::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'g_filter\[1\].u_filter_lane/_09792_/Y'
   and net 'g_filter\[1\].u_filter_lane/_04469_' at grid (1299600, 270000): found route to 1 pins, expected 2

The second (``eco4``, commit d72fa3f) goes on past such an error when the tree steps are on. Both the
slew and capacitance repair and the setup repair stopped at their first rebuffering with RSZ-0074, and
only the hold repair ran (7 buffers). 1,499 nets were routed again.

Results
=======

The ECO session's own timing after routing (slow and fast corners, nominal RC): setup -1.899 ns (367
endpoints), hold -0.240 ns (27), 129 slew and 58 capacitance violations. ``signoff run --only
slack,clocks -D variant=eco4`` (PARTIAL, no other check run), against run 13's repaired database:

======================================  ======================  ======================
figure                                  run 13 (eco)            run 15 (eco4)
======================================  ======================  ======================
setup, func, slow                       -1.264 ns, 581          -2.665 ns, 898
recovery, func and shift, slow          -0.843 / -0.578 ns      met
hold, fast                              -0.023 ns, 1            -0.199 ns, 109
hold, slow and typical                  met                     -0.086 / -0.172 ns
port skew, slow                         0.620 ns                0.654 ns
clock-pin slew, typical                 581 ps                  met
======================================  ======================  ======================

The reset-tree sizing clears every recovery miss, and the repeaters clear the clock-pin slew. The port
skew stays: the repeaters moved the port registers' mean earlier (2.731 ns) as well as the BIST read-word
registers (3.385 ns). Without the setup and slew repairs, setup and the electrical misses are worse than
run 13's, and the earlier clocks at the BIST read-word registers open hold misses on their scan paths
(``bist_dout[53]`` to ``bist_dout[51]``/SCD), which the hold repair, run before routing on estimated
clocks, did not see.

Run 13's repaired database stays the signed-off one. Next: make the resizer run after the tree steps
(legalise the sized buffers and repeaters before the global route, or give the repair the Steiner estimate
with the repair's new nets taken as changed), then repair hold on the routed clocks, and balance the BIST
read-word registers against the port-register mean.

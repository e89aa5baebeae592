==============================================
Run 16: make signoff on a clean checkout
==============================================

Commit 80cb77c, cloned into an empty folder (``git clone``, no build folder), then ``make signoff`` as one
command, with its pinned thread counts (flow 12, repair 6, sign-off 8 jobs). Beside it, trials of the
repair round ran at 3 to 4 threads in the working copy (run 17).

Result
======

::

   signoff steps: 12 passed, 0 failed
   SIGNOFF OPEN tpp (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: lock,
   frozen, rebuilt, levels, faults

   real    146m51.670s

=====================  ===========  ============================================================
step                   time         result
=====================  ===========  ============================================================
flow                   77 min       synthesis to the flow's final report and GDS; 0 router violations
eco                    46 min       one repair round and its GDS
signoff                14 min       SIGNOFF OPEN, every open item in signoff/pending
floorplan-targets      under 1 min  passed
power-sources          under 1 min  passed
clock-report           under 1 min  passed
scan-shift             3 min        every chain of the final netlist flushed at 40 ns
scan-shift-selftest    under 1 min  a cut chain fails
four-state             under 1 min  no control output unknown after reset
four-state-selftest    under 1 min  a register without reset and an X input fail
views                  4 min        passed
views-selftest         1 min        a SPEF without its first net fails
=====================  ===========  ============================================================

The lock check was not applicable in this clone: the command compares the project with a lock folder
beside the project's folder, and the clone had none. It passes in the working copy.

Repeatability
=============

The flow's netlist (``6_final.v``) of this clean build has the same MD5 sum as run 13's
(971c206d78164aff9ee44493e45fc64d), and the repair round went through the same router violation counts
(7,593, 1,154, 1,044, 33, 0). The sign-off figures equal run 13's to the last digit: setup -1.264082 ns
(func, slow), hold -0.023075 ns (fast), shift -0.578366 ns (recovery, slow), 76.36 mW, IR drop 0.851%,
coverage 99.43% of lines and 97.98% of branches, mutants 90%. Run 13's own-check and sign-off figures
therefore stand for a clean build of commit 80cb77c at these thread counts.

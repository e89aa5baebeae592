=============================================
Run 06: regions for the compute path (failed)
=============================================

Two attempts to keep the compute path east of the column with a placement region, on the floorplan of run
05, both stopped in global placement.

- A region over the whole area east of the east street for every unit of the compute path:

  ::

     [INFO GPL-0019] Utilization:                   136.507 %
     [ERROR GPL-0301] Utilization 136.507 % exceeds 100%.

  A region for the filter lanes and the configuration block alone failed the same way at 216%: the placer
  keeps non-members out of a region, so the rest of the design had to fit in the south-west block and the
  streets.

- A region for the filter lanes, configuration and crosstalk in the south band east of the column, up to the
  position SRAMs' keep-out (17,805 cells in 1,104 by 461 um):

  ::

     [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step
     length (Inf or NaN).

The density penalty of the region grew without bound from iteration 1,000 on (``1.63e+31`` at 2,070).

A third attempt capped the south-west block at 35% with a partial placement blockage instead of a region.
Global placement counted the whole blockage against the core (utilization 72.7% against a target density
of 0.60) and diverged the same way (``GPL-0305``).

All three were dropped: the compute path is placed freely beside the wrapper fence of run 05, and the
filter-lane path that run 05 missed is mended after the post-placement repair instead (run 07).

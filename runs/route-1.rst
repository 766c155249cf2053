Run route-1: first detailed route, stopped after its first pass
===============================================================

Made with the flow's ``do-5_2_route`` (8 threads) on the global-route
database of grt-1, in a scratch folder, to learn the router's time and
memory on the full block before the final layout. It was stopped by hand at
the start of the second pass.

.. code-block:: text

   [INFO DRT-0267] cpu time = 01:12:36, elapsed time = 00:09:09, memory = 2394.12 (MB)   (pin access)
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:02:10, memory = 17924.73 (MB).
       Completing 100% with 27150 violations.
   [INFO DRT-0199]   Number of violations = 41556.
   [INFO DRT-0267] cpu time = 04:51:55, elapsed time = 00:39:32, memory = 45237.15 (MB), peak = 45713.27 (MB)

Pin access took 9 minutes and the first pass 40. Memory rose from 5 GB to
45.7 GB during the first pass, which on a 48 GB machine leaves nothing for
anything else; an earlier start of the same run was stopped at 42 GB with
other jobs beside it, and one with ``MALLOC_ARENA_MAX=2`` ran pin access
at about a third of the speed and was stopped too. The router needs about
as much memory as the cell count suggests (the block has 164,000 cells
against the 52,000 of the estimate), so the final layout routes alone, with
swap on the machine as a reserve.

The 41,556 violations after the first pass come on top of a global route
that loaded M2 and M3 at 35 and 40% and M4 to M7 at 2 to 14% (grt-1). The
next layout gives M2 and M3 less global-routing capacity (adjustments 0.55
and 0.45, against 0.25 on every layer before) and M4 to M7 more (0.15), to
move the longer nets out of the pin-access layers. The violations of this
run were not broken down by layer, since its DRC report is written only
from the fifth pass on.

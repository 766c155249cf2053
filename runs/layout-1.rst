Run layout-1: the frozen RTL routed, first sign-off database
============================================================

Made from commit 40ca3bf onwards with the layout stages of the Makefile, on
the placement of the frozen RTL (place-4, commit 3301af2): ``make placed``,
``make cts`` and ``make grt`` at 6 threads, ``make route`` at 12. The ECO
stage was started and stopped (see below), and ``make final`` ran on the
database from detailed routing.

Clock tree (cts-4)
------------------

The tree script of cts-3 on the new placement gives the same picture.

.. code-block:: text

   Clock gate clones: 265
   registers                   20869    357.2    401.4    431.1
   insertion delay    431.1 ps (limit 350.0)
   skew                73.9 ps (limit 80.0)
   setup WNS -0.6 ps, TNS -1.1 ps (slow)
   hold WNS 9.5 ps, TNS 0.0 ps (fast)

Global route (grt-2)
--------------------

With less capacity on M2 and M3 (``flow/scripts/route_layers.tcl``) the
global route moved about a quarter of their load to M4 and M5, again
without overflow. Repair with global-route parasitics left setup at
+0.489 ps and added 260 hold buffers.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              685911        321928           46.93%             0 /  0 /  0
   M3             1099445        529420           48.15%             0 /  0 /  0
   M4             1415200        279361           19.74%             0 /  0 /  0
   M5             1367771        288704           21.11%             0 /  0 /  0
   M6             1023216         93040            9.09%             0 /  0 /  0
   M7             1142866         30797            2.69%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1160140 um
   [INFO FLW-0009] Clock clk slack 0.489

Detailed route
--------------

The router converged to no violation in nine passes, in 90 minutes at 12
threads, with a peak of 48.9 GB (swap in use for part of it).

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - violations, layout-1
     - 37,246
     - 4,099
     - 2,379
     - 58
     - 7
     - 7
     - 3
     - 3
     - 0
   * - violations, route-1
     - 41,556
     -
     -
     -
     -
     -
     -
     -
     -

ECO
---

With extracted parasitics the routed block has setup to spare and misses
hold at FF, mostly on scan inputs:

.. code-block:: text

   routed: setup WNS 67.9 ps, TNS 0.0 ps (slow)
   routed: hold WNS -34.9 ps, TNS -13191.8 ps (fast)
   [INFO RSZ-0046] Found 1407 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 155 hold buffers.

The global route had held hold with a 10 ps margin, so routing and
extraction cost up to 45 ps of hold. The ECO script repaired it with 155
RVT buffers (hold +5.0 ps in its own count) and then stopped twice on the
tools: GRT-0116 (the incremental global route calls the routed block
congested), fixed by ``-allow_congestion``, and DRT-0509 (deprecated layer
flags), fixed by dropping them. The third start reached the detailed
router, which works through the whole block even for 155 buffers: after
15 minutes at 6 threads it stood at 20% of its first pass with 44.8 GB in
use, which would have taken the stage past the time left for sign-off. It
was stopped, and the final stage ran on the database of detailed routing,
without the ECO's buffers. The hold miss therefore stands in the sign-off
database.

For the next layout the margin moves ahead of routing: a hold margin of
about 45 ps in the tree and global-route repair, which the 67.9 ps of
setup slack can pay for, and the ECO's router at the routing stage's 12
threads for what is left.

Sign-off
--------

``make views`` wrote the hand-off views (views check: 14 ports,
clock-to-output 1,012.6 ps at SS and 540.8 ps at FF), and ``signoff run
signoff/brehat_cfu.toml -j 8 --out build/signoff --record`` ran on the final
database beside ``scripts/signoff.sh --scripts-only``. The command was
started by hand rather than by ``make signoff``, because the make sequence
would have run the stopped ECO stage first.

.. code-block:: text

   SIGNOFF FAIL brehat_cfu (not signed off): 9 passed; failed: gatesim, equiv, rtl, structure,
   crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics,
   clocks, record; open: size, slack, electrical
   fail setup/func/SS: -0.016898 ns, 12 of 42910 endpoints miss
   fail hold/func/FF: -0.004339 ns, 3 of 42909 endpoints miss
   fail slew/func/SS: 203 pins over; worst u_core/_16646_/B 0.6852 ns (at most 0.32)
   note: 90588 markers lie in 16 rules that stock blocks break too, and are not judged

Every failed check failed only on its pending row, written before there was
a layout, under which nothing failed any more; the pending list now holds
the three open checks and the project's own misses instead. The sign-off
run read hold as -4.3 ps and setup as -16.9 ps (12 endpoints into bank 4's
write data), where the ECO session had read -34.9 ps and +67.9 ps on the
database before fill, with the flow's own extraction and its constraints
(``scan_en`` free). The difference was not analysed; the next ECO should
read the sign-off run's parasitics and paths.

.. list-table::
   :header-rows: 1

   * - Project script
     - Result
   * - scan shift, final netlist (Verilator)
     - pass, 16 chains, 20,869 flops
   * - four-state reset simulation, final netlist (Icarus)
     - pass
   * - Vt shares and typical leakage
     - SLVT 1.4%, LVT 12.6%, RVT 86.0% of 171,087 logic cells; 1.042 mW
       (cells 0.140, macros 0.902)
   * - clock report, extracted
     - fail: insertion 392.4 ps (registers 323.1 to 392.4), skew 69.4 ps,
       bank 2's clock pin 44.2 ps ahead of its read registers
   * - outline, pins, macros, chains
     - pass, utilization 55.79% routed
   * - views
     - pass

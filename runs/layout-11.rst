Run layout-11: main's flow from an empty build folder, with the scan_en tree, the scan order by clock branch and the router in single steps
===========================================================================================================================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit a90d8ad
with an empty build folder, on a machine of 15 cores (AMD EPYC) and 47 GB
without swap. This is the first run of the three flow changes made since
release 1.0 through extraction, the ECO and sign-off: the ``scan_en`` tree
at placement (``flow/scripts/scan_enable_tree.tcl``, run place-8), the scan
order by clock branch at the tree stage (``flow/scripts/scan_reorder.tcl``,
run grt-4) and the detailed router in single steps
(``flow/scripts/route_steps.tcl``, run route-2). The RTL is that of release
1.0 (frozen at commit 3301af2). For 42 minutes of the detailed route a
``make ci`` ran beside it on the same machine.

Stages
------

Times are those of ``scripts/stage.sh``. Digests are the first 16 hex
digits of each database's SHA-256.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Figures
   * - placement
     - 1,730
     - latest SE arrival 572.3 ps from the port at SS (placement
       parasitics), as in run place-8; 3_place.odb f80fc6f240c68f67
   * - clock tree
     - 1,660
     - clock at the tree 281.5 to 328.7 ps (47.2 ps of skew); 0 of 20,876
       clock pins over 60 ps at TT (worst 49.0 ps), gate CLK pins at most
       23.2 ps; scan order: 448 runs of 48 flops, hops into a later root
       4,960 -> 451; 911 hold buffers; setup -0.1 ps and hold +9.9 ps
       after the tree's repair; 4_cts.odb ebd178d1b7585b64
   * - global route
     - 2,831
     - overflow 0 (M2 46.63%, M3 49.57%), 1,195,678 um; 1,156 hold
       endpoints, 1,408 hold buffers (repair_timing 1,364 s); setup
       +0.016 ps after repair; 5_1_grt.odb c7ddb9ce7f03deca
   * - detailed route (12 threads)
     - 8,311
     - violations after each step 24,950, 4,379, 3,776, 106, 4, 0;
       924,585 um, 1,523,668 vias; the router's peak 31.2 GB, no swap;
       5_2_route_drt.odb 2b2a88507e8d06e5
   * - ECO (Vt only)
     - 1,242
     - setup -10.0 -> +9.2 ps (10 cells to a faster Vt), 21 slew pins ->
       0 (6 drivers), hold at FF +10.2 ps, no buffers; 5_2_route.odb
       f5e22ffe36d05be7
   * - fill, final database and GDS
     - 389
     - 6_final.odb cb70da08057ce988
   * - views
     - 423
     - ``VIEWS PASS: 14 ports, 441 bits``; clock-to-output 977.8 ps at SS,
       522.2 ps at FF

The detailed route took 2 h 19 min, against 1 h 5 min for the same script
on release-1's global route (run route-2) and 1 h 6 min for the stock router
with swap in release-1. Each step here took about twice as long as there
(the 0th 36 min against 16 min 41 s), including the steps after ``make ci``
had ended, and placement and the tree took 1.5 and 1.8 times as long as in
release-1, so most of the difference is the machine. Memory stayed at the
figure of run route-2 (29.0 GB there), with about 16 GB of the 47 GB free.

Sign-off
--------

``make signoff`` started at 19:02:11 (UTC) and ended at 00:54 (UTC, the next day) with exit
status 0 (5 h 53 min). Its sign-off step ran the ``signoff`` command
(4,413 s) beside the project's scripts as they were at a90d8ad, each of
which passed:

.. code-block:: text

   scan-shift   PASS    413 s
   four-state   PASS    120 s
   vt-leakage   PASS    112 s
   clock        PASS    152 s
   clock-ff     PASS    133 s
   scan-enable  PASS    181 s
   outline      PASS     32 s
   views        PASS      5 s
   signoff      PASS   4413 s  SIGNOFF PASS brehat_cfu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record (exit 0)

``lock`` and ``record`` were not applicable, because the checkout did not
lie beside the locked limits and the run wrote ``runs/signoff.csv`` rather
than comparing with it. No ``signoff run --release`` was made.

The checkout was then brought to commit ef55e8d, whose changes since
a90d8ad touch no stage's input but placement's report (``report_place.tcl``
and ``vt_shares.tcl`` now judge the Vt mix there), and
``scripts/signoff.sh --scripts-only`` ran the project's scripts again on the
same final database. Their new judgements are the hold slack from
``scan_en``, a run at FF beside the one at SS, and the plan's 1 ns bound on
the latest SE arrival. The result is in ``layout-11-signoff.txt``; the
``scan-enable`` step fails on that bound:

.. code-block:: text

   scan-shift     PASS    443 s
   four-state     PASS    164 s
   vt-leakage     PASS    152 s
   clock          PASS    185 s
   clock-ff       PASS    161 s
   scan-enable    FAIL    162 s  (exit 1): latest SE arrival 1311.9 ps is over 1000.0 ps
   scan-enable-ff PASS    147 s
   outline        PASS     30 s
   views          PASS      7 s
   SIGNOFF SCRIPTS: a step failed

Paths from ``scan_en``
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - setup slack
     - +4,480.2 ps (clock gate SE)
     - +4,960.1 ps
   * - hold slack
     - +314.9 ps (register file read enable)
     - +144.9 ps
   * - SE arrival from the port
     - 445.2 to 1,311.9 ps
     - 253.8 to 904.6 ps
   * - worst slew on the tree
     - 262.2 ps
     - 261.8 ps

The tree has 632 buffers here (531 BUFx12f, 83 BUFx16f, 18 BUFx24), 9 to
16 of them between the port and an SE pin. The latest pins are the SE
pins of 28 clock gates (14 in lane 0, 4 in lane 1, 10 in the head) on
the side leaf ``scan_en_side_0``. That leaf is not dont_touch, and below it
the flow's repair strung seven BUFx24 in series, the last
(``load_slew18016``) driving all 28 gates over a box of 38 x 90 um. At
placement the latest arrival was 572.3 ps. When and why the repair built
this chain was not traced. Setup and hold from ``scan_en`` are met at both
corners, so shift and capture at 100 MHz are not at risk, but the plan's
bound of 1 ns is missed by 311.9 ps.

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1 (31c2c66)
     - layout-11 (a90d8ad)
   * - latest ``scan_en`` arrival at SS / setup margin from ``scan_en``
     - about 5.8 ns (chain of up to 39 buffers) / +95.8 ps
     - 1,311.9 ps / +4,480.2 ps
   * - hold from ``scan_en`` at FF
     - not timed
     - +144.9 ps
   * - hold endpoints / hold buffers at global route
     - 3,780 / 3,952
     - 1,156 / 1,408
   * - cells by sign-off's count / logic cells
     - 155,852 / 168,212
     - 155,850 / 165,389
   * - setup WNS (func, SS) / egress outputs
     - +11.3 ps / +19.6 ps
     - +9.2 ps / +18.9 ps
   * - hold WNS at FF
     - +4.6 ps
     - +10.2 ps
   * - detailed route: peak memory / time
     - 47.8 GB with swap / 4,307 s
     - 31.2 GB (router's peak line), no swap / 8,311 s
   * - wire
     - 883,188 um
     - 924,585 um
   * - power on the workload / leakage at TT
     - 138.83 mW / 0.9608 mW
     - 138.78 mW / 0.9601 mW
   * - static drop VDD / VSS
     - 2.02% / 1.34%
     - 2.02% / 1.34%
   * - clock at SS: insertion / skew / macro pins
     - 336.1 / 61.5 / 16.4 ps
     - 338.3 / 61.9 / 25.3 ps
   * - clock at FF: insertion / skew / macro pins
     - 248.5 / 53.2 / 12.8 ps
     - 250.1 / 53.0 / 24.2 ps
   * - worst register clock pin slew at TT (sign-off)
     - 50.8 ps
     - 57.3 ps

The route time is not comparable between the two machines (see Stages).
The wire is 41 mm longer; in run grt-4 the branch order lengthened the scan
links from 60 to 100 mm.

Not checked
-----------

No release run (``signoff run --release``) was made, so ``lock`` and
``record`` were not judged on this layout. The rerouting round of the ECO
was not tried on it. The views were checked by ``scripts/check_views.py``
only, as before.

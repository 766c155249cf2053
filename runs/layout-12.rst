Run layout-12: the clock gates' scan enable below the side leaves gets a tree of its own, through the hand-off views
====================================================================================================================

The layout of commit cf8beca, whose tree stage gives the SE pins of the
clock gates below each side leaf of the ``scan_en`` tree with more than 16
gates a tree of their own (``flow/scripts/cts.tcl``, grouping procs in
``flow/scripts/scan_enable_groups.tcl``), built from placement to the
hand-off views on a machine of 15 cores (AMD EPYC) and 47 GB without swap.
In run layout-11 the tree stage's ``repair_design`` had buffered one such
side leaf, ``scan_en_side_0`` with 676 SE pins over 210 x 245 um, as a
chain of seven BUFx24, and its latest SE pin switched 1,311.9 ps after the
port at SS on the final database, over the plan's 1 ns.

How it was built
----------------

* Placement: commit cf8beca moves the grouping procs of
  ``scan_enable_tree.tcl`` (a placement input) into
  ``scan_enable_groups.tcl``. The tree that the new script builds on
  layout-11's global placement (``3_3_place_gp.odb``) was compared with the
  old script's, instance by instance and net by net (names, locations,
  masters, pins and dont_touch): they were the same. ``make placed`` then
  ran at cf8beca in a second checkout with an empty build folder (2,014 s)
  and gave ``3_place.odb``, ``3_place.sdc`` and ``scan_chains.txt`` with
  the digests of layout-11's (3_place.odb f80fc6f240c68f67).
* Tree stage and global route: ``make cts`` and ``make grt`` at cf8beca in
  a third checkout, whose build folder held a copy of layout-11's
  placement results (the same digests).
* Detailed route, ECO, final database and views: ``make route``, ``make
  eco``, ``make final`` and ``make views`` in the main checkout at 0d9439a,
  whose changes since cf8beca touch no stage's input. The placement, tree
  and global-route databases were taken over by ``STAGE_ADOPT=1``
  (``scripts/stage.sh``), which writes a stage's stamp for an output built
  from the same inputs elsewhere; only the checkout's path in the stage's
  command differed.

The ``signoff`` command's timing group and the project's scripts were run
first (Timing sign-off and the project's scripts), and the full sign-off of
``make signoff`` later (Full sign-off).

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
     - 2,014
     - as layout-11; 3_place.odb f80fc6f240c68f67
   * - clock tree
     - 1,648
     - 775 gate clones, as layout-11; below ``scan_en_side_0`` 676 clock
       gate SE pins on 99 leaves (BUFx12f, 2 to 12 pins each) under 13 and
       2 branches (BUFx16f); below ``scan_en_side_8`` 35 pins on 7 leaves;
       below ``scan_en_side_9`` 46 pins on 6 leaves; clock at the tree
       281.5 to 328.7 ps, as layout-11; 913 hold buffers (911); setup 0.0 ps
       and hold +9.8 ps after the tree's repair; 4_cts.odb 1d864009669385b0
   * - global route
     - 2,830
     - overflow 0, 1,198,626 um (1,195,678); 1,178 hold endpoints, 1,399
       hold buffers (1,156 and 1,408); setup +0.4 ps after repair, -0.5 ps
       at the stage's last report (+0.016 ps); 5_1_grt.odb 1e0cd4a382e37026
   * - detailed route (12 threads)
     - 7,952
     - violations after each step 25,007, 4,319, 3,840, 135, 1, 0
       (24,950, 4,379, 3,776, 106, 4, 0); 926,761 um (924,585),
       1,525,122 vias; the router's peak 30.6 GB, no swap;
       5_2_route_drt.odb 24b695cf9965046d
   * - ECO (Vt only)
     - 786
     - setup -18.6 -> +5.8 ps (10 cells to a faster Vt; layout-11 -10.0
       -> +9.2), 11 drivers to a faster Vt for slew, hold at FF +11.0 ps,
       no buffers; 5_2_route.odb 6480106bf2b985dd
   * - fill, final database and GDS
     - 314
     - 6_final.odb e921600133bd7b08, 6_final.gds d8b3c8998ce69e18
   * - views
     - 336
     - ``VIEWS PASS: 14 ports, 441 bits``; clock-to-output 972.6 ps at
       SS, 518.0 ps at FF (977.8 and 522.2)

Figures in brackets are layout-11's. For the first 32 minutes of the
detailed route a ``.ci/run`` of commit 0d9439a ran beside it on the same
machine (7 passed, ``make ci`` 2,481 s).

Paths from ``scan_en``
----------------------

``scripts/scan_enable_timing.tcl`` at SS, on each database:

.. list-table::
   :header-rows: 1

   * - Database
     - layout-11
     - layout-12
   * - tree stage, placement parasitics: latest SE arrival / worst slew
       on the tree
     - 1,345.0 ps / 233.1 ps
     - 861.1 ps / 243.3 ps
   * - global route, placement parasitics
     - not run
     - 861.1 ps / 243.3 ps
   * - buffers on the tree / from the port to an SE pin
     - 632 (531 BUFx12f, 83 BUFx16f, 18 BUFx24) / 9 to 16
     - 742 (644 BUFx12f, 98 BUFx16f) / 9 to 12

On the final database, with extracted parasitics (commit 0d9439a's
script, the runs of ``scripts/signoff.sh --scripts-only`` below):

.. list-table::
   :header-rows: 1

   * - Figure
     - layout-11, SS / FF
     - layout-12, SS / FF
   * - setup slack
     - +4,480.2 / +4,960.1 ps
     - +5,079.1 / +5,413.6 ps
   * - hold slack
     - +314.9 / +144.9 ps
     - +309.2 / +151.6 ps
   * - SE arrival from the port (21,710 pins)
     - 445.2 to 1,311.9 / 253.8 to 904.6 ps
     - 453.6 to 752.2 / 260.7 to 481.3 ps
   * - worst slew on the tree
     - 262.2 / 261.8 ps
     - 178.5 / 169.4 ps, at ``scan_en_side0_branch1_3_buf/A``

The latest SE pin is now that of ``u_core/g_lane[2].u_gate.u_icg_85``, and
every pin switches within the plan's 1 ns at both corners.

Timing sign-off and the project's scripts
-----------------------------------------

On the final database, at commit 0d9439a, ``signoff run
signoff/brehat_cfu.toml --only timing --out build/signoff-timing12 -j 8``
(1,236 s) and, beside it, ``scripts/signoff.sh --scripts-only`` (1,051 s):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 648 s
   PASS  parasitics   3 of 3 items passed, 652 s
   PASS  slack        36 of 36 items passed, 657 s
   PASS  corners      11 of 11 items passed, 657 s
   PASS  exceptions   3 of 3 items passed, 1231 s
   PASS  constrained  19 of 19 items passed, 1232 s
   PASS  clocks       10 of 10 items passed, 1233 s
   PASS  sdc          20 of 20 items passed, 1233 s
   SIGNOFF PARTIAL brehat_cfu (not signed off): 8 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, rebuilt, levels, goals, faults, record

   scan-shift     PASS    277 s
   four-state     PASS     86 s
   vt-leakage     PASS    100 s
   clock          PASS    153 s
   clock-ff       PASS    137 s
   scan-enable    PASS    137 s
   scan-enable-ff PASS    142 s
   outline        PASS     15 s
   views          PASS      4 s
   SIGNOFF SCRIPTS: every step passed, the signoff command was not run

.. list-table::
   :header-rows: 1

   * - Figure
     - layout-11 (full sign-off)
     - layout-12 (timing group only)
   * - setup WNS, func at SS / egress outputs
     - +9.2 / +18.9 ps
     - +7.1 / +10.6 ps
   * - hold WNS at FF (func and shift)
     - +10.2 ps
     - +13.8 ps
   * - setup WNS, shift at SS
     - +5,545.5 ps
     - +5,540.8 ps
   * - worst register clock pin slew at TT
     - 57.3 ps
     - 54.5 ps
   * - worst slew, func at SS (limit 320 ps)
     - 319.3 ps
     - 319.1 ps
   * - clock at SS: insertion / skew / macro pins
     - 338.3 / 61.9 / 25.3 ps
     - 336.9 / 61.0 / 25.7 ps
   * - clock at FF: insertion / skew / macro pins
     - 250.1 / 53.0 / 24.2 ps
     - 249.5 / 52.7 / 24.7 ps
   * - logic cells / SLVT / RVT
     - 165,389 / 0.4% / 86.1%
     - 165,485 / 0.4% / 86.2%
   * - leakage at TT
     - 0.9601 mW
     - 0.9600 mW

The worst setup path at SS ends in the egress beat register
(``u_egress/out_beat[173]``), and the worst hold at FF is the vector
register file's write data from the ingress.

Full sign-off
-------------

Later, ``make signoff SIGNOFF_ARGS=--record`` ran in the main checkout at
commit dc5c5cf on this build folder. Every stage was kept from its stamp,
the views too, so it ran ``scripts/signoff.sh`` alone: ``signoff run`` with
every check group at ``-j 8`` (4,057 s) and the project's scripts beside
it. It ended in ``SIGNOFF PASS brehat_cfu: 28 passed`` (``lock`` among
them; ``record`` not applicable without ``--release``), and every project
script passed, ``scan-enable`` included. The excerpt is
``layout-12-signoff.txt``, and ``signoff.csv`` now holds this run's
figures. Commits 487f478 and d2d7647, which changed only
``model/accuracy.py``, landed while it ran; ``signoff`` and the scripts do
not read that file.

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  setup/func/SS                0.007109 ns (at least 0)
   PASS  hold/func/FF                 0.01382 ns (at least 0)
   PASS  drop/VDD                     2.0177 % (at most 3)
   PASS  total                        138.8 mW on the run test=workload, mode func, corner TT
   PASS  cells                        1.5585e+05 cells (at most 4.8e+05), buffers and ties aside; 320000 planned
   signoff        PASS   4057 s  SIGNOFF PASS brehat_cfu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (exit 0)

The timing figures equal those of the timing group above. Routed
utilization is 54.60% (54.55% in layout-11), wire length 926,762 um, the
workload draws 138.83 mW at TT (138.78), and DRC judged 0 markers, with
91,636 in the 17 rules that stock blocks break too (91,643).

Release run
-----------

``signoff run signoff/brehat_cfu.toml --release --out build/signoff-release
-j 8`` then ran on the same build in a fresh clone of commit 4307942, which
holds this run's ``signoff.csv``. It took about 72 minutes and ended in
``SIGNOFF PASS brehat_cfu: 29 passed`` with the release bars; ``record``
found all 17 figures within 2% of ``signoff.csv``. Every figure of its
excerpt, ``layout-12-release.txt``, equals that of the run above. This is
the release run of release 1.1.

The port-timing steps joined ``scripts/signoff.sh`` at commit f2a12ee.
``scripts/signoff.sh --scripts-only`` at that commit, on this build, passed
every step, ``port-timing`` and ``port-timing-ff`` included (egress outputs
41.5 ps of margin at SS).

Not checked
-----------

The rerouting round of the ECO was not tried on this layout.
``layout-12.png`` is the final database drawn by ``make layout-picture``,
which writes ``doc/layout.png``.

Run release-1: the release run of commit 31c2c66 from an empty build folder
===========================================================================

``make signoff`` in a fresh clone of the release commit 31c2c66 with an
empty build folder, followed by ``signoff run signoff/brehat_cfu.toml
--release --out build/signoff-release -j 8`` in the same checkout. The
first was started by hand, the second by a script that waited for the
first to end with exit status 0; no stage was adopted and no
setting given on the command line (``NUM_CORES`` at its default of 8; the
layout stages pin their own thread counts).

A first start of this run, on the earlier build machine, reached detailed
route and was stopped there; that machine was then replaced, its build
folder with it. This run started again from an empty build folder on the
replacement machine (15 cores of an AMD EPYC, 47 GB of memory).

Stages
------

Each stage ran from its inputs, none was kept from an earlier build
(``build/stamps`` was empty at the start). Times are those of
``scripts/stage.sh``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Figures (each equal to layout-10's in ``runs/layout-10.rst``), and
       the first 16 hex digits of each database's SHA-256
   * - placement (synthesis to detailed placement, eight threads)
     - 1,145
     - 3_place.odb 8761680fe8d55b98
   * - clock tree (six threads)
     - 945
     - clock report at the tree 281.6 to 327.0 ps, skew 45.4 ps; 0 of
       20,876 clock pins over 60 ps at TT (worst 50.0 ps), gate CLK pins at
       most 23.2 ps; port-path registers -4.1 to +4.5 ps from the mean;
       setup +0.5 ps, hold +10.0 ps after the tree's repair; 4_cts.odb
       eaf6b156a60c4bb1
   * - global route (six threads)
     - 3,202
     - overflow 0 (M2 46.04%, M3 47.95%), 1,146,357 um; clock slack
       +0.174 ns; 3,780 hold endpoints, 3,952 hold buffers; 5_1_grt.odb
       d5ae48d60c4cf6eb
   * - detailed route (12 threads)
     - 4,307
     - violations after the iterations 36,445, 3,924, 2,292, 25, 5, 5, 0;
       1,566,432 vias; peak 47.8 GB, with up to about 7 GB of the swap
       that ``scripts/route_memory.sh`` added (13 GB); 5_2_route_drt.odb
       5e3d608b2687f57f
   * - ECO (Vt only)
     - 551
     - ``eco.txt``: setup -2.9 -> +11.3 ps (4 drivers swapped for slew,
       64 cells for setup), 36 slew pins -> 0, hold at FF +4.6 ps, no
       buffers; 5_2_route.odb 4e8d14799555c5e9
   * - fill, final database and GDS
     - 213
     - 6_final.odb 99000335bae70c55
   * - views
     - 256
     - ``VIEWS PASS: 14 ports, 441 bits``; clock to output 973.9 ps at SS,
       527.9 ps at FF

Layout-10's databases have no digests on record, so the equality with
layout-10 rests on the figures above, not on the files. The databases'
digests are given for a later rebuild to compare.

The detailed route took 1 h 6 min here against 3 h 21 min in layout-10,
whose slower machine paged the router's 46 GB at about 3 MB/s (here up
to about 7 GB of swap was in use as well, read with ``free`` during the
2nd iteration). By every figure read, the violation count after each
iteration and the vias, the route came out the same.

Views
-----

Of the eight files of ``build/views``, six have the digests that the
release note gives for layout-10's views (the abstract LEF, both Liberty
views, the netlist and both mode SDCs). The GDS (f80b7954eda27014) and the
SPEF (850ce71ccbd1101b) differ: each carries the time it was written
(the GDS's library and structure dates, the SPEF's ``*DATE`` line), and
layout-10's copies are gone with the earlier machine, so no comparison
of their content was made.

Sign-off
--------

``make signoff`` started at 15:32:54 (UTC) and ended at 19:07:22 with exit
status 0 (3 h 34 min). Its sign-off step ran the project's scripts, each
of which passed, beside the ``signoff`` command, which took 2,163 s:

.. code-block:: text

   scan-shift   PASS    220 s
   four-state   PASS     82 s
   vt-leakage   PASS     71 s
   clock        PASS     84 s
   clock-ff     PASS     79 s
   scan-enable  PASS     88 s
   outline      PASS     16 s
   views        PASS      3 s
   SIGNOFF PASS brehat_cfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF SCRIPTS: every step passed

The checkout lies beside the project's locked limits, so ``lock`` was
judged here (2 of 2 items), and ``record`` (17 of 17) compared the run
with ``runs/signoff.csv``, which layout-10 wrote; neither was judged in
layout-10's own run. The other 27 checks are those that passed there.

``signoff run signoff/brehat_cfu.toml --release --out build/signoff-release
-j 8`` followed in the same checkout, from 19:07:45 to 19:44:05 (36 min
20 s, 16.3 GB peak), and ended:

.. code-block:: text

   SIGNOFF PASS brehat_cfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The excerpts are ``release-1-signoff.txt`` (the ``make signoff`` run) and
``release-1-release.txt`` (the release run), both written by
``scripts/signoff_excerpt.py``. Set beside layout-10's excerpts, they
differ only in ``lock`` (judged here, not applicable in either of
layout-10's runs), ``record`` (judged here and in layout-10-release, not
applicable in layout-10's ``make signoff``), the folder named in the DRC
line, and the scripts' summary (their times and the sign-off line's count
of checks): every
slack, power, IR-drop, slew, DRC, LVS, clock, Vt and leakage figure is
the same. Among them: setup +11.3 ps (func, SS), hold +4.6 ps (FF),
insertion 336.1 ps and skew 61.5 ps at SS, 248.5 ps and 53.2 ps at FF,
SLVT 0.4% and RVT 86.4% of 168,212 logic cells, leakage 0.9608 mW at TT
(macros an estimate from their typical views), ``scan_en`` paths +95.8 ps
setup and +51.1 ps hold at the shift period.

The ``mutants`` check passed in both runs with one survivor noted, the one
that ``tb/README.rst`` lists as a known survivor (``not_positive`` held at 0
in the downdate branch of ``cfu_dp_check``), for the reason given there; that
reason is an argument about the head's Y, not a formal proof.

Layout picture
--------------

``make layout-picture`` in the same checkout after the release run wrote a
``doc/layout.png`` equal byte for byte (SHA-256) to the one committed from
layout-10's database, so the README's picture is also that of this run's.

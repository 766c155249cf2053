Runs
====

One row for each run of the flow that decided something, newest last.
Times are at SS with 5% OCV and 10% on the macros, hold at FF; placement
figures use placement parasitics and ideal clocks. Overflow comes from
global routing and DRC counts from detailed routing and, for layout-1, from
the sign-off run's KLayout deck.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Logic cells
     - Cell area (um2)
     - Record
   * - place-1
     - before 2cc7e6a
     - detailed placement
     - -103.5 / -690.6
     - -6.0
     - not routed
     - not routed
     - 166,496
     - 21,729.6
     - in place-2
   * - place-2
     - 2cc7e6a
     - detailed placement
     - -88.6 / -573.0
     - -6.1
     - not routed
     - not routed
     - 163,655
     - 21,756.1
     - ``place-2.rst``
   * - place-3
     - 39d924d
     - detailed placement
     - 0.0 / 0.0
     - -6.3
     - not routed
     - not routed
     - 163,682
     - 21,768.0
     - ``place-3.rst``
   * - cts-1
     - 39d924d
     - clock tree and repair
     - -16.0 / -18.8
     - +9.7
     - not routed
     - not routed
     - 170,547
     - not recorded
     - ``cts-1.rst``
   * - cts-2
     - 622bd74
     - clock tree and repair
     - -1.8 / -2.8
     - +9.7
     - not routed
     - not routed
     - not recorded
     - not recorded
     - ``cts-2.rst``
   * - grt-1
     - 622bd74
     - global route and repair
     - +0.012 / 0.0
     - repaired with 10 ps margin
     - 0
     - not routed
     - not recorded
     - not recorded
     - ``grt-1.rst``

   * - cts-3
     - eef3167
     - clock tree and repair
     - -0.5 / -0.5
     - +9.9
     - not routed
     - not routed
     - not recorded
     - not recorded
     - ``cts-3.rst``
   * - route-1
     - 622bd74
     - first detailed-route pass, stopped
     - not timed
     - not timed
     - 0 (grt-1)
     - 41,556 after the first pass
     - not recorded
     - not recorded
     - ``route-1.rst``
   * - place-4
     - 3301af2
     - detailed placement
     - +0.3 / 0.0
     - -6.5
     - not routed
     - not routed
     - 163,671
     - 21,756.6
     - none, the flow of place-3 on the frozen RTL
   * - cts-4
     - 40ca3bf
     - clock tree and repair
     - -0.6 / -1.1
     - +9.5
     - not routed
     - not routed
     - not recorded
     - not recorded
     - ``layout-1.rst``

   * - grt-2
     - 40ca3bf
     - global route and repair
     - +0.489 / 0.0
     - repaired with 10 ps margin
     - 0
     - not routed
     - not recorded
     - not recorded
     - ``layout-1.rst``
   * - layout-1
     - 40ca3bf
     - detailed route, final, GDS, full sign-off run
     - -16.9 / -58.6 (sign-off)
     - -4.3 (sign-off)
     - 0 (grt-2)
     - 0 from the router; in sign-off only the 16 rules that stock blocks
       break (90,588 markers on 119 of 594 windows)
     - 171,087
     - 22,901.9
     - ``layout-1.rst``

   * - layout-2
     - 3c2b721
     - ECO by Vt swaps on layout-1, final, GDS, views, ``make signoff``
     - +15.3 / 0.0 (sign-off)
     - -4.3 (sign-off)
     - 0 (grt-2)
     - 0 judged; the same 90,588 stock-rule markers
     - 171,087
     - 22,901.9
     - ``layout-2.rst``

   * - place-5 (trial)
     - ea792a5, unit list on the command line
     - detailed placement, the sequencer synthesized inside the core
     - +0.8 / 0.0
     - -4.9
     - not routed
     - not routed
     - 161,328
     - 21,543.2
     - ``grt-3.rst``
   * - cts-5 (trial)
     - ea792a5
     - clock tree and repair, three threads
     - -0.9 / -2.5
     - +9.5
     - not routed
     - not routed
     - not recorded
     - not recorded
     - ``grt-3.rst``
   * - grt-3 (trial)
     - ea792a5
     - global route and repair, three threads
     - +0.242 / 0.0
     - repaired with 10 ps margin
     - 0
     - not routed
     - not recorded
     - not recorded
     - ``grt-3.rst``
   * - layout-3
     - ea792a5
     - ``make signoff`` from an empty build folder: synthesis to GDS, views,
       sign-off; every database equal to layout-2's
     - +15.3 / 0.0 (sign-off)
     - -4.3 (sign-off)
     - 0
     - 0 judged; the same 90,588 stock-rule markers
     - 171,087
     - 22,901.9
     - ``layout-3.rst``

   * - cts-6a to cts-6e (trials)
     - ea792a5 placement, tree settings of f1c745c and variants
     - clock tree and repair on layout-3's placement, four threads (6e six)
     - -0.3 / -0.3 (6c)
     - +9.7 (6c)
     - not routed
     - not routed
     - not recorded
     - not recorded
     - ``cts-6.rst``
   * - place-7 (trial)
     - f1c745c, head and lanes in regions
     - stopped in the first global placement (GPL-0301)
     - not placed
     - not placed
     - not routed
     - not routed
     - not placed
     - not placed
     - implementation plan (``doc/plan.rst``), RTL freeze
   * - layout-4
     - 5f6c38d
     - ``make signoff`` in the standing build folder: tree to GDS, views,
       sign-off (placement of the same inputs kept)
     - +11.2 / 0.0 (sign-off)
     - +6.7 (sign-off)
     - 0
     - 0 judged; 91,692 stock-rule markers
     - 173,272
     - 23,031.7
     - ``layout-4.rst``
   * - layout-6
     - 833c9a1
     - ``make signoff`` from a fresh checkout and an empty build folder:
       synthesis to GDS, views, sign-off (``SIGNOFF PASS``)
     - +11.2 / 0.0 (sign-off)
     - +6.7 (sign-off)
     - 0
     - 0 judged; 91,692 stock-rule markers
     - 173,272
     - 23,031.7
     - ``layout-6.rst``
   * - cts-7a to 7k (trials)
     - 833c9a1 to e3f8a2a, on layout-6's placement
     - clock tree and its repair (cts-7i and 7k also global route)
     - cts-7k: -1.2 / -1.2 at the tree
     - cts-7k: +10.0 at the tree
     - cts-7i: 0
     - not routed
     - not counted
     - not counted
     - ``cts-7.rst``
   * - layout-7
     - 00025d1 (flow of e3f8a2a), on layout-6's placement, trial folder
     - detailed route; the ECO stage stopped at sign-off's extraction check
       (409 tree nets named as their buffers)
     - +0.2 at global route
     - repaired in full at global route
     - 0
     - 0 (detailed route)
     - not counted
     - not counted
     - ``layout-7.rst``
   * - layout-8
     - e2204b9
     - ``make signoff`` from a fresh checkout and an empty build folder:
       synthesis to GDS, views, sign-off (``SIGNOFF FAIL``: clocks)
     - +8.3 after the Vt ECO (routed, ECO stage)
     - +9.3 at FF (ECO stage)
     - 0
     - 0 judged; 91,584 stock-rule markers
     - 168,152
     - not recorded
     - ``layout-8.rst``
   * - layout-10a
     - before 546d3d3 (balance with a 72 ps slew limit, gates split above
       32 registers), on layout-10's placement, working folder
     - clock tree: 12 clock pins over 60 ps at TT (worst 63.0 ps), from 232
       in layout-9
     - +0.3 after the tree's repair
     - +10.0 at FF after the tree's repair
     - not routed
     - not routed
     - not counted
     - not counted
     - ``layout-10.rst``
   * - layout-10
     - 546d3d3
     - ``make signoff`` from a fresh checkout (placement made at 7eb3063,
       same inputs; detailed route stopped once and resumed at bad915a,
       no stage input changed): clock tree with no clock pin over 60 ps
       at TT (worst 50.0 ps); every project script passes, clock report
       skew 61.5 ps and insertion 336.1 ps at SS; ``SIGNOFF PASS`` (27
       checks, ``clocks`` among them)
     - +11.3 (sign-off, func at SS, after the Vt ECO)
     - +4.6 (sign-off, func and shift at FF)
     - 0
     - 0 violations in detailed route; sign-off's drc check passed
     - 168,212
     - 22,332.2 (sign-off, standard cells)
     - ``layout-10.rst``
   * - layout-10-release
     - 31c2c66 (a first run at 3c0c1ec, before the testbench's run-out
       case, ended the same way)
     - ``signoff run --release`` on layout-10's build, its checkout brought
       to the release commit with all 7 stages kept: ``SIGNOFF PASS`` (28
       checks, ``record`` among them)
     - +11.3 (sign-off)
     - +4.6 (sign-off)
     - 0
     - sign-off's drc check passed
     - 168,212
     - 22,332.2
     - ``layout-10-release.txt``
   * - release-1
     - 31c2c66
     - ``make signoff`` from a fresh checkout with an empty build folder
       (3 h 34 min; a first start on the earlier machine was stopped at
       detailed route), then ``signoff run --release``: ``SIGNOFF PASS``
       (29 checks, ``lock`` and ``record`` among them) in both, every
       project script passing; every figure equal to layout-10's
     - +11.3 (sign-off)
     - +4.6 (sign-off)
     - 0
     - 0 violations in detailed route; sign-off's drc check passed
     - 168,212
     - 22,332.2
     - ``release-1.rst``
   * - place-8
     - 8f6fd94
     - detailed placement, with the ``scan_en`` tree (the flow of e405752
       without it: 161,589 cells, 21,570.6 um2)
     - +0.7 / 0.0
     - -6.5
     - not routed
     - not routed
     - 161,698
     - 21,679.7
     - ``place-8.rst``
   * - grt-4 (trial)
     - 52daad2
     - global route, on release-1's placement, with the scan chains ordered
       by clock branch after the tree (release-1's flow: 3,952 hold
       buffers, 176,153 instances)
     - +0.2 / 0.0 (global-route parasitics)
     - +20.0 (global-route parasitics)
     - not read
     - not routed
     - 165,180 (173,114 instances with taps; 1,322 hold buffers)
     - not read
     - ``grt-4.rst``
   * - route-2 (probes and trial)
     - d3aa10f
     - detailed route of release-1's global-route database in single
       steps, 14 cells a worker in the full passes (peak 29.0 GB, no swap;
       release-1: 47.8 GB with swap), after heap and memory probes of the
       stock router
     - not extracted
     - not extracted
     - 0
     - 0 violations after the 4th pass
     - as release-1's global route
     - as release-1's global route
     - ``route-2.rst``
   * - route-3 (probes)
     - c892c90
     - detailed route started again on route-2's routed database with no
       change: DRT-1231 on an SDFH SE pin at about 20% of the 0th pass, with
       and without ``-no_pin_access``
     - not extracted
     - not extracted
     - 0
     - stopped on DRT-1231
     - as route-2
     - as route-2
     - ``route-3.rst``

   * - layout-11
     - a90d8ad (scripts again at ef55e8d)
     - ``make signoff`` from a fresh checkout with an empty build folder
       (5 h 53 min), with the ``scan_en`` tree, the scan order by clock
       branch and the router in single steps: ``SIGNOFF PASS`` (27
       checks) and every script of a90d8ad passing; at ef55e8d the
       ``scan-enable`` step fails on the plan's 1 ns bound (1,311.9 ps at
       SS)
     - +9.2 (sign-off)
     - +10.2 (sign-off)
     - 0
     - 0 violations in detailed route; sign-off's drc check passed
     - 165,389
     - 22,221.7
     - ``layout-11.rst``

   * - layout-12
     - cf8beca (route to views and scripts at 0d9439a)
     - hand-off views, with the clock gates' scan enable in trees of its
       own below the side leaves; placement as layout-11's, tree and
       global route in a second checkout, taken over by ``STAGE_ADOPT``;
       sign-off's timing group (8 checks) and every project script of
       ``scripts/signoff.sh`` passed, latest SE arrival 752.2 ps at SS;
       later ``make signoff SIGNOFF_ARGS=--record`` at dc5c5cf on the same
       build: ``SIGNOFF PASS`` (28 checks, ``lock`` among them) and every
       project script passing
     - +7.1 (sign-off)
     - +13.8 (sign-off)
     - 0
     - 0 violations in detailed route; sign-off's drc check passed
     - 165,485
     - 22,247.5
     - ``layout-12.rst``

   * - layout-12-release
     - 4307942
     - ``signoff run --release`` on layout-12's build, in a fresh clone of
       the release commit (every stage's stamp standing): ``SIGNOFF PASS``
       (29 checks, ``lock`` and ``record`` among them), the same figures as
       layout-12's sign-off; the release run of release 1.1
     - +7.1 (sign-off)
     - +13.8 (sign-off)
     - 0
     - sign-off's drc check passed
     - 165,485
     - 22,247.5
     - ``layout-12-release.txt``

``signoff.csv`` holds the figures of the latest full sign-off run (layout-12),
written by ``signoff run --record`` (``make signoff SIGNOFF_ARGS=--record``).

place-1 was made with an earlier state of the flow's synthesis settings,
before they were committed; only its summary lines were kept.

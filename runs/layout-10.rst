Run layout-10: clock-pin slew held in the tree, through sign-off
================================================================

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` of commit 546d3d3 in a
fresh checkout. The checkout was cloned at commit 7eb3063 with an empty
build folder and ran ``make placed NUM_CORES=8`` there; it was then brought
to 546d3d3, which changes only the tree stage's inputs and the Makefile's
tree recipe, and ``make signoff`` kept that placement (the stage's inputs
unchanged) and ran every later stage. The placement database was bit for
bit that of trial layout-10a (same MD5 of ``3_place.odb``).

Cause and fix
-------------

Run layout-8 failed sign-off's ``clocks`` check, and on layout-9's tree
``scripts/clock_pin_slew.tcl`` found 232 register and macro clock pins
over sign-off's 60 ps clock-pin slew at the typical corner (worst 70.8 ps,
bank 3; ``runs/layout-8.rst``). The branch balance of
``flow/scripts/clock_top.tcl`` chose each root's drive and Vt by the mean
arrival of its registers alone, so early roots took weak drives.

Commit 546d3d3:

* the balance takes only masters that keep every clock pin of the branch
  within 66 ps at the slow corner (the stage times slow and fast; the slow
  corner's slew read 1.26 to 1.47 times the typical one's), and where no
  master does, the one of least slew;
* clock gates of more than 24 registers are split into clones (was 32):
  in trial layout-10a a gate of 32 registers over 37.7 um, at its
  strongest master (ICGx5, SLVT), still slewed its clock pins to 63 ps at
  the typical corner;
* the tree stage writes ``clock_pin_slew_tt.txt``: clock-pin slew at the
  typical corner for registers, macros and the gates' CLK pins, and the
  offsets of the registers on port paths from the mean arrival.

At the tree (placement parasitics)
----------------------------------

Trial layout-10a was the tree stage alone in the working folder, with a
limit of 72 ps and gates split above 32 registers; layout-10 is this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - layout-9 (before)
     - layout-10a (trial)
     - layout-10
   * - gate clones, clock gates, roots
     - not read
     - 764, 830, 1,050
     - 785, 851, 1,071
   * - clock pins over 60 ps at TT (of 20,876)
     - 232, worst 70.8 ps
     - 12, worst 63.0 ps
     - 0, worst 50.0 ps
   * - gates' CLK pins, worst slew at TT
     - not read
     - 23.2 ps
     - 23.2 ps
   * - registers on port paths (439), offset from the TT mean
     - not read
     - -3.5 to +4.4 ps
     - -4.1 to +4.5 ps
   * - clock report at SS (``scripts/clock_report.tcl``)
     - skew 50.7 ps
     - 281.6 to 332.3 ps, mean 312.5, skew 50.7 ps
     - 281.6 to 327.0 ps, mean 312.4, skew 45.4 ps
   * - setup / hold (FF) after the tree's repair
     - not read
     - +0.3 / +10.0 ps
     - +0.5 / +10.0 ps

The tree stage took 1,802 s at six threads (860 s in layout-8): the
balance now reads each candidate's slew at every pin of its branch.

Global route
------------

Overflow 0 on every layer (M2 46.0%, M3 48.0% of resources used),
1,146,357 um of wire. Setup repair left the clock at +0.174 (the flow's
``FLW-0009`` line, in ns); hold repair found 3,780 endpoints and inserted
3,952 hold buffers, repaired in full to the 20 ps margin (layout-8: 3,703
and 3,898). The stage took 5,461 s at six threads, 3,685 s of it in the
single-threaded hold repair (layout-8: 3,166 s for the whole stage). This
machine ran every stage 1.7 to 2.1 times slower than layout-8's
(synthesis to placement 2,270 s at eight threads beside the tree trial, against 1,240 s; the tree 1,802 s against 860).

Detailed route
--------------

The first start of detailed route, at 12 threads after global route, was
stopped 37 minutes into its 1st iteration (50% with 26,611 violations,
46.6 GB resident of the 47 GB machine, 7 GB of the swap that
``scripts/route_memory.sh`` adds in use, paging at about 3 MB/s each way by
``vmstat``), since the whole run could not finish in the time that was left. The checkout and its build folder were kept, and a second
``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` in the same checkout,
brought to commit bad915a (which changes ``scripts/clock_pin_slew.tcl`` and
records only, no stage input), kept placement, tree and global route by
their stamps and started detailed route again from the same global-route
database. The restart repeated the first start exactly where both were
read (26,611 violations at 50% of the 1st iteration). An earlier version
of this record gave 21,474 violations at the end of the 0th iteration;
that figure was misread, the log of the restart gives 36,445.

``5_2_route.log`` of the restart (DRT-0199 and DRT-0267 lines):

.. list-table::
   :header-rows: 1

   * - Step
     - Violations after it
     - Elapsed
     - Memory at its end, GB
   * - pin access
     -
     - 10 min 41 s
     - 2.4
   * - track assignment
     -
     - 45 s
     - 5.1
   * - 0th iteration
     - 36,445
     - 53 min 55 s
     - 45.5 (peak 47.8)
   * - 1st iteration
     - 3,924
     - 78 min 5 s
     - 45.4
   * - 2nd iteration
     - 2,292
     - 41 min 56 s
     - 44.0
   * - 3rd iteration
     - 25
     - 19 min 3 s
     - 43.8
   * - 4th and 5th (guide tiles)
     - 5
     - 1 min 10 s
     - 43.8
   * - 6th (stubborn tiles)
     - 0
     - 6 min 53 s
     - 43.8
   * - whole stage
     - 0
     - 3 h 21 min 11 s (34 h 49 min of CPU)
     - peak 47.8

The routed database has 883,187 um of wire and 1,566,432 vias (layout-8:
882,150 um). The router's memory rose from 5.1 GB to 45.5 GB during the
0th iteration and stayed above 43.8 GB to the end; the swap in use peaked
near 7.9 GB (``/proc/meminfo``, read every half hour). Memory and swap
together were 60 GB, the figure that ``scripts/route_memory.sh`` makes up,
and the router finished without being stopped, at about 2.6 times
layout-8's 4,444 s. What holds the memory was not found.

ECO on the routed database
--------------------------

``flow/scripts/eco.tcl`` with the parasitics that ``signoff run --only
parasitics`` extracted from the detailed route (``eco.txt``):

.. code-block:: text

   routed: setup WNS -2.9 ps, TNS -3.5 ps (slow)
   routed: hold WNS 4.6 ps, TNS 0.0 ps (fast)
   routed: max slew violations 36, max capacitance violations 0
   slew Vt round 1: 4 drivers to a faster Vt, 0 pins still over
   setup Vt round 1: 6 endpoints under 5 ps, 64 cells to a faster Vt, WNS now 11.3 ps
   Vt swapped: setup WNS 11.3 ps, TNS 0.0 ps (slow)
   Vt swapped: hold WNS 4.6 ps, TNS 0.0 ps (fast)
   Vt swapped: max slew violations 0, max capacitance violations 0

Hold at FF, +4.6 ps before and after the swaps, took no buffers, so the
rerouting round was not needed. The stage took 1,196 s (layout-8: 509 s),
fill, final database and GDS 442 s, the views 473 s. The views check
passed (14 ports, 441 bits; clock to output 973.9 ps at SS and 527.9 ps
at FF).

Sign-off
--------

``scripts/signoff.sh --record`` started at 04:40 (UTC) on the final
database. Every project script passed
(``build/signoff-scripts/summary.txt``):

.. code-block:: text

   scan-shift   PASS    560 s
   four-state   PASS    166 s
   vt-leakage   PASS    146 s
   clock        PASS    181 s
   clock-ff     PASS    224 s
   scan-enable  PASS    273 s
   outline      PASS     36 s
   views        PASS     11 s

The ``signoff`` command (``signoff.log``) passed 27 check groups, ``clocks`` among them (10 of 10 items), which failed in layout-8;
the other 24 were design, bench, size, structure, placement, coverage,
grid, equiv, mutants, crossings, lvs, macros, electrical, parasitics,
slack (36 of 36), corners, gatesim, power, ir, exceptions, constrained,
sdc, drc and rtl. Four are not applicable (no rebuilt view, no lock to
compare in this checkout, nothing frozen, no antenna rules in the kit).
Its ``routing`` check (6 of 6 items) passed at 5,625 s, and the run
ended at 06:10:

.. code-block:: text

   SIGNOFF PASS brehat_cfu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF SCRIPTS: every step passed

``runs/signoff.csv`` is this run's (``--record``: setup slack +11.3 ps,
hold slack +4.6 ps, 883,190 um of wire, 138.83 mW). The excerpt of its
report and the project scripts' reports is ``runs/layout-10-signoff.txt``,
written by ``scripts/signoff_excerpt.py``. This is the first full run that
ends in ``SIGNOFF PASS`` with every project script passing.

Figures of the project's scripts on the final database:

.. list-table::
   :header-rows: 1

   * - Figure
     - layout-8
     - layout-10
   * - clock, SS, extracted (``scripts/clock_report.tcl``)
     - 275.8 to 344.3 ps, mean 307.6, skew 68.5 ps
     - 274.5 to 336.1 ps, mean 308.4, skew 61.5 ps; CLOCK REPORT PASS
   * - macro clock pins from their read registers, SS
     - within 11.2 ps
     - within 16.4 ps (bank 3, 16.4 ps early)
   * - clock, FF, extracted
     - 196.5 to 257.0 ps, mean 219.4 ps
     - 195.3 to 248.5 ps, mean 219.9, skew 53.2 ps; macro pins within
       12.8 ps
   * - scan_en timing at SS (10 ns)
     - setup +115.9, hold +52.9 ps
     - 21,729 endpoints, setup +95.8, hold +51.1 ps
   * - utilization
     - 54.73% routed
     - 54.75% routed, 53.30% after the floorplan
   * - Vt shares over logic cells
     - SLVT 752, LVT 22,131, RVT 145,269 of 168,152
     - SLVT 713 (0.4%), LVT 22,174 (13.2%), RVT 145,325 (86.4%) of
       168,212
   * - leakage at TT
     - 0.9613 mW
     - 0.9608 mW: cells 0.0585 mW, macros 0.9023 mW (estimate from their
       typical views)

Port timing from the views (``python3 scripts/port_timing.py --latency
308.4 build/views``), SS / FF, in ps: ``s_axis_t*`` in setup -68.3 /
-96.6, hold 157.8 / 146.3, margin 296.9 / 325.2; ``s_axis_tready`` clock
to output 480.7 / 301.4, margin 364.7 / 544.0; ``m_axis_t*`` clock to
output 710.9 / 422.6, margin 40.5 / 328.8; ``m_axis_tready`` setup 51.7 /
8.4. The FF margins there take the SS latency of 308.4 ps. With the FF
mean of 219.9 ps (``--latency 219.9``) they are 413.7 (``s_axis_t*``),
455.5 (``s_axis_tready``) and 240.3 (``m_axis_t*``), the figures the
integration notes give.

Stage times (seconds)
---------------------

Placement 2,270 (eight threads), tree 1,802 and global route 5,461 (six
threads), detailed route 12,941 (12 threads), ECO 1,196, final 442, views
473; the sign-off step's times are above.

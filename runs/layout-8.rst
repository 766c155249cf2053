Run layout-8: the scripted clock tree through sign-off, failing ``clocks``
=========================================================================

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` from a fresh checkout
of commit e2204b9 with an empty build folder: synthesis to GDS, views, the
``signoff`` command and the project's scripts. Its placement database was
bit for bit that of run layout-6 (same MD5 of ``3_place.odb``); the clock
tree is the one built by ``flow/scripts/clock_top.tcl``, with the net names
of commit f55dec8.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL brehat_cfu: 26 passed; failed: clocks

Every project script that ``scripts/signoff.sh`` runs passed: scan shift,
four-state reset simulation, Vt shares and leakage, the clock report, the
scan_en timing, the outline and pins, and the views. The run's folder was
on a machine that was replaced before the items of the failing check were
read, so which part of ``clocks`` failed (clock-pin slew at the typical
corner, or registers on port paths too far from the mean clock arrival at
some corner; see the ``signoff`` command's timing help) is not known from
this run.

Cause found at the tree stage of run layout-9
---------------------------------------------

Run layout-9, a fresh checkout of commit 095b043 with an empty build
folder (``make placed cts NUM_CORES=12``), rebuilt the same tree (clock
report at the tree: skew 50.7 ps, CLOCK REPORT PASS). ``scripts/clock_pin_slew.tcl``
on its ``4_cts.odb`` with placement parasitics, func mode, one corner a
session:

.. code-block:: text

   TT  mean 231.0 ps  clock pins 20876, slew over 60 ps: 232
       slew 70.8 u_core/u_factor_store/g_bank[3].u_bank.u_ram/clk
       slew 67.2 u_core/g_lane[0].u_lane/u_imaginary_unit.g_stage[1].u_stage.first_out[4]$_DFF_P_/CLK
   SS  mean 288.6 ps  slew over 60 ps: 4746 (worst 104.3 ps, the same pins)
   FF  mean 201.8 ps  slew over 60 ps: 0 (worst 55.7 ps)

``signoff`` holds clock-pin slew at the typical corner to 60 ps on
ASAP7, and the tree's electrical limit (Liberty's 320 ps) does not. The
branch balance in ``clock_top.tcl`` picks each root's drive and Vt by
arrival alone, so a root that is early can be given a weak drive that
slews its registers' clock pins past 60 ps; bank 3's clock pin, the worst,
reads 70.8 ps (which master its root buffer ended with was not read). This is the likely failing
item of ``clocks`` in layout-8; it is not yet confirmed by a sign-off run.
The fix to make is a slew bound in the balance (no candidate whose output
slew at SS exceeds what gives 60 ps at TT) and a stronger macro root
buffer, judged again at the tree with this script, then a full run. The
port-path part of ``clocks`` was not measured.

Stage times (seconds)
---------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Notes
   * - synthesis to placement
     - 1,240
     - six threads
   * - clock tree and its repair
     - 860
     - six threads
   * - global route and repair
     - 3,166
     - overflow 0; 3,703 hold endpoints, 3,898 hold buffers, repaired in
       full to the 20 ps margin; setup at the clock +0.6 ps
   * - detailed route
     - 4,444
     - 12 threads; 0 violations, 882,150 um of wire, 48.9 GB peak
   * - ECO (Vt only)
     - 509
     - setup +1.4 to +8.3 ps (3 slew drivers and 4 setup cells swapped);
       hold at FF +9.3 ps; slew misses 13 to 0
   * - fill, final database, GDS
     - 214
     -
   * - views
     - 275
     - views check passed; clock to output 973.6 ps at SS, 518.5 ps at FF
   * - sign-off and the project's scripts
     - 2,287
     -

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - layout-8
   * - clock, SS, extracted (``scripts/clock_report.tcl``)
     - 275.8 to 344.3 ps, mean 307.6 ps, skew 68.5 ps; macro clock pins
       within 11.2 ps of their read registers; CLOCK REPORT PASS
   * - clock, FF, extracted
     - 196.5 to 257.0 ps, mean 219.4 ps; macro clock pins within 15.0 ps
   * - scan_en timing at SS
     - 21,708 endpoints, setup +115.9 ps, hold +52.9 ps
   * - utilization
     - 54.73% routed, 53.30% after the floorplan
   * - DRC
     - 0 judged; 91,584 stock-rule markers
   * - Vt shares over 168,152 logic cells
     - SLVT 752 (0.4%), LVT 22,131 (13.2%), RVT 145,269 (86.4%)
   * - leakage at TT
     - 0.9613 mW: cells 0.0590 mW, macros 0.9023 mW (estimate from their
       typical views)

Port timing from the views (``scripts/port_timing.py --latency 307.6``),
SS / FF, in ps:

.. list-table::
   :header-rows: 1

   * - Ports
     - Figures
   * - ``s_axis_t*`` in
     - setup -63.3 / -92.0, hold 156.7 / 145.4, margin to the budget 292.7 / 321.4
   * - ``s_axis_tready``
     - clock to output 477.6 / 299.6, margin 367.0 / 545.0
   * - ``m_axis_t*`` out
     - clock to output 710.5 / 411.8, margin 40.1 / 338.8
   * - ``m_axis_tready``
     - setup 75.2 / 36.9, hold 122.9 / 106.8, margin 60.2 / 98.5
   * - ``scan_out*``
     - clock to output 492.5 / 297.6
   * - ``rst_n``
     - margin 306.5 / 330.3

``runs/signoff.csv`` was not taken from this run, since it failed.

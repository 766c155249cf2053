Run layout-3: make signoff from an empty build folder
======================================================

Made with commit ea792a5 (frozen RTL of 3301af2), in a fresh clone of the
repository whose ``build`` link pointed to an empty folder, by one command:

.. code-block:: text

   make signoff NUM_CORES=12 SIGNOFF_ARGS=--record

It ran synthesis, floorplan, scan, placement, the clock tree, global and
detailed routing, the ECO stage (sign-off's extraction of the detailed
route, then the Vt round), fill, the final report and GDS, the views, the
``signoff`` command in both modes with every check group, and the project's
scripts. Wall time 3 h 32 min (09:40 to 13:13 UTC on 2026-12-21), peak
resident memory 48.9 GB (the detailed router; the machine has 47 GB and a
24 GB swap file), 729% CPU on average.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - synthesis to detailed placement, with the placement report
     - 1,335
   * - clock tree and its repair
     - 410
   * - global route and repair
     - 1,003
   * - detailed route (12 threads)
     - 5,804
   * - ECO: sign-off extraction of the detailed route, Vt round
     - 688
   * - fill, final report, GDS
     - 255
   * - views (one session a corner)
     - 289
   * - ``signoff run`` (``-j 8``) beside the project's scripts
     - 2,908

Every stage repeated layout-2 exactly. The databases are bit for bit equal
(SHA-1) to those that layouts 1 and 2 left: ``3_place.odb``, ``4_cts.odb``,
``5_1_grt.odb``, ``5_2_route_drt.odb``, ``5_2_route.odb`` and
``6_final.odb``, and so are the final netlist and the views (abstract LEF,
SS and FF Liberty, netlist, the SDC of each mode); the SPEF differs only in its
``*DATE`` line and the GDS only in the dates of its library and structure
records (the records compared one by one with those dates left out). The
ECO report is the same text, and ``signoff run --record`` wrote the same
``runs/signoff.csv``. The placement at 12 threads thus equals the one made
at 6 in layout-1.

Verdict
-------

.. code-block:: text

   SIGNOFF OPEN brehat_cfu (not signed off): 24 passed; open: size, slack, electrical;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The open items are those of layout-2, each on its pending row: hold at FF
-4.339 ps in func and shift (3 of 42,909 endpoints, all scan inputs), 76
pins over the slew limit at SS and 31 at TT and FF (worst
``u_core/_16646_/B`` at 0.6005 ns against 0.32), and 158,151 cells, buffers
and ties aside, against 156,000. Setup +15.3 ps (func, SS), IR drop 2.016%
on VDD and 1.330% on VSS, power 154.8 mW on the workload, DRC 0 judged
(90,588 markers in the 16 rules that stock blocks break too, on 119 of 594
windows), LVS, routing, equivalence, crossings, gate simulation, mutants and
coverage pass. The lock check had nothing to compare in the clone's folder,
which has no locked limits beside it, and was not applicable there; run in
the working tree on the same limits (``signoff run --only lock``) it passes,
as it did in layout-2, where the verdict counted 25 passed.

``make signoff`` exits with an error, as ``scripts/signoff.sh`` passes only
``SIGNOFF PASS`` with every script passing. After the run, the reasons on
the pending rows were rewritten with the causes found below; the rows
themselves (which items are open) are those that the run judged, and
``signoff run --only size`` in the working tree read the new list.

.. list-table::
   :header-rows: 1

   * - Project script
     - Result
   * - scan shift, final netlist (Verilator)
     - pass, 16 chains, 20,869 flops (285 s)
   * - four-state reset simulation, final netlist (Icarus)
     - pass (126 s)
   * - Vt shares and typical leakage
     - SLVT 1.4% (2,477), LVT 12.6% (21,621), RVT 85.9% (146,989) of 171,087
       logic cells; 1.0429 mW (cells 0.1406, macros 0.9023)
   * - clock report, extracted
     - fail: insertion 392.4 ps, skew 69.4 ps, bank 2's clock pin 44.2 ps
       ahead of its read registers
   * - outline, pins, macros, chains
     - pass, 21,921 items
   * - views
     - pass, 14 ports, clock-to-output 1,012.56 ps at SS and 540.797 ps at FF

Why the slew pins are over
--------------------------

All 76 pins lie on three nets where an inverter of a constant drives 30 to
51 loads: the sequencer's unused feedback-tap bits, kept apart from the core
by the synthesis hierarchy. See ``grt-3.rst``, where synthesizing the
sequencer inside the core removes them and brings the cell count under its
bar.

Why the scan inputs miss hold
-----------------------------

The worst endpoint, timed at FF on the routed database with sign-off's
SPEF, and the same path timed on the database of global route (grt-2,
routed again globally with the flow's layer settings, and timed with
global-route parasitics, the kind of estimate that the flow's hold repair
at global route reads):

.. code-block:: text

                                               global route   sign-off SPEF
   launch clock at product_sum[19]/CLK            238.8 ps        199.4 ps
   data arrival at out_beat[219]/SI               302.1 ps        257.7 ps
   capture clock at out_beat[219]/CLK             284.6 ps        255.4 ps
   clock reconvergence pessimism                   -8.0 ps         -6.5 ps
   library hold time                                4.3 ps          5.1 ps
   slack                                          +13.2 ps         -4.3 ps

The path is a scan hop from a register of lane 0's L gain to the egress
beat register beside it. Both clocks run through the trunk from the port;
after it, the launch branch goes down the tree's upper levels
(``clkbuf_0_clk`` to ``clkbuf_3_1_0_clk``), a leaf buffer and clock gate 30
of lane 0, and the capture branch through seven delay buffers
(``delaybuf_41`` to ``_47``) into the register tree. Before routing, the flow
reads buffers that drive long wires slower than the extraction does
(``wire17219`` on the trunk 38.6 ps against 26.9 ps, ``clkbuf_0_clk`` 31.5
against 25.6, the next three levels 16 to 19 against 14 to 17), and the
delay buffers, which drive short wires, about right (12.7 against 12.2).
The launch branch, with more wire, thus arrives 39 ps earlier once routed, the capture branch
29 ps earlier; with the smaller items, the slack moves by 17.5 ps, which the
10 ps margin of the hold repair at global route did not cover. The other two
endpoints (-1.0 ps into factor bank 3's read register, -0.7 ps into the
ingress buffer) are scan hops as well.

A probe on the same database moved the launch leaf buffer of the worst path
(``clkbuf_2_2__f_u_core/g_lane[0].u_gate.gated_clk_30``, BUFx16f, 16 loads)
to a slower Vt, which keeps every wire: to LVT, the worst hold slack went
from -4.34 to -3.32 ps; to RVT, to -1.21 ps; setup (+15.30 ps at SS), hold
at SS and the slew count did not change. Moving the launch leaf of the bank 3
path (BUFx12f, 10 loads) to LVT mended that endpoint. The plan gives the
tree SLVT buffers, so this was a probe only; hold buffers after detailed
routing, or more margin before it, are the other ways.

The tree builder (OpenROAD's ``clock_tree_synthesis``, under the trunk of
``flow/scripts/cts.tcl``) put the clock gates on one tree (``clk``, 331
sinks, the gated registers below them) and the ungated registers on another
(``clk_regs``, 5,025 sinks), and balanced the two with delay buffers by its
own estimate. The latest sinks of the clock report (392.4 ps) are egress
registers behind the same seven delay buffers (``delaybuf_41`` to ``_47``,
then ``clkbuf_regs_0_clk``); the earliest (323.1 ps) are lane 0's, under
``clkbuf_0_clk``. Once routed, the gated side arrives earlier than the
estimate said, so the delay chain sets the insertion delay and the scan
hops from lane registers into egress registers miss hold. The two misses
thus share a cause; this was read from the paths above, the tree stage's
log and the clock report, and not tried.

Hold trial on this database
---------------------------

After the run, ``flow/scripts/eco_hold_trial.tcl`` (not a stage of the
Makefile) tried the other way for hold on a copy of this run's
``5_2_route.odb``, with the SPEF that its ECO stage had extracted:

.. code-block:: text

   # TRIAL/results/asap7/brehat_cfu/base holds copies of 5_2_route.odb and 5_1_grt.sdc
   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/route.mk WORK_HOME=$TRIAL BREHAT_ROOT=$PWD \
     BREHAT_REPORTS=$TRIAL/reports BREHAT_UNITS=x VERILOG_FILES=x \
     DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" NUM_CORES=12 \
     run RUN_SCRIPT=$PWD/flow/scripts/eco_hold_trial.tcl RUN_LOG_NAME_STEM=5_eco_hold_trial \
     BREHAT_ECO_SPEF=$PWD/build/layout/eco-parasitics/parasitics BREHAT_TRIAL_HOLD_MARGIN=3

(``BREHAT_UNITS`` and ``VERILOG_FILES`` are placeholders there: the script
reads a database and synthesizes nothing.)

With a 3 ps margin the hold repair found 19 endpoints and inserted 15 RVT
buffers (17 cells added in all, none moved); before routing, its timer read
hold +3.21 ps at FF with the new nets unrouted, setup unchanged at +15.30 ps.

.. code-block:: text

   routed: hold WNS -4.34 ps, TNS -6.04 ps (fast)
   hold margin 3 ps: cells added 17, moved or resized 0
   repaired, new nets unrouted: hold WNS 3.21 ps, TNS 0.00 ps (fast)
   detailed route attempt 1: DRT-1231 on u_core/u_sequencer/b_bank_index\[0\]\[22\]$_DFF_P_/SE, wires of its cell's nets taken off

The detailed router stopped at about 80% of its first pass (1,474
violations so far, about 30 minutes at 12 threads) with DRT-1231 on the
same pin as the rerouting ECO of layout-2, which had added 331 cells: the
lost access does not follow the number of new cells, and the pin's cell
did not move. The script took the wires off that cell's nets and started the
router again, from the wires it had left. That start's first pass ended
with 3,188 violations (25 minutes), its second with 3,137 (24 minutes),
nearly all spacing on M1 and M2:

.. code-block:: text

   Viol/Layer          M1     M2     M3
   EOL                  0      0      1
   Metal Spacing     1030   2076      8
   Short                0      3     12
   eolKeepOut           0      0      7

and the third pass stopped at once with DRT-1231 on
``u_core/u_factor_store/g_bank[0].read_word[122]$_DFF_P_/SI``, again a pin
that the rerouting ECO of layout-2 had lost. The trial was stopped there by
hand, after about 90 minutes in the router, as it was not converging; it left no
database. The same pins, and the same mix of M1 and M2 spacing (1,034 and
2,093 in layout-2's second start), come back whether 17 or 331 cells are
added, which points at the router's second start on a routed database
rather than at the new cells; a detailed route of the routed database with
no change at all would tell, and was not run.

An earlier start of this trial, beside layout-3's sign-off run, was killed
by the kernel's out-of-memory handler in the router's first pass (the two
together needed more than the 47 GB and the swap file); layout-3's run went
on, and its verdict and figures equal layout-2's.

Brehat-CFU implementation plan
==============================

Brehat-CFU is hardened as one flat block, ``brehat_cfu``, on ASAP7 at a
941 ps clock. We keep it flat because a partition boundary would cut the
direction-bit wires from the column head to the lanes, which are the
tightest nets in the design. This page derives the sizes and margins that
the floorplan, clock and power scripts use.

Size
----

The first synthesis of the full RTL (run place-3, commit 39d924d; Yosys in
the flow, hierarchical, scan flops not yet in) gives these counts. Areas
include the macros of a unit.

.. list-table::
   :header-rows: 1

   * - Instance
     - Cells
     - Area (um2)
   * - ``u_core.g_lane[0..2].u_lane``, each
     - 31,692 to 32,192
     - 3,841 to 3,889
   * - ``u_core.u_head``
     - 19,192
     - 2,300
   * - ``u_core`` own logic (feedback lines, staging, write buffers)
     - 11,531
     - 1,631
   * - ``u_core.u_factor_store``, five fakeram_256x128
     - 7,259
     - 7,761
   * - ``u_core.u_sequencer``
     - 6,725
     - 831
   * - ``u_core.u_vector_store``, two fakeregfile_128x64
     - 268
     - 595
   * - ``u_egress``
     - 12,318
     - 1,545
   * - ``u_ingress``
     - 10,331
     - 1,273
   * - top level, registers, reset synchronizer
     - 833
     - 100
   * - total
     - 164,533
     - 27,655

The estimate was about 52,000 cells. The design holds 20,868 flops, because
every head and lane stage registers its operands, and about 110 twenty-bit
adders a lane, which ASAP7's small cells map to about four cells a bit. The
shell's buffers (a 32-entry completion queue, the four-beat ingress buffer,
the egress packing and skid buffer) add another 23,000.

The planned size was corrected at this first synthesis: about 160,000
cells at ``LANES`` = 3 (164,533 here, 20,868 flops), against the
specification's estimate of about 52,000. Sign-off's limits carry the
corrected figure as a ceiling of twice that, 320,000 cells, since synthesis
settings alone move the count by half. Area recovery is later work; nothing
is cut or padded for the count. Since layout-4 the sequencer is synthesized
inside ``u_core`` (it is no longer kept as a module of its own), so that its
constant feedback-tap bits reach the core's tap multiplexers and are folded
there (trial grt-3 in runs/).

Lane count sets the size. Each lane has three rotation units of 17 and 19
stages of two 20-bit adders, about 32,000 cells here. With three lanes the
design runs one modification every 42 cycles, the rate that the
specification asks for. Two lanes would come nearer the cell estimate but
give at least 60 cycles a modification (120 lane entries over two lanes),
so ``LANES`` stays at 3.

Outline
-------

The floorplan script sizes the core from the synthesized cell area, the
growth of the scan flops, the taps and the macro area at 54% utilization,
with the height 1.2 times the width and a multiple of 2.16 um (eight rows).
For place-3 that gives a core of 214.218 x 257.040 um (55,063 um2) inside a
die of 218.538 x 261.360 um (57,117.1 um2), against about 167 x 200 um that
the 52,000-cell estimate gave. The outline is fixed at RTL freeze and
recorded in the README. Since then flow/config.mk gives it as
``CORE_OUTLINE``, and the floorplan takes it as given rather than deriving
it from the synthesized area, so a synthesis setting no longer moves it;
the outline report still gives the utilization that results. Sign-off's
limits hold the die area between 57,117.0 and 57,117.2 um2, and the
outline check of run layout-12 gives 57,117.1 um2 for its final database.

RTL freeze
----------

The RTL is frozen as it stands at commit 3301af2. That commit made the
reset synchronizer three stages deep, because the sign-off crossings check
found its first stage feeding the port block (``u_egress.m_axis_tvalid``
and 22 more registers); the figures below are from the synthesis of that
RTL. Later RTL changes need a reason from a report, a review or a failing
test, and that reason goes into the commit message.

.. list-table::
   :header-rows: 1

   * - Figure
     - At freeze
   * - ``LANES``
     - 3
   * - synthesized cells
     - 164,571, of which 7 are macros (Yosys, hierarchical, before scan)
   * - synthesized area
     - 27,657.1 um2 by Liberty, of which 7,584.2 um2 are macros; the
       floorplan script counts 20,224.6 um2 of logic cells from their LEF
       outlines, plus 1,521.4 um2 for the 20,869 scan flops
   * - core at 54% utilization
     - 214.218 x 257.040 um, 55,062.6 um2
   * - die
     - 218.538 x 261.360 um, 57,117.1 um2

Since layout-4 the floorplan script takes this outline as given
(``CORE_OUTLINE`` in flow/config.mk), so that neither an RTL change nor a
synthesis setting moves it; the floorplan check holds it to the frozen size
and an aspect of 1.2 and reports the utilization that results (53.30%
after the floorplan and 54.60% routed in run layout-12, with the sequencer
synthesized inside the core).

.. list-table::
   :header-rows: 1

   * - Region
     - Placement
     - Reason
   * - factor banks
     - a row along the north edge, flush with it, unrotated, with a channel
       of about 12 um on each bank's pin side (west)
     - the banks block M1 to M4 only, so egress pins cross them on M5 to M7
   * - register files
     - west edge below the bank row, mirrored so the pins face east
     - the ingress writes them and the head and lanes read column 0
   * - ingress, reset synchronizer
     - southwest
     - next to ``s_axis_*``, ``clk`` and ``rst_n``
   * - head and lanes
     - planned as horizontal bands below the banks, stage order west to
       east, the head between lanes; placed freely (below)
     - the direction bits travel a short way north or south
   * - gain compensation, write buffers
     - east end, under the banks' channels
     - short write paths to the banks

The head and lanes are not placed in bands: the layout has no region or
guide for them, and the placer spreads them. On layout-4's placement
(``3_place.odb``, commit f1c745c), measured by the placed database's cell
locations and the half-perimeter of each net that the head drives into a
lane (``scripts/unit_spread.tcl``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - x mean, spread (5% to 95%), um
     - y mean, spread (5% to 95%), um
   * - lane 0
     - 31,525
     - 144.9, 27.6 to 211.3
     - 111.7, 20.0 to 244.1
   * - head
     - 18,938
     - 157.4, 38.9 to 198.0
     - 111.9, 45.4 to 213.8
   * - lane 1
     - 31,508
     - 142.3, 47.6 to 211.8
     - 84.4, 18.4 to 182.0
   * - lane 2
     - 31,453
     - 114.2, 37.2 to 176.5
     - 55.9, 7.8 to 137.4

The 340 nets from the head into the lanes (the direction bits and their
copies) have a half-perimeter of 14.6 um on average, 11.5 um at the median,
45.4 um at the 95th percentile and 70.8 um at most: the placer keeps each
lane stage next to the head stage that steers it, across units, which a
band of about 33 um a lane would not allow for lanes two bands from the
head. Placement met setup (+0.7 ps, placement parasitics). A trial with the
head and the three lanes in inclusive regions stacked below the bank row
(bands of 20 to 34 um, 60% density; ``flow/scripts/unit_regions_trial.tcl``,
not in the flow) stopped in the first global placement
with GPL-0301 (the placer reported 250.6% utilization and 5,072 um2 of
fixed instances for the first region); its cause was not found and the trial
was not pursued, so free placement stands without a measured comparison.
The clock gates are split by location in the tree stage
(``flow/scripts/cts.tcl``), so each gated branch drives a group of about
48 nearby registers whatever the units' spread.

Pins are placed per edge by script: ``clk`` and ``rst_n`` at the southwest
corner, ``s_axis_*`` on the west edge, ``m_axis_*`` on the north edge and
``scan_*`` on the south edge. Signals route on M2 to M7, and M8 and M9 carry
only power.

Timing budgets
--------------

The slow corner is SS at 0.63 V and 100 C, with 5% OCV on cells and nets
and 10% on the macros, whose views are typical only. Setup uncertainty is
28 ps and hold uncertainty 8 ps.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - head stage: register, 20-bit sign-steered add, register
     - 941 - 28 = 913 ps less clock-to-output and setup
   * - far bank read: access, wire, bank read register
     - 218 ps x 1.1 = 240 ps of access; the bank multiplexer is in the next
       stage
   * - ingress input, 376 ps outside
     - 941 - 376 - 28 = 537 ps to the boundary register
   * - egress output, 470 ps outside
     - 941 - 470 - 28 = 443 ps from the boundary register
   * - ``m_axis_tready``
     - 443 ps into the skid buffer's registers only

In run layout-12 every path met timing at sign-off. The worst setup slack
was +7.1 ps in the functional mode at SS (inside the egress, into its beat
register ``u_egress/out_beat[173]``), the worst hold slack +13.8 ps at FF
(from the ingress into the write data of register file 0), and the egress
outputs kept +10.6 ps at SS (``u_egress/out_beat[226]`` to
``m_axis_tdata[226]``).

Figures that rest on the macros' typical-only views are estimates.

Timing exceptions
-----------------

The constraints (flow/constraints/brehat_cfu.sdc) hold these exceptions
within ``clk``:

``set_false_path -setup -from [get_ports scan_en]``, in the flow's own mode
only. ``scan_en`` changes only in test, while ``clk`` runs at the 10 ns
shift period, so its paths need 10 ns, not 941 ps, and the exception keeps
the flow from repairing them at the functional period. Neither sign-off
mode times them, since each holds ``scan_en`` by case analysis (0 in
``func``, 1 in ``shift``). ``scripts/scan_enable_timing.tcl`` times them
instead. It loads the final layout at SS or FF with the extracted
parasitics, applies the ``shift`` constraints, releases ``scan_en`` from the
case analysis and times every path from it (21,719 endpoints in run
layout-12), with the 4 ns input delay of the shift mode. In run layout-12
the worst setup slack was +5,079.1 ps at SS and the worst hold slack
+151.6 ps at FF, so no path from ``scan_en`` fails at the shift period. The
script fails where the setup or hold slack is negative (seen once each,
with the setup bar at 100 ps and the hold bar at 300 ps) and where an SE
pin switches later than the bound of the scan enable tree below, which run
layout-11 missed and run layout-12 meets. The script runs in
``scripts/signoff.sh``.

``set_max_delay -ignore_clock_latency`` one period and
``set_false_path -hold`` from ``rst_n``: the port is asynchronous to ``clk``
and its only load is the first stage of the three-stage reset synchronizer
(``cfu_reset_sync``), whose later stages resolve a metastable first stage;
a hold check against ``clk`` has no meaning for an asynchronous input. The
one-period bound keeps the wire from the port to that stage short.

Clock
-----

``clk`` enters at the southwest corner. Insertion delay, from the ``clk``
port to every register and macro clock pin at SS with extracted parasitics,
must stay within 350 ps, and skew within 80 ps. The floor, with ideally
repeated wire from the port to the farthest register, is about 300 ps
(run cts-6), so there is little room for a tree that pads its
branches.

The tree is built by ``flow/scripts/clock_top.tcl`` rather than by the tree
builder, whose own balancing of the gated branches left those far from the
port last (408.9 ps and 92.8 ps of skew in layout-6). The structure:

* A trunk of SLVT BUFx16f from the port to the middle of the branch roots,
  with its first buffer at the port and the others at most 90 um apart,
  then one BUFx16f for each quarter of the die.
* A quad tree of BUFx12f of three levels to an 8 x 8 grid of cells, each
  cell's roots shared among taps of at most eight. The trunk and the quad
  tree carry a rule of double spacing.
* Branch roots that drive their registers directly: the clock gates, split
  in the tree script into clones of about 24 registers each (every gate of
  more than 24, and any group wider than 40 um), a BUFx12f for each group of
  about 24 ungated registers, and a BUFx4 for each macro's clock pins, since
  a macro can be written while the gate of its read registers is off.
* A balance by the timer after the tree: each root takes the drive and Vt
  of its own function that brings the mean arrival of its registers nearest
  the median of the roots, in two passes, among the masters that keep every
  clock pin of its branch within 66 ps at SS (about 52 ps at the typical
  corner, where sign-off holds clock-pin slew to 60 ps). No cell is added.

Chosen by arrival alone, the balance gave early branches weak drives, and
232 clock pins slewed past 60 ps at the typical corner (worst 70.8 ps,
recorded with run layout-8 as the likely cause of its failed ``clocks``
check). With the bound, and gates split from 25 registers on (a gate of
32 registers over 37.7 um slewed to 63 ps even as ICGx5 SLVT), the tree of
run layout-12, like that of layout-11, had none of its 20,876 clock pins
over 60 ps at the typical corner at the tree stage (worst 49.0 ps), and
47.2 ps of skew at SS. That is the reason for the RVT and LVT roots: a
slower Vt delays an early branch without the slew of a weaker drive.

At the tree on layout-6's placement this gave registers at 281.6 to
332.3 ps (skew 50.7 ps, mean 312.6 ps) and macro clock pins within 9 ps of
their read registers (run cts-7). The clock gates start as LVT and
the buffers as SLVT; the balance moves some of each to other Vts.

On the final database of run layout-12 (flow of commit cf8beca, sign-off at
commit dc5c5cf), with extracted parasitics, ``scripts/clock_report.tcl``
gave these register arrivals:

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers (ps)
     - Mean (ps)
     - Skew (ps)
     - Macro clock pins to their read registers
   * - SS
     - 275.9 to 336.9
     - 308.1
     - 61.0
     - within 25.7 ps (bank 3, early)
   * - FF
     - 196.9 to 249.5
     - 219.8
     - 52.7
     - within 24.7 ps (bank 3, early)

The insertion delay at SS is 13.1 ps inside the specification's 350 ps.
The skew is 13.8 ps over the 47.2 ps that the tree stage estimated with
placement parasitics and 19.0 ps inside the specification's 80 ps. In run
layout-12 sign-off's ``clocks`` check passed, with no register clock pin
over 60 ps at the typical corner (worst 54.5 ps).

Scan enable tree
----------------

``scan_en`` drives the SE pin of all 20,869 scan flops and of the clock
gates, and the macro enable logic. Left to the flow, the timing-driven
global placement buffers this net with its own repair as a chain. On the
placement of commit e405752 that was 506 buffers, mostly BUFx5 RVT, up to 37
deep, and the last scan enable switched 5,612.9 ps after the port at SS.
That leaves little of the 10 ns shift period once the 4 ns input delay of
the shift mode is counted. We want every SE pin to switch within 1 ns of
the port at SS, a tenth of the shift period.

``flow/scripts/scan_enable_tree.tcl`` therefore rebuilds the net after
global placement, before the resizer's repair (``PRE_RESIZE_TCL``). It
takes out every buffer behind the port, finds the loads, and groups them by
recursive bisection, each cut across the wider side of the group. Each group
gets a buffer at its centroid, and the buffers of one level are grouped the
same way for the next, up to a single root. The port sits at the southwest
corner, about 230 um from the root, so a trunk of repeaters at most 60 um
apart joins them, starting with a buffer at the pin. Detailed placement then
legalizes the buffers with the other cells, moving them by 0.7 um at the
median and 2.5 um at most. On the placement of commit 8f6fd94 the tree was:

.. list-table::
   :header-rows: 1

   * - Level
     - Buffers
     - Cell
     - Loads of each
   * - trunk, from the ``scan_en`` pin
     - 4
     - BUFx16f RVT
     - the next buffer
   * - root
     - 1
     - BUFx16f RVT
     - 2
   * - third branch level
     - 2
     - BUFx16f RVT
     - 4 to 5
   * - second branch level
     - 9
     - BUFx16f RVT
     - 7 to 8
   * - first branch level
     - 67
     - BUFx16f RVT
     - 7 to 8 leaves
   * - leaves
     - 522
     - BUFx12f RVT
     - 39 to 40 scan flops
   * - side leaves
     - 10
     - BUFx12f RVT
     - 7 to 8 clock gates or macro enable gates (73 in all)

Every SE pin sits behind nine buffers. On that placement, with placement
parasitics, ``scripts/scan_enable_timing.tcl`` gave SE arrivals at SS
between 492.9 and 572.3 ps after the port (late analysis), and 409.7 ps at
the earliest (early analysis). The worst slew on the tree was 129.3 ps, at
a second-level branch input. The tree has 615 buffers where the chain had
506. The trunk and the eight loads a branch came in after a first version
with neither, on the placement of commit 254f20f, left 282.5 ps of slew at
the root's input and up to 185.1 ps at the branch inputs.

The net of the port and the nets of the tree are marked dont_touch, so
that neither the resizer's repair nor the timing repair buffers or resizes
them again. The ten side leaves stay free, because the tree stage clones
clock gates onto the SE net of the original gate, and timing repair may
clone a macro enable gate. OpenDB refuses to connect a pin to a dont_touch
net, so either would stop the flow there.

The clones spread a side leaf's gates over the die: in the tree stage of
run layout-11, 676 clock gate SE pins over 210 x 245 um hung on
``scan_en_side_0``. Left free, that net was buffered by the tree stage's
``repair_design`` as a chain of seven BUFx24 in series, the last of which
drove 28 gates over 38 x 90 um. So once the clones are made, the tree stage
(``flow/scripts/cts.tcl``) gives the clock gates' SE pins of each side leaf
with more than 16 gates a tree of their own, built as above: leaves of at
most 12 pins, any leaf wider than 40 um (half perimeter) halved again, each
a BUFx12f at its centroid, and BUFx16f branches of at most 8 up to the side
leaf's buffer. Their nets are dont_touch; the side leaves' own nets, with
the macro enable logic, stay free. In run layout-12 that gave 99 leaves
under 13 and 2 branches below ``scan_en_side_0``, 7 leaves below
``scan_en_side_8`` and 6 below ``scan_en_side_9``, and 742 buffers on the
tree. The later stages leave the dont_touch nets alone for these reasons:

* ``repair_design``, in the tree stage, at global route and in the ECO,
  skips a dont_touch net entirely.
* Setup repair never sees the tree, because the flow's constraints take
  setup paths from ``scan_en`` out of timing at the functional period.
* Hold repair buffers only nets that are not dont_touch. The hold slack
  from ``scan_en`` at FF was +225.0 ps with placement parasitics (run
  place-8) and +151.6 ps on the final database of run layout-12, so it has
  no reason to try.

A tree buffer can still change master in the ECO's Vt and slew swaps,
since only the nets, not the instances, are dont_touch. A slew or
capacitance miss on a tree net would not be repaired by the flow.

After route the 1 ns target is met on the final database of run layout-12,
which has these subtrees, and was missed on that of run layout-11, which
had the chain. ``scripts/scan_enable_timing.tcl`` gave, with extracted
parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - layout-11 (commit 5485b3d's script)
     - layout-12 (sign-off at commit dc5c5cf)
   * - buffers on the tree / between the port and an SE pin
     - 632 (531 BUFx12f, 83 BUFx16f, 18 BUFx24) / 9 to 16
     - 742 (644 BUFx12f, 98 BUFx16f) / 9 to 12
   * - SE pins (21,710) switch after the port, SS
     - 445.2 to 1,311.9 ps
     - 453.6 to 752.2 ps
   * - the same at FF
     - 253.8 to 904.6 ps
     - 260.7 to 481.3 ps
   * - worst slew on the tree, SS
     - 262.2 ps, at the 28 gates below the chain
     - 178.5 ps, at a first-level branch input below ``scan_en_side_0``

All tree buffers are RVT. Setup and hold from ``scan_en`` pass at both
corners in both runs (Timing exceptions). Run layout-12 then passed the
full sign-off of ``make signoff`` at commit dc5c5cf, every project script
included, so the ``scan-enable`` step that failed on layout-11 now passes
at SS and at FF.

Power
-----

The grid has M1 and M2 rails, M5 and M6 straps, M7 straps only where they
stack to M8, and M8 and M9 straps with block pins on M9. A macro grid on M5
joins each bank's M4 rails. The static drop must stay within 3% per rail,
counting 4 mW for each bank and 2 mW for each register file.

In run layout-12 the block drew 138.83 mW on the workload at the typical
corner. The macros' share, 50.95 mW, is an estimate, since it is what
their typical-only views give plus the 4 and 2 mW above. At that power, with
each net fed as an ideal supply over its ten M9 pin straps, the static
drop was 2.02% on ``VDD`` (14.1 mV of 0.7 V) and 1.34% on ``VSS``
(9.37 mV), both worst at register file 1 on the west edge.

Vt mix
------

SLVT must stay at or below 35% of cells and RVT at or above 30%, counted
over logic cells without taps and fill. Registers, hold and delay buffers
and non-critical control are RVT, the datapath LVT, and SLVT is used in the
clock tree and where a path fails without it. We expected registers alone
to be about 28% of cells, so the RVT floor was to depend on the hold
buffers staying RVT.

On the final database of run layout-12, after the ECO's Vt swaps, SLVT was
693 cells (0.4%), LVT 22,225 (13.4%) and RVT 142,567 (86.2%) of 165,485
logic cells (``scripts/vt_leakage.tcl``). The 20,869 registers came to
12.6% of those cells, well under the 28% planned.

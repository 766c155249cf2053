Integration notes
=================

Brehat-CFU is one flat hard block, ``brehat_cfu``, with one clock. The SoC
carries four instances, one for each 100 MHz carrier. This page lists what
the chip integration has to provide around each instance.

Clock and reset
---------------

* ``clk`` is the core clock, 941 ps, and enters at the southwest corner,
  where the baseband clock spine ends. The specification allows at most
  350 ps of insertion delay inside the block, from the pin, for balancing
  with the neighbours, and 80 ps of skew. The clock tree is built by
  script (``flow/scripts/clock_top.tcl``). In run layout-12 (flow of commit
  cf8beca, sign-off at commit dc5c5cf, ``scripts/clock_report.tcl`` on the
  final database with extracted parasitics, late arrivals with OCV) the
  register arrivals were:

  .. list-table::
     :header-rows: 1

     * - Corner
       - Earliest (ps)
       - Mean (ps)
       - Latest, the insertion delay (ps)
       - Skew (ps)
       - Macro clock pins to their read registers
     * - SS
       - 275.9
       - 308.1
       - 336.9
       - 61.0
       - within 25.7 ps (bank 3, early)
     * - FF
       - 196.9
       - 219.8
       - 249.5
       - 52.7
       - within 24.7 ps (bank 3, early)

  The chip balances its tree against the mean, 308.1 ps at SS and 219.8 ps
  at FF. At SS the five factor banks' clock pins arrive 1.3 to 25.7 ps ahead
  of their read registers and the two register files' 1.9 to 10.6 ps after
  them. In the same run sign-off's ``clocks`` check passed, and its worst
  register clock pin slewed 54.5 ps at the typical corner (60 ps allowed).
  Sign-off reported a mean arrival of its own, 283.9 ps at SS and 203.2 ps
  at FF, and the 438 registers on port paths were within 13.2 ps of it at
  every corner. The views' constraints count the port budgets from the
  register nearest that mean, not from the late-arrival mean of the table.
* ``rst_n`` is asynchronous and synchronized inside by three stages, so the
  block resets at the third edge of ``clk`` after ``rst_n`` falls and leaves
  reset at the third edge after it rises. ``rst_n`` must stay low for at
  least three rising edges of ``clk`` (Reset sequence). The channel
  predictor's and the weight engine's AXI4-Stream interfaces must be reset
  by the same signal, as ARESETn resets AXI4-Stream, because a factor cut in
  mid-packet by a reset has no ``tlast``.
* After reset every subband is invalid. Software loads all 32 factors before
  the first pair.

Reset sequence
--------------

Every reset inside the block is synchronous. ``rst_n`` feeds only the
three-stage synchronizer ``cfu_reset_sync``, and the registers that have a
reset take it from the third stage on an edge of ``clk``. The clock must
therefore run while ``rst_n`` is low, and the block does not reset without
it. ``rst_n`` must stay low for at least three rising edges of ``clk``, so
that the ports are blocked before the predictor and the weight engine leave
the reset that they share with the block. With a shorter reset they leave it
at edge 2 or 3, but beats can still pass at edges 2 and 3, because the ports
are blocked only after edge 3 (table below). An ingress beat taken then is
lost when the logic resets at edge 4, and a weight engine already out of
reset receives the rest of a factor without its start. The synchronized
reset lasts as many cycles as edges saw ``rst_n`` low, and three cycles also
clear the sequencer's pipeline before it reads its history with indexes that
have no reset. The banks and register files are not reset and keep undefined
contents, and datapath registers have no reset.

We count edges of ``clk`` from the first that samples ``rst_n`` low (edge 1)
and from the first that samples it high again (release edge 1). The table
gives the state after each edge, for a reset longer than three edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Synchronizer after the edge
     - Ports
     - Registers with a reset
   * - 1
     - first stage set
     - running
     - running
   * - 2
     - two stages set
     - running
     - running
   * - 3
     - all three set, reset asserted
     - handshakes blocked
     - running
   * - 4
     - all three set
     - handshakes blocked
     - at their reset values
   * - release 1
     - first stage clear
     - handshakes blocked
     - in reset
   * - release 2
     - two stages clear
     - handshakes blocked
     - in reset
   * - release 3
     - all three clear, reset released
     - handshakes blocked
     - in reset, for the last edge
   * - release 4
     - all three clear
     - running
     - running

The ports are blocked from the second stage, so they close one edge ahead of
the logic and open at the same edge as it, and no beat is taken or offered
while the logic behind a port is in reset. Gated registers see the reset
too, because it is ORed into the enable of every clock gate.

.. list-table::
   :header-rows: 1

   * - Port
     - In reset
     - After reset
   * - ``s_axis_tready``
     - low from edge 3
     - high from release edge 4, since the ingress buffer is empty
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``
     - ignored
     - taken by the usual handshake
   * - ``m_axis_tvalid``
     - low from edge 3
     - low until the first response
   * - ``m_axis_tlast``, ``m_axis_tuser``
     - zero from edge 3
     - zero until the first beat
   * - ``m_axis_tdata``
     - not reset, holds its last value (unknown after power-up)
     - valid with the first beat
   * - ``m_axis_tready``
     - ignored, since the skid buffer is in reset
     - feeds the skid buffer's registers only
   * - ``scan_en``
     - must be low
     - low in functional mode
   * - ``scan_in``
     - ignored while ``scan_en`` is low
     - ignored while ``scan_en`` is low
   * - ``scan_out``
     - the inverted output of each chain's last flop, of no function
     - the same

``scan_en`` must stay low from edge 1 to release edge 4. With it high every
flop, the synchronizer's included, takes its scan input in place of its data
input, so the reset does not act.

Ports
-----

The die is 218.538 x 261.360 um, fixed at RTL freeze, with the core
2.16 um inside each edge. The pin placement step puts each port group in a
span of its edge (``flow/scripts/pins.tcl``). Spans and pin positions are
given from the west end of the north and south edges and from the south end
of the west edge. The pin placer may use M4 and M6 on the west edge and M5
on the north and south edges (``IO_PLACER_H`` and ``IO_PLACER_V`` in
``flow/config.mk``). The pin layers and positions in the table are those of
the LEF of run layout-12. Its pins are the same as in runs layout-11 and
layout-10.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Span
     - Pins in run layout-12 (um)
     - Pin layers
     - Budget outside the block
   * - ``s_axis_*``
     - west
     - from 5.0 um to 1 um below the lower register file
     - 82.5 to 95.0
     - M4
     - 376 ps input and output delay; the predictor abuts
   * - ``m_axis_*``
     - north
     - 2.5 um in from either end
     - 74.7 to 114.1
     - M5
     - 470 ps; the weight engine sits across the baseband, 10 fF load
   * - ``scan_*``
     - south
     - from 5.0 um to 2.5 um short of the east end
     - 5.0 to 199.7
     - M5
     - 40% of the period
   * - ``clk``, ``rst_n``
     - southwest corner, on the west edge
     - 2.5 to 4.5 um
     - 4.4 (``clk``), 4.5 (``rst_n``)
     - M6
     - driven by BUFx4_ASAP7_75t_R or stronger

The register files are flush with the west edge of the core, and the ingress
span stops below them so that no pin faces a macro. The factor banks are
flush with the north edge of the core and block M1 to M4 only, so the egress
wires cross them on M5 to M7. Signals route on M2 to M7 inside the block,
and M8 and M9 carry the supply only.

Every functional port is registered inside the block. ``m_axis_tready`` only
feeds the skid buffer's registers.

Test
----

``scan_en`` must be held low in functional mode. In scan shift, at 10 ns,
the 16 chains run from ``scan_in[n]`` to ``scan_out[n]``; the chain order is
written by the tree stage as ``scan_chains.txt`` beside the clock-tree
database (``build/layout/results/asap7/brehat_cfu/base``).
Every link of a chain inverts, because the ASAP7 scan flop has only an
inverted output, so a chain of odd length inverts from ``scan_in`` to
``scan_out``. The chain file lists the flops of each chain in shift order.

Every register is on a chain. After the floorplan each DFFHQN is rebuilt as
the SDFH of the same drive and Vt with its SE pin on ``scan_en``
(``flow/scripts/scan_replace.tcl``), and a register without a scan twin
stops the flow. The chains are stitched after the first global placement
(``flow/scripts/scan_stitch.tcl``), as many as ``SCAN_CHAINS`` in
``flow/config.mk``. The flops are sorted by their x position and cut into
16 stripes of equal count, so chain lengths differ by one flop at most. Each
chain runs up the west half of its stripe and down the east half, which puts
both of its ends near the scan pins on the south edge. No chain ends on the
first stage of the reset synchronizer, whose output would otherwise reach a
port.

Once the clock tree is built, the tree stage orders each chain again
(``flow/scripts/scan_reorder.tcl``). A chain keeps its flops and both ends,
and its inside is cut into runs of 48 flops along the stitch. Each run is
ordered by clock branch root, the root with the latest mean arrival first,
so a hop inside a run either stays on one root or goes to an earlier one. A
hop from an early branch into a late one, which needs hold buffers at FF,
is then left only between runs.

Shift runs on ``clk`` at 10 ns (100 MHz). ``scan_en`` is the test enable of
every clock gate and forces the SRAM chip enables off, so all registers shift
and the banks and register files are left alone. The shift mode of the
constraints holds ``scan_en`` at 1 by case analysis. It gives ``scan_in``
and every other data input an input delay of 0 to 4 ns, and ``scan_out`` and
every other output an output delay of 0 to 4 ns (40% of the period), counted
from the block's mean clock arrival. The functional mode holds ``scan_en``
at 0.

In run layout-12 the 16 chains hold all 20,869 registers.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops in each
     - ``scan_in`` to ``scan_out``
   * - 0, 1, 2, 4, 5, 7, 8, 10, 11, 13, 14
     - 1,304
     - not inverted
   * - 3, 6, 9, 12, 15
     - 1,305
     - inverted

A full load takes 1,305 shift cycles, 13.05 us at 100 MHz.
``scripts/scan_shift.sh`` shifted 2,626 cycles through the final netlist of
run layout-12, in a simulation without delays, and found no error on any
chain or flop. Sign-off's shift mode at 10 ns passed with +5,539.6 ps of
setup slack at SS (an egress output, ``m_axis_tdata[226]``) and +13.8 ps of
hold slack at FF.

The switching of ``scan_en`` is timed apart from sign-off (see What was not
checked). ``scripts/scan_enable_timing.tcl`` releases it from the case
analysis and times every path from it at the shift period, on the final
database with extracted parasitics and the 4 ns input delay of the shift
mode, at SS and at FF. It also gives the time at which each SE pin switches
after the port, which the implementation plan bounds to 1 ns (Scan enable
tree). In the sign-off of run layout-12 (commit dc5c5cf) the script gave
these figures on the final database:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - endpoints reached from ``scan_en``
     - 21,719
     - 21,719
   * - worst setup slack
     - +5,079.1 ps
     - +5,413.6 ps
   * - worst hold slack
     - +309.2 ps
     - +151.6 ps
   * - SE pins (21,710) switch after the port
     - 453.6 to 752.2 ps
     - 260.7 to 481.3 ps
   * - worst slew on the tree
     - 178.5 ps
     - 169.4 ps

Setup and hold from ``scan_en`` pass at both corners. The test program must
therefore switch ``scan_en`` within the 4 ns input delay of the shift mode.

Every SE pin switches within the 1 ns bound at both corners, and the script
passed at SS and at FF in that sign-off. Run layout-11 missed the bound at
SS, where the SE pins of 28 clock gates on one side leaf of the tree
switched up to 1,311.9 ps after the port (implementation plan, Scan enable
tree). The flow now gives those pins a tree of their own.

Vt shares and leakage
---------------------

The table gives the Vt shares and the leakage at the typical corner at the
first timing closure, run layout-4 (commit 5f6c38d, setup and hold passed
at sign-off in both modes), and in the latest full run, run layout-12
(signed off at commit dc5c5cf, after the Vt swaps of the ECO).
Both columns come from ``scripts/vt_leakage.tcl`` on the run's final
database and count logic cells without taps and fill. The macros' leakage
is an estimate from their typical-only views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run layout-4
     - Run layout-12
   * - logic cells
     - 173,272
     - 165,485
   * - SLVT (at most 35%)
     - 2,409, 1.4%
     - 693, 0.4%
   * - LVT
     - 22,702, 13.1%
     - 22,225, 13.4%
   * - RVT (at least 30%)
     - 148,161, 85.5%
     - 142,567, 86.2%
   * - leakage of the cells
     - 0.1406 mW
     - 0.0577 mW
   * - leakage of the macros (estimate)
     - 0.9023 mW
     - 0.9023 mW
   * - total leakage at the typical corner
     - 1.0429 mW
     - 0.9600 mW

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its pins are the M9
straps of its grid (``flow/scripts/pdn.tcl``), which run north to south over
the whole core, and the chip's grid lands on them. The exact strap positions
are the ``VDD`` and ``VSS`` shapes of the LEF. In run layout-12, as in
runs layout-11 and layout-10, there are ten of each, 1.6 um wide and
running from y = 2.151 um to 259.209 um, with the westmost ``VSS`` strap at
x = 6.288 um and the westmost ``VDD`` strap at x = 9.488 um. The
specification holds the static drop inside the block to 3% of the supply,
so the chip's grid must leave the rest of its budget for its own drop.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - ``VDD`` to ``VSS`` (um)
     - Offset in pdn.tcl (um)
   * - M1, M2
     - rails along the cell rows
     - 0.018
     - the rows
     -
     -
   * - M5
     - vertical
     - 0.12
     - 2.16
     - 0.072
     - 1.5
   * - M6
     - horizontal
     - 0.288
     - 4.32
     - 0.096
     - 1.504
   * - M7
     - vertical, under the M9 straps only
     - 0.544
     - 21.6
     - 2.656
     - 5.456
   * - M8
     - horizontal
     - 1.6
     - 21.6
     - 1.6
     - 5.4
   * - M9
     - vertical, the block's pins
     - 1.6
     - 21.6
     - 1.6
     - 4.928

Each pitch holds one ``VDD`` and one ``VSS`` strap. M7 carries signals, so
it has straps only where the stack from M6 to M9 needs them. Over each bank
and register file, M5 straps of 0.12 um at a 2.16 um pitch join the macro's
M4 supply rails to the M6 straps.

Sign-off measures power on the workload, a gate-level simulation of the
final netlist in the functional mode with ``clk`` at 941 ps, at the typical
corner with extracted parasitics. Glitches are left out, since the
simulation has no cell delays. Each factor bank counts 4 mW and each
register file 2 mW on top of what its typical-only view gives, so the macro
power and the drop are estimates. The static drop is solved at that power
and the typical supply of 0.7 V, with each net fed over the whole length of
its ten M9 pin straps as an ideal supply.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run layout-12
   * - power on the workload
     - 138.83 mW
   * - macros (estimate)
     - 50.95 mW, about 7.05 mW for each bank and 7.85 mW for each register
       file
   * - combinational, sequential and clock network
     - 40.55, 34.56 and 12.77 mW
   * - leakage within the total
     - 0.96 mW
   * - static drop on ``VDD``
     - 2.02% (14.1 mV), worst at register file 1 (x = 6.34 um, y = 112.9 um)
   * - static drop on ``VSS``
     - 1.34% (9.37 mV), at the same register file

The drop holds only if the chip's grid feeds every M9 strap along its
length. A grid that lands on fewer straps or on part of their length was
not analysed.

Views
-----

``make views`` writes the hand-off views of the final layout into
``build/views``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``brehat_cfu.gds``
     - layout; the platform ships no layout for the two macros, so the
       stream holds them as empty cells
   * - ``brehat_cfu.lef``
     - abstract, signal pins on M4 to M6, supply pins on M9
   * - ``brehat_cfu_ss.lib``, ``brehat_cfu_ff.lib``
     - timing models at SS and FF, each written in a session with its corner
       alone and from constraints without input drivers, so the top counts
       its own drivers once
   * - ``brehat_cfu.v``
     - final netlist, without fill and tap cells
   * - ``brehat_cfu.spef``
     - extracted parasitics
   * - ``brehat_cfu.func.sdc``, ``brehat_cfu.shift.sdc``
     - the constraints of each mode as timed, with the port budgets counted
       from the register nearest the block's mean clock arrival
       (``-reference_pin``)

The timing models carry the block's clock latency inside them, so the top
balances its tree against the latency that the views give.

``scripts/port_timing.py`` reads both models and lists, for each port group,
the worst setup, hold and clock-to-output at SS and FF beside the budget
outside the block (``--rst`` prints the table in this page's format). Setup
and hold are the largest entries of their tables, and clock-to-output is
read at the load of the constraints (10 fF on ``m_axis_*``, 4 fF
elsewhere). The arcs count from the clock edge at the ``clk`` pin, while the
budgets count from the registers' mean clock arrival, so the script takes
that mean (``--latency``, from ``scripts/clock_report.tcl``) and gives the
margin left with the chip's clock at the block's pin that much ahead of the
block's registers. The script applies one latency to both corners, so we
run it once with each corner's mean and take that corner's margins
(``--corner ss`` or ``--corner ff``). It fails when a margin of that corner
is negative, or below ``--min-margin`` when one is given.
``scripts/signoff.sh`` runs it at both corners, each with the mean that
``scripts/clock_report.tcl`` gave at that corner.

Port timing of run layout-12
----------------------------

From the views of run layout-12, by
``python3 scripts/port_timing.py --rst --latency 308.1 build/views`` for
all but the last column and the same with ``--corner ff --latency 219.8``
for the margins at FF, each the mean register arrival of that run at its
corner (Clock and reset). Both passed.
Times are in ps. The arcs count from the ``clk`` pin and include the
block's insertion delay, and the margins assume the chip's clock at the pin
that mean ahead of the block's registers, as the budgets do. ``scan_en``
has no arcs in the functional models.

.. list-table::
   :header-rows: 1

   * - Group
     - Dir
     - Period
     - Outside
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
     - Clk-to-out SS
     - Clk-to-out FF
     - Margin SS
     - Margin FF
   * - ``s_axis_*`` inputs
     - in
     - 941
     - 376
     - -55.8
     - -95.5
     - 165.6
     - 148.0
     -
     -
     - 284.7
     - 412.7
   * - ``s_axis_tready``
     - out
     - 941
     - 376
     -
     -
     -
     -
     - 479.2
     - 300.9
     - 365.9
     - 455.9
   * - ``m_axis_*`` outputs
     - out
     - 941
     - 470
     -
     -
     -
     -
     - 709.6
     - 412.4
     - 41.5
     - 250.4
   * - ``m_axis_tready``
     - in
     - 941
     - 470
     - 67.5
     - 40.0
     - 129.8
     - 113.1
     -
     -
     - 67.4
     - 183.2
   * - ``scan_in``
     - in
     - 10000
     - 4000
     - -89.1
     - -106.1
     - 163.4
     - 146.3
     -
     -
     - 5753.0
     - 5858.3
   * - ``scan_en``
     - in
     - 10000
     - 4000
     -
     -
     -
     -
     -
     -
     -
     -
   * - ``scan_out``
     - out
     - 10000
     - 4000
     -
     -
     -
     -
     - 495.9
     - 302.5
     - 5784.2
     - 5889.3
   * - ``rst_n``
     - in
     - 941
     - 376.4
     - -76.1
     - -99.9
     -
     -
     -
     -
     - 304.6
     - 416.7

The egress outputs at SS leave the least, 41.5 ps. In run layout-12
sign-off timed the same budget inside the block, from the register nearest
its own mean, at +10.6 ps (``u_egress/out_beat[226]`` to
``m_axis_tdata[226]``, functional mode at SS).

What the views leave out
------------------------

* The views hold no scan chain order. ``make views`` does not copy
  ``scan_chains.txt``, so the test team takes it from the tree stage's
  results. The copy beside the placed database gives the order before the
  tree stage reordered the chains and no longer fits the final netlist.
* There is no timing model of the shift mode. Both models are written with
  the functional constraints, in which ``scan_en`` is held at 0. The models
  of run layout-12 have setup and hold arcs for ``scan_in`` but none for
  ``scan_en``. Only the constraints of the shift mode are written.
* There is no typical corner. The models are at SS and FF, and both are
  timed with the one SPEF of the final stage. The macros have one typical
  view for both corners, so the two models differ by the standard cells'
  corner only.
* The timing models carry no power or leakage data.
* The abstract leaves no room over the block. It is written with
  ``-bloat_occupied_layers``, which covers each layer that holds a shape
  with one obstruction the size of the block. The supply grid reaches M9,
  so the chip cannot route over the block on any metal layer.

What was not checked
--------------------

* Neither sign-off mode times the switching of ``scan_en``, whose net
  reaches every scan flop, clock gate and SRAM enable, since each holds it
  by case analysis. ``scripts/scan_enable_timing.tcl`` times it at the shift
  period instead, in ``scripts/signoff.sh`` (implementation plan, Timing
  exceptions), with the result given under Test.
* ``scripts/check_views.py`` compares the ports of the netlist, the LEF and
  both models with the module header of the RTL, and checks the LEF's pin
  edges and layers, the supply pins on M9 and the obstructions on M1 to M7.
  It does not compare pin positions with the spans above, the LEF with the
  GDS, or the models' arcs with the block's own timing, and it reads the
  SPEF for its net count only.
  It passed on the views of run layout-12 (14 ports, 441 bits). The
  clock-to-output that it prints (972.6 ps at SS, 518.0 ps at FF) is the
  largest entry of the tables, at their largest load, and not a figure at
  the load of the constraints.
* The functional models carry no arc for ``scan_en``, so
  ``scripts/port_timing.py`` gives it no margin.
* That the predictor and the weight engine reset their streams with
  ``rst_n``, and that ``rst_n`` stays low for at least three edges of
  ``clk``, are rules for the chip, and no check of the block covers them.

Runs place-5, cts-5 and grt-3: the sequencer synthesized inside the core
========================================================================

A trial of one synthesis setting, made to find out whether it removes the
slew misses of layout-2 and the cell-count miss. It is not the committed
flow: it ran in a clone of commit ea792a5 with the unit list given on the
command line, and its databases are not those of any sign-off run.

.. code-block:: text

   make report NUM_CORES=3 UNITS="cfu_core cfu_head cfu_lane cfu_factor_store cfu_vector_store cfu_ingress cfu_egress"
   make cts LAYOUT_CORES=3 NUM_CORES=3
   make grt LAYOUT_CORES=3 NUM_CORES=3
   signoff run signoff/brehat_cfu.toml --only size

The tree and global-route stages ran at three threads, against the six that
the Makefile pins, so their databases need not equal a run at six.

Why
---

The slew report of layout-2 names 76 pins on three nets; layout-1 had 203 on
nine. Tracing each net's driver back (``report_net`` and the driver's fan-in
on the database of detailed routing, with sign-off's SPEF) gave:

.. code-block:: text

   u_core/_05790_  31 pins over, 30 loads  INVx1 <- u_core/u_sequencer/_11832__23 TIELOx1
   u_core/_05769_  52 pins over, 51 loads  INVx3 <- u_core/u_sequencer/_11834__25 TIELOx1
   u_core/_05775_  36 pins over, 37 loads  INVx3 <- u_core/u_sequencer/_11833__24 TIELOx1
   u_core/_05107_  16 pins over, 15 loads  INVx1 <- u_core/u_sequencer/_11854__33 TIELOx1
   u_core/_03826_  15 pins over, 14 loads  INVx1 <- u_core/u_sequencer/_11848__27 TIELOx1
   u_core/_05051_  19 pins over, 18 loads  INVx1 <- u_core/u_sequencer/_11855__34 TIELOx1
   u_core/_04400_  15 pins over, 14 loads  INVx1 <- u_core/u_sequencer/_11850__29 TIELOx1
   net15670        18 pins over, 97 loads  BUFx6f <- u_core/g_lane[2].u_lane/kind[18]
   m_axis_tdata[161]  1 pin over           BUFx2 output buffer <- u_egress/out_beat[161]

Seven of the nine are inverters of a constant. Twelve output bits of the
sequencer are constant 0: bits 1, 5 and 10 of the head's feedback tap and of
each lane's (``tap_of`` in ``cfu_sequencer`` sets one bit for each column's
feedback delay, and no column's delay selects these three; the synthesized
netlist names them ``head_tap[1]``, ``[5]``, ``[10]`` and ``lane_tap[1]``,
``[5]``, ``[10]``, ``[14]``, ``[18]``, ``[23]``, ``[27]``, ``[31]``,
``[36]``). Synthesis keeps each unit as a module of its own, so that it can
report each unit's area, and constants do not cross a kept module's
boundary: the synthesized sequencer drives the twelve bits from one tie cell
through twelve BUFx2, and the core keeps the tap multiplexers that they
select (365 loads in all). The flow's ``repair_design`` did not mend these
nets: at global route it found 5 slew violations, where the flow's own timer
reads 162 pins over on the grt-2 database with placement parasitics, the worst on
these nets (the likely reason is that a tie cell's net is taken as a
constant; not checked in OpenROAD's source). An INVx1 of a constant thus
drives 30 loads with 0.6 ns transitions. The three nets that remain after
the Vt ECO of layout-2 are all of this kind.

Result
------

With the sequencer synthesized inside ``cfu_core``, the constants reach the
core's logic and synthesis removes the multiplexers:

.. list-table::
   :header-rows: 1

   * - Figure
     - layout-2 (sequencer kept apart)
     - place-5 (sequencer inside the core)
   * - synthesized cells (``synth_cells``)
     - 164,574
     - 162,142
   * - sign-off's count, buffers and ties aside (bar 156,000)
     - 158,151, fails
     - 155,852, passes (``--only size``)
   * - synthesized area with macros (unit report)
     - 27,657.1 um2
     - 27,435.8 um2
   * - core from 54% utilization
     - 214.218 x 257.040 um
     - 212.382 x 254.880 um
   * - placed logic cells
     - 163,671 (place-4)
     - 161,328
   * - placed setup WNS / hold WNS (placement parasitics, ideal clocks)
     - +0.3 / -6.5 ps (place-4)
     - +0.8 / -4.9 ps
   * - tree insertion at the tree stage, placement parasitics
     - up to 431.1 ps (cts-4)
     - 352.2 to 433.0 ps (cts-5)
   * - after the tree and its repair (placement parasitics)
     - setup -0.6 / -1.1 ps, hold +9.5 ps (cts-4)
     - setup -0.9 / -2.5 ps, hold +9.5 ps (cts-5)
   * - global route (grt-3)
     - overflow 0, setup +0.489 ps (grt-2)
     - overflow 0, setup +0.242 ps after repair, 335 hold buffers
       for a 10 ps margin, 3 slew repairs

The sequencer's twelve tie-driven outputs are gone from the netlist, and so
are the seven constant nets above. Whether the block then routes without
slew misses was not run: the nets that the Vt ECO of layout-2 mended (the
BUFx6f with 97 loads and the output buffer of ``m_axis_tdata[161]``) have
counterparts only after a detailed route. The size check passes by 148
cells, a thin margin.

Consequences for the frozen design
----------------------------------

The RTL does not change, but the synthesized netlist, its cell count and
area, and the outline that 54% utilization gives for that area do: the
frozen outline of ``doc/plan.rst`` (core 214.218 x 257.040 um) would shrink
to 212.382 x 254.880 um unless the core is fixed at the frozen size. The
unit report then shows the sequencer inside ``cfu_core`` (16,648 cells,
2,309.1 um2, against 11,531 and 6,725 apart). Adopting the setting needs a
rebuild from synthesis and a new sign-off run; it is not adopted in the
committed flow, whose figures come from layout-3.

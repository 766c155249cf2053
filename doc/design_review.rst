Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later from the plan alone. Each row is a
failing case that the review could show, with the fix that went into the
plan or the specification and the test or run that covers it. Where a row
names a bench run, the run is in ``tb/README.rst``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Two pairs back to back on one subband: egress read the factor after
       the next pair had rewritten most of it, so the packet held the factor
       of no Gram matrix. A long egress stall in a refresh did the same.
     - serious
     - The next pair on a subband starts only after egress has read the
       whole factor of the previous one (a per-subband lock, stricter than
       the column-by-column rule of the plan).
     - bench runs ``same_subband`` and ``refresh64`` with a 4,000-cycle
       egress stall, both against the model
   * - 2
     - Plain direction-bit copies let a head pass serve at most three
       entries, 46 cycles a modification against 42.
     - serious
     - Copies with a hold enable loaded by a run-start token; one head pass
       a column; a fixed column table.
     - workload run (FIGURE modification_cycles); ``model/cycles.py``
   * - 3
     - A 6 dB fade (``|y_k| / L_kk`` = 0.9) broke the hyperbolic convergence
       limit of 0.807 in 78% of cases.
     - serious
     - Range extension by m ln 2, m from 0 to 3, ahead of the hyperbolic
       pass; the limit becomes 511/513 (0.996).
     - bench run ``fade`` (bit-exact, and near double precision in the
       model's tests); a case beyond the limit gives INDEFINITE
   * - 4
     - Silent saturation: the update of L = [[1.6, 0], [0.8, 1.2]] with
       x = (1.3, 0.5) clipped L_00 while the lanes rotated with the
       unclipped value, with good status.
     - serious
     - A saturation at any write-back fails the pair and invalidates the
       subband; the specification states a safe input range.
     - bench run ``saturation``
   * - 5
     - s_axis_tready came from a register loaded one edge after the
       internal reset asserted, so a beat was taken as the ingress reset.
     - serious
     - tready and tvalid are low from the edge at which the synchronized
       reset asserts until the cycle after it ends; integration notes ask
       for the neighbours' stream interfaces to share the reset.
     - bench runs ``reset_ingress`` and ``reset_egress``, each with an
       access in the first cycle after reset
   * - 6
     - An LVT clock tree from the southwest corner estimated at 319 ps of
       insertion, too close to 350 ps.
     - serious
     - SLVT clock buffers and LVT gates named in the tree script; 90 ps
       trunk and 230 ps tree.
     - ``scripts/clock_report.tcl``; run cts-1 read 517 ps of insertion,
       so the fix is not enough yet (``runs/cts-1.rst``)
   * - 7
     - The tree builder puts macro clock pins on a short tree about 100 ps
       ahead of the gated registers.
     - serious
     - Macro clock pins hung on register leaf nets after the tree.
     - the same script, banks reported separately; in cts-1 each macro
       pin has its own buffer from an ungated tree net, because the read
       registers sit behind clock gates, and the worst macro is 42 ps from
       its read registers
   * - 8
     - Idle clock gates stayed closed through reset, so their registers
       never saw the synchronous reset.
     - minor
     - The synchronized reset is ORed into every clock-gate enable.
     - four-state simulation after reset (``scripts/four_state.sh``)
   * - 9
     - A boundary register on scan_en would shift pattern data into every
       scan enable.
     - minor
     - Only functional ports are registered; scan_en goes straight to its
       loads.
     - scan shift simulation through every chain (``scripts/scan_shift.sh``,
       16 chains pass on the placed netlist)
   * - 10
     - A factor load with a negative diagonal gave a wrong update with good
       status.
     - minor
     - Such a load is refused (LOAD_REFUSED) and leaves the subband
       invalid; so is a diagonal with a nonzero imaginary part.
     - bench run ``config``
   * - 11
     - At four lanes the odd register file's write port would bound the rate
       near 36 cycles.
     - minor at 3 lanes
     - Three lanes. The vector store is now written only by the ingress,
       because later columns return through the lanes' feedback lines, so
       the port no longer bounds the rate at any lane count.
     - ``model/cycles.py``
   * - 12
     - The planned cell area left the core at 58% instead of 54%.
     - minor
     - The floorplan script sizes the core from the synthesized area.
     - floorplan report at the first floorplan (``runs/``)
   * - 13
     - Registers and gates are only 28.5% of cells, so the RVT floor rested
       on buffer Vts.
     - minor
     - Hold and delay buffers are RVT; shares counted over logic cells
       without taps and fill.
     - the Vt-share report of the placement script
   * - 14
     - A latency printed by the workload run would read a loaded figure.
     - minor
     - latency_cycles is printed only by the uncontended run.
     - bench runs ``workload`` and ``latency``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - A pair already in flight on a subband survives the failure of the pair
       ahead of it, because the column-by-column rule lets it start before
       the earlier pair's status is known, and reports a good factor built
       on a clipped one.
     - serious
     - Already handled by the lock of row 1: a pair starts only after the
       previous pair on its subband has sent its response, so it sees the
       subband invalid and is dropped with INVALID_SUBBAND.
     - bench run ``saturation`` (a pair failing in a late column with the
       next pair on its subband queued behind it)
   * - 16
     - Overflow inside the 20-bit datapath wraps unseen. With L_kk = 1,
       y_k = 0.995, L_ik = 1.2, y_i = -1.2, the range extension with m = 3
       wraps a lane value, and an indefinite downdate passes as good. A
       bit-exact model wraps the same way.
     - serious
     - Every add, subtract and shift in the head and the lanes checks for
       signed overflow; the flag travels with the entry and fails the pair
       (OVERFLOW), in the RTL and the model alike.
     - bench run ``wrap``
   * - 17
     - Egress streams a factor column by column, so most beats leave with a
       good status before a late column of the downdate fails.
     - serious
     - Egress starts a factor only after the pair's status is known, and the
       code is valid on every beat; a failed pair sends a single beat.
     - bench run ``saturation`` (late-column failure)
   * - 18
     - The latency budget assumed a column every 43 cycles; a fixed column
       table imposes waits and took one legal table to 955 cycles.
     - serious
     - The table search minimises the start of column 15, and
       ``model/cycles.py`` fails above 900 cycles; each modification runs
       on one lane, and the downdate follows its update by one slot.
     - ``model/cycles.py``; bench run ``latency``

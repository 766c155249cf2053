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

Detailed route (stopped)
------------------------

Detailed route started at 12 threads after global route. Its 0th
iteration ended with 21,474 violations after about 45 minutes; 37 minutes
into the 1st iteration it stood at 50% with 26,611 violations, 46.6 GB
resident of the 47 GB machine and 7 GB of the swap that
``scripts/route_memory.sh`` adds in use, paging at about 3 MB/s each way
(``vmstat``). The run was stopped there, so it has no routed database, no
extraction and no sign-off verdict; whether the ``clocks`` check now passes
is not known from it. The paging slows the router on this machine, which
is the memory item still open: at 12 threads the router's peak (48.9 GB in
layout-8) does not fit in memory here.

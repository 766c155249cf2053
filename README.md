# Brehat-CFU

Brehat-CFU is the Cholesky factor updater of a massive-MIMO precoder. It
keeps the lower-triangular factors of 32 subbands of a 16-user Gram matrix
and applies each revision of a user's channel as a rank-one update followed
by a rank-one downdate, with a pipelined two's-complement CORDIC (a column
head and three rotation lanes). It is one flat hard block, `brehat_cfu`, on
ASAP7 at 1.0625 GHz (941 ps), with five 256x128 factor banks and two 128x64
vector register files.

![Routed layout](doc/layout.png)

*The routed block, run layout-1 (layout stages of commit 40ca3bf on the
frozen RTL of 3301af2), signal wires without the supply grid: the five
factor banks along the north edge, the two register files on the west
edge, egress pins on the north edge, ingress pins on the west edge, scan
pins on the south edge and the clock at the southwest corner. Run
layout-2 has the same wires: its ECO swapped Vt only; run layout-3, the
rebuild from an empty build folder, gave the same databases bit for bit.*

## Status

The design is not signed off. The RTL is frozen at commit 3301af2 with
`LANES` = 3 (see `doc/plan.rst`). Run layout-3 rebuilt the block from a
clean checkout of commit ea792a5 and an empty build folder with one
`make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`: synthesis to GDS, the
views, `signoff run` in both modes and the project's scripts, in 3 h 32 min
and 48.9 GB at most. Every database equals that of layouts 1 and 2 bit for
bit (layout-1 routed the block; layout-2 added the ECO stage, Vt swaps timed
with the parasitics that `signoff` extracts). The `signoff` run ended
`SIGNOFF OPEN`: size, slack (hold at FF, -4.3 ps on three scan inputs) and
electrical (76 pins over the slew limit) are open and listed in
`signoff/pending`, with the project's clock insertion and bank 2 offset
misses. `SIGNOFF OPEN` is not a sign-off. Figures marked layout-3 come from
that run (record in `runs/layout-3.rst`); sign-off figures are from
`signoff run` on it, the others from the project's own scripts.

The causes of the open items were traced on that database. The slew pins
are on inverters of constants: unused feedback-tap bits of the sequencer,
which the synthesis hierarchy keeps from reaching the core's logic; a trial
with the sequencer synthesized inside the core removes them and counts
155,852 cells against the bar of 156,000 (`runs/grt-3.rst`, not adopted:
it changes the synthesized netlist and the outline). The hold misses and
the insertion delay share a cause: the tree builder balanced the register
tree against the gated trees with seven delay buffers by an estimate that
reads the gated trees' long wires slow, so that once routed the lanes'
registers are clocked earlier than the egress registers by more than the
tree and the hold repair allowed for (`runs/layout-3.rst`). A trial of 15
hold buffers on the routed database (`flow/scripts/eco_hold_trial.tcl`, not
a stage of the Makefile) did not converge in the detailed router: two of
the pins that lost their access points and the same M1 and M2 spacing came
back as with the 331 cells of layout-2's rerouting ECO.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Sustained rate | at most 42 cycles a modification | 42.0 | bench workload, 3301af2 | met, no margin |
| Pair latency, uncontended | at most 900 cycles | 845 | bench latency, 3301af2 | met |
| Setup at SS, 941 ps, 5% OCV, extracted | no violation | +15.3 ps after the Vt ECO (layout-1: -16.9 ps, 12 endpoints into bank 4's write data) | layout-3, sign-off | met |
| Hold at FF, extracted | no violation | -4.3 ps, 3 endpoints on scan inputs, in func and shift; cause in `runs/layout-3.rst` | layout-3, sign-off | missed |
| Insertion delay | at most 350 ps | 392.4 ps (extracted); 431.1 ps at the tree with placement parasitics | layout-3 (`scripts/clock_report.tcl`; the clock wires of layout-1), cts-4 | missed |
| Skew | at most 80 ps | 69.4 ps (extracted) | layout-3 | met |
| Macro clock pins | within 40 ps of their read registers | bank 2 at -44.2 ps, the other eight within 29 ps | layout-3 | missed |
| SLVT share | at most 35% | 1.4% | layout-3 (`scripts/vt_leakage.tcl`) | met |
| RVT share | at least 30% | 85.9% | layout-3 | met |
| Typical-corner leakage | recorded | 1.043 mW: cells 0.141 mW, macros 0.902 mW (typical-only views, an estimate) | layout-3; placed 0.032 mW (place-3) | recorded at hand-off |
| Utilization | 54% at the floorplan | 53.70% at the floorplan, 55.79% routed with taps, tree and repair | place-4, layout-3 | met |
| Outline | height 1.2 x width | core 214.218 x 257.040 um (aspect 1.1999), die 218.538 x 261.360 um | layout-3 | met |
| Pin sides | clock and reset southwest, ingress west, egress north, scan south | as specified | layout-3 (`scripts/check_floorplan.tcl`) | met |
| Signal layers | M2 to M7, M8 and M9 power | detailed route on M2 to M7 without a violation, grid to M9 | layout-1 (the same wires in layouts 2 and 3) | met |
| Static IR drop | 3% per rail | VDD 2.02%, VSS 1.33%, fed over the M9 pins, macros at 4 and 2 mW, 154.8 mW in all on the workload | layout-3, sign-off | met |
| Slew | Liberty and SDC limits | 76 pins over at SS, 31 at TT and FF, worst 0.600 ns against 0.32 ns, all on three inverters of constants (`runs/grt-3.rst`); layout-1: 203 pins, 0.685 ns | layout-3, sign-off | missed |
| Full scan | 16 chains, every register | 16 chains, 20,869 flops; shift simulation passes on the final netlist | layout-3 (`scripts/scan_shift.sh`) | met |
| Cell count | about 52,000 | 163,671 placed logic cells; sign-off counts 158,151 in the synthesized netlist against its bar of 156,000; 155,852 in a trial with the sequencer synthesized inside the core (grt-3) | place-4, layout-3 | missed |
| Sign-off | `SIGNOFF PASS` | `SIGNOFF OPEN`: 24 checks pass, and the lock check, not applicable in the clone where the run was made, passes in the working tree; size, slack (hold) and electrical (slew) open; DRC only in the 16 rules that stock blocks break too (119 of 594 windows); LVS, routing, equivalence, crossings and IR pass | layout-3 (`make signoff`) | open |

The cell count is three times the estimate. The 20,869 pipeline flops and
the twenty-bit adders of the head and three lanes take most of it; three
lanes is the smallest count that gives 42 cycles a modification. Detailed
routing of the full block takes about 49 GB of memory and 97 minutes at 12
threads; `make signoff` from an empty build folder took 3 h 32 min
(layout-3). See `doc/plan.rst` and `runs/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, plan, integration notes, design review (reStructuredText) |
| `rtl/` | SystemVerilog, one module per file; `cfu_schedule_pkg.sv` is generated by `model/schedule.py` |
| `models/` | simulation models of the two macros |
| `model/` | bit-exact reference model, column-table search, cycle model, test-case generator |
| `tb/` | self-checking top-level testbench and the four-state reset simulation |
| `tests/` | generated test cases (`tests/cases/`) and unit-level benches |
| `flow/` | constraints by mode, OpenROAD-flow-scripts settings and the project's Tcl hooks |
| `signoff/` | sign-off configuration, locked limits and the list of open items (`pending`) |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The flow needs the tools installed on the build machine: OpenROAD-flow-scripts
with OpenROAD and Yosys (with `read_slang`), Verilator 5, Icarus Verilog,
KLayout, Python 3 with NumPy, ImageMagick for `make picture`, and the
`signoff` command, which is the project's sign-off. Only a run that ends in `SIGNOFF PASS` is signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: the flow through detailed placement, the floorplan check and the early sign-off on the placed database, and beside them the sign-off of the lock, design, bench, coverage and mutants, the model checks, the unit benches and the four-state reset simulation |
| `make model-check` | the model's unit tests, the column-table check and the cycle model |
| `make place` | synthesis, floorplan, power grid, scan, placement |
| `make layout` | placement when its inputs changed, then the clock tree, global route, detailed route, the ECO on the routed database (timed with the parasitics that `signoff run --only parasitics` extracts from that database, it moves slew drivers and cells on paths that miss setup to a faster Vt, which leaves every wire in place; its rerouting round, with sizing and hold buffers, is left out, see `runs/layout-2.rst`), fill cells, extraction and GDS, in `build/layout` |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | one stage of that sequence |
| `make views` | the hand-off views in `build/views`: GDS, abstract LEF, SS and FF Liberty (each written in a session with its corner alone), netlist, SPEF, and the SDC of each mode as timed |
| `make vt-leakage`, `make scan-shift` | Vt shares and typical leakage; a scan shift through every chain |
| `make signoff` | `make layout` and `make views`, then `signoff run` in both modes with every check group, and the project's own scripts on the final layout: scan shift, four-state reset simulation on the final netlist in Icarus, Vt shares and leakage, clock insertion and skew with extracted parasitics, outline, pin sides and utilization, and the views check (`scripts/signoff.sh`, summary in `build/signoff-scripts/summary.txt`); `SIGNOFF_ARGS=--record` also writes `runs/signoff.csv` |

Each layout stage runs again only when the content of its inputs has changed
(`scripts/stage.sh` keeps a digest of them in `build/stamps`), so a fresh
checkout over an existing build folder does not repeat hours of layout.
Detailed routing of the full block takes about 49 GB of memory, so a machine
with 48 GB needs swap beside it.

Builds go to `build/`, which may be a link to a cache folder.

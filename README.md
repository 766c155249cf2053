# Brehat-CFU

Brehat-CFU is the Cholesky factor updater of a massive-MIMO precoder. It
keeps the lower-triangular factors of 32 subbands of a 16-user Gram matrix
and applies each revision of a user's channel as a rank-one update followed
by a rank-one downdate, with a pipelined two's-complement CORDIC (a column
head and three rotation lanes). It is one flat hard block, `brehat_cfu`, on
ASAP7 at 1.0625 GHz (941 ps), with five 256x128 factor banks and two 128x64
vector register files.

![Routed layout](doc/layout.png)

*The routed block, run layout-10 (commit bad915a, `make layout-picture`),
signal wires without the supply grid: the five factor banks along the north
edge, the two register files on the west edge, egress pins on the north
edge, ingress pins on the west edge, scan pins on the south edge and the
clock at the southwest corner.*

## Status

Run layout-10 ends in `SIGNOFF PASS` with every project script passing;
the release run is still to be made. The RTL is frozen at commit 3301af2 with
`LANES` = 3 (see `doc/plan.rst`).

* Run layout-6 (`runs/layout-6.rst`), one `make signoff NUM_CORES=12
  SIGNOFF_ARGS=--record` of commit 833c9a1 from a fresh checkout with an
  empty build folder, ended `SIGNOFF PASS` in both modes, and every
  project script passed except the clock report: the tree builder's tree
  had 408.9 ps of insertion and 92.8 ps of skew (`runs/cts-6.rst`).
* Commit e3f8a2a replaced the builder with a tree built by script
  (`flow/scripts/clock_top.tcl`, `runs/cts-7.rst`). Run layout-8
  (`runs/layout-8.rst`), `make signoff` of commit e2204b9 from a fresh
  checkout, passed every project script, the clock report among them
  (344.3 ps insertion, 68.5 ps skew at SS, extracted), and ended
  `SIGNOFF FAIL` on `clocks`, which holds clock-pin slew at the typical
  corner to 60 ps on ASAP7. At the same tree, rebuilt in run layout-9, 232
  clock pins were over it
  (worst 70.8 ps): the tree script's branch balance gave early branches
  weak drives. Which item of `clocks` failed was not read from that run.
* Commit 546d3d3 bounds the slew in the balance and splits clock gates of
  more than 24 registers. At the tree of run layout-10
  (`runs/layout-10.rst`, placement parasitics) no clock pin is over 60 ps
  at the typical corner (worst 50.0 ps), and the registers on port paths
  sit within 4.5 ps of the mean arrival. The same run, resumed at
  detailed route in its own checkout at commit bad915a (no stage input
  changed), routed with no violation and ended `SIGNOFF PASS` (27 checks). Every project script passed: the
  clock report at SS, extracted, reads 274.5 to 336.1 ps (mean 308.4 ps,
  skew 61.5 ps), macro clock pins within 16.4 ps of their read registers.

Still open: the release run (`signoff run --release` from a fresh
checkout), the release note and the hand-off notes brought to layout-10,
and the cell count, 155,852 against the specification's about 52,000
(sign-off's size check passes against the locked, corrected planned size).

Each figure names the run that made it; sign-off figures are from
`signoff run`, the others from the project's own scripts. Detailed
routing needs about 49 GB (48.9 GB peak; `scripts/route_memory.sh` adds
swap where memory and swap fall short).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Sustained rate | at most 42 cycles a modification | 42.0 | bench workload, 3301af2 | met, no margin |
| Pair latency, uncontended | at most 900 cycles | 845 | bench latency, 3301af2 | met |
| Setup at SS, 941 ps, 5% OCV, extracted | no violation | +11.3 ps in func, after the Vt ECO (-2.9 ps before it, by the ECO's own timing); layout-6: +11.2 ps | layout-10, sign-off (`runs/layout-10-signoff.txt`) | met |
| Hold at FF, extracted | no violation | +4.6 ps in func and shift; layout-6: +6.7 ps | layout-10, sign-off | met |
| Insertion delay | at most 350 ps | 336.1 ps at SS, extracted (scripted tree, layout-10; 344.3 ps in layout-8); builder's tree 408.9 ps (layout-6) | layout-10 (`scripts/clock_report.tcl`; sign-off's `clocks` check passed) | met |
| Skew | at most 80 ps | 61.5 ps at SS, extracted (layout-10; 68.5 ps in layout-8); builder's tree 92.8 ps (layout-6) | layout-10 | met |
| Macro clock pins | within 40 ps of their read registers | all nine within 16.4 ps at SS, 12.8 ps at FF | layout-10 | met |
| SLVT share | at most 35% | 0.4% (713 of 168,212 logic cells, taps and fill aside); layout-4, the first timing closure: 2,409 | layout-10 (`scripts/vt_leakage.tcl`) | met |
| RVT share | at least 30% | 86.4% (145,325); LVT 13.2% (22,174); layout-4: 148,161 and 22,702 | layout-10 | met |
| Typical-corner leakage | recorded | 0.9608 mW: cells 0.0585 mW, macros 0.9023 mW (typical-only views, an estimate); layout-4: 1.0429 mW | layout-10 | recorded |
| Utilization | 54% at the floorplan | 53.42% by the floorplan estimate, 53.37% placed (layout-4); 56.02% routed with taps, tree and repair, in the frozen outline | layout-6 (`scripts/check_floorplan.tcl`) | met |
| Outline | height 1.2 x width, frozen at RTL freeze | core 214.218 x 257.040 um (aspect 1.1999), die 218.538 x 261.360 um (57,117.1 um2, sign-off's goal) | layout-6 | met |
| Pin sides | clock and reset southwest, ingress west, egress north, scan south | as specified | layout-6 (`scripts/check_floorplan.tcl`) | met |
| Signal layers | M2 to M7, M8 and M9 power | detailed route on M2 to M7 without a violation, grid to M9 | layout-6 | met |
| Static IR drop | 3% per rail | VDD 2.02%, VSS 1.34%, fed over the M9 pins, macros at 4 and 2 mW, 155.3 mW in all on the workload | layout-6, sign-off | met |
| Slew | Liberty and SDC limits | 0 pins over at SS, TT and FF, worst 0.3145 ns against 0.32 ns; layout-4: 1 pin over | layout-6, sign-off | met |
| Full scan | 16 chains, every register | 16 chains, 20,869 flops; shift simulation passes on the final netlist; paths from `scan_en` +16.6 ps at the 10 ns shift period | layout-6 (`scripts/scan_shift.sh`, `scripts/scan_enable_timing.tcl`) | met |
| Cell count | about 52,000 | 155,852 by sign-off's count (buffers and ties aside), 162,142 synthesized, 173,272 logic cells routed; sign-off's size check passes against the locked planned size of 320,000, which is not the specification's figure | layout-6 | missed against the specification |
| Sign-off | `SIGNOFF PASS` and every project script | layout-10 (commit 546d3d3, resumed at bad915a): `SIGNOFF PASS` (27 checks, `clocks` among them) and every project script passes (`runs/layout-10-signoff.txt`); layout-8: `SIGNOFF FAIL` on `clocks`; layout-6: `SIGNOFF PASS`, the clock script failed | layout-10 (`make signoff` from a fresh checkout) | met |

The specification gives about 52,000 cells; the first synthesis at
`LANES` = 3 gave about 160,000, and the locked sign-off limits carry a
planned size corrected to that, with a ceiling of 320,000 (`doc/plan.rst`).
The block stays three times over the specification's figure, and that is
listed as a miss, not closed by the corrected limit. The 20,869 pipeline flops and the twenty-bit adders of
the head and three lanes take most of it; three lanes is the smallest
count that gives 42 cycles a modification. Detailed routing of the full
block takes about 49 GB of memory and 86 minutes at 12 threads; global
routing with the hold margin of 20 ps took 60 minutes (layout-6). On the slower machine of layout-10 detailed routing took 3 h 21 min
(47.8 GB peak, up to about 7.9 GB of swap in use). See
`doc/plan.rst` and `runs/`.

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
| `make signoff` | `make layout` and `make views`, then `signoff run` in both modes with every check group, and the project's own scripts on the final layout: scan shift, four-state reset simulation on the final netlist in Icarus, Vt shares and leakage, clock insertion and skew with extracted parasitics, the paths from `scan_en` at the shift period, outline, pin sides and utilization, and the views check (`scripts/signoff.sh`, summary in `build/signoff-scripts/summary.txt`); `SIGNOFF_ARGS=--record` also writes `runs/signoff.csv` |

Each layout stage runs again only when the content of its inputs has changed
(`scripts/stage.sh` keeps a digest of them in `build/stamps`), so a fresh
checkout over an existing build folder does not repeat hours of layout.
Detailed routing of the full block holds about 46 GB whatever its thread
count (49 GB at the peak of layout-3): the route stage first runs
`scripts/route_memory.sh`, which adds a swap file in `build/` when memory and
swap together are under 60 GB (it needs root for `swapon`, and fails
otherwise).

Builds go to `build/`, which may be a link to a cache folder.

# Brehat-CFU

Brehat-CFU is the Cholesky factor updater of a massive-MIMO precoder. It
keeps the lower-triangular factors of 32 subbands of a 16-user Gram matrix
and applies each revision of a user's channel as a rank-one update followed
by a rank-one downdate, with a pipelined two's-complement CORDIC (a column
head and three rotation lanes). It is one flat hard block, `brehat_cfu`, on
ASAP7 at 1.0625 GHz (941 ps), with five 256x128 factor banks and two 128x64
vector register files.

![Routed layout](doc/layout.png)

*The routed block of run layout-12 (the layout of commit cf8beca's flow,
drawn by `make layout-picture`), signal wires without the supply grid: the
five factor banks along the north edge, the two register files on the west
edge, egress pins on the north edge, ingress pins on the west edge, scan
pins on the south edge and the clock at the southwest corner.*

## Release 1.1

Release 1.1 is built from commit 4307942 (`doc/release-1.1.rst`). It is the
layout of run layout-12 (`runs/layout-12.rst`), whose flow is that of commit
cf8beca, with the RTL of release 1.0:

* `make signoff SIGNOFF_ARGS=--record` at commit dc5c5cf on layout-12's
  build: `SIGNOFF PASS brehat_cfu: 28 passed`, and every project script of
  `scripts/signoff.sh` passed (`runs/layout-12-signoff.txt`);
* `signoff run signoff/brehat_cfu.toml --release` at commit 4307942 on the
  same build, in a fresh clone: `SIGNOFF PASS brehat_cfu: 29 passed` with the
  release bars, `lock` and `record` among them (`runs/layout-12-release.txt`).

Its layout stages were built in three checkouts and joined by their stamps
(`scripts/stage.sh`), not in one run from an empty build folder as release
1.0's were. Main builds this layout.

## Release 1.0

Release 1.0 is built from commit 31c2c66 (`doc/release-1.0.rst`). The
release run, run release-1 (`runs/release-1.rst`), ran `make signoff` in a
fresh checkout of that commit with an empty build folder, then
`signoff run signoff/brehat_cfu.toml --release` in the same checkout, and
both ended in `SIGNOFF PASS brehat_cfu: 29 passed`
(`runs/release-1-signoff.txt`, `runs/release-1-release.txt`). The RTL is
frozen at commit 3301af2 with `LANES` = 3 (`doc/plan.rst`). Main no
longer builds release 1.0's layout, which is rebuilt from its own commit as
its release note describes.

## Targets

Measured on the database of run layout-12 (`runs/layout-12.rst`) by
`signoff run` (sign-off) or by the project's scripts of `scripts/signoff.sh`,
from `make signoff SIGNOFF_ARGS=--record` at commit dc5c5cf
(`runs/layout-12-signoff.txt`). Release 1.0's figures are in
`runs/release-1-signoff.txt`, and layout-11's in `runs/layout-11-signoff.txt`.
The testbench figures are on the RTL frozen at commit 3301af2.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Sustained rate | at most 42 cycles a modification | 42.0 | sign-off bench, workload run | met, no margin |
| Pair latency, uncontended | at most 900 cycles | 845 for a pair alone; 873 for a pair sent right after an earlier pair's factor, while the frame counter runs out | sign-off bench, latency run; testbench run-out case (`make unit-tests`) | met |
| Setup at SS, 941 ps, 5% OCV, extracted | no violation | +7.1 ps (func); egress outputs +10.6 ps | sign-off | met |
| Hold at FF, extracted | no violation | +13.8 ps in func and shift | sign-off | met |
| Scan shift at 100 MHz | no violation | setup +5,539.6 ps at SS (an egress output), hold +13.8 ps at FF | sign-off | met |
| Paths from `scan_en` at the shift period | no violation; every SE pin within 1 ns of the port (implementation plan) | setup +5,079.1 ps at SS and +5,413.6 ps at FF, hold +309.2 ps at SS and +151.6 ps at FF (21,719 endpoints); latest SE arrival 752.2 ps at SS, 481.3 ps at FF | `scripts/scan_enable_timing.tcl` at SS and FF | met |
| Insertion delay | at most 350 ps | 336.9 ps at SS, 249.5 ps at FF, extracted | `scripts/clock_report.tcl`; sign-off's `clocks` passed | met |
| Skew | at most 80 ps | 61.0 ps at SS, 52.7 ps at FF | `scripts/clock_report.tcl` | met |
| Macro clock pins | within 40 ps of their read registers | within 25.7 ps at SS, 24.7 ps at FF | `scripts/clock_report.tcl` | met |
| SLVT share | at most 35% | 0.4% (693 of 165,485 logic cells, taps and fill aside) | `scripts/vt_leakage.tcl` | met |
| RVT share | at least 30% | 86.2% (142,567); LVT 13.4% (22,225) | `scripts/vt_leakage.tcl` | met |
| Typical-corner leakage | recorded at first closure and hand-off | 0.9600 mW (cells 0.0577 mW, macros 0.9023 mW, an estimate from typical-only views); release 1.0 0.9608 mW; 1.0429 mW at first closure (layout-4) | `scripts/vt_leakage.tcl` | recorded |
| Outline | aspect 1.2, frozen at RTL freeze | die 218.538 x 261.360 um (57,117.1 um2), core aspect 1.1999 | sign-off goal; `scripts/check_floorplan.tcl` | met |
| Utilization | 54% at the start | 53.30% after the floorplan, 54.60% routed | `scripts/check_floorplan.tcl`; sign-off | met |
| Pin sides | clock and reset southwest, ingress west, egress north | as specified, scan pins south | `scripts/check_floorplan.tcl` | met |
| Signal layers | M1 to M7, M8 and M9 power | signal wires on M2 to M7, none above M7; supply pins on M9 | sign-off `routing` | met |
| Static IR drop | 3% per rail, 4 mW a bank, 2 mW a register file | VDD 2.02%, VSS 1.34%, fed over the ten M9 pin straps of each net, 138.8 mW on the workload (macro power an estimate) | sign-off | met |
| Slew and capacitance | Liberty and SDC limits | 0 pins over at SS, TT and FF, worst slew 0.3191 ns against 0.32 ns | sign-off | met |
| Full scan | every register on a chain | 16 chains, 20,869 flops (1,304 or 1,305 a chain); shift simulation passes on the final netlist | `scripts/scan_shift.sh` | met |
| DRC and LVS | no class of error beyond a stock block's | 0 judged (91,636 markers in 17 stock rule classes); traced connectivity clean, no LVS deck in the kit | sign-off | met |
| Cell count | about 52,000, an estimate | 155,852 by sign-off's count (buffers and ties aside) | sign-off `size` | over the estimate, see below |
| Sign-off | `SIGNOFF PASS` and every project script | `SIGNOFF PASS` (28 checks, `lock` among them; `record` applies with `--release` only) and every project script passed; the port-timing steps, added to `scripts/signoff.sh` later, passed on the same build with `--scripts-only` | layout-12 | met |

## Closed and open

Closed in release 1.1 (run layout-12): every target of the table but the
cell count, with the Vt mix met. The first timing closure was run layout-4
(commit 5f6c38d); the clock targets were first met together in run
layout-10, with a tree built by script (`flow/scripts/clock_top.tcl`).

Since release 1.0 the flow has changed in four places, all taken through
extraction, the ECO and sign-off in runs layout-11 and layout-12:

* `scan_en` is built as a balanced tree at placement
  (`flow/scripts/scan_enable_tree.tcl`). Paths from `scan_en` at the shift
  period keep +5,079.1 ps of setup at SS and +151.6 ps of hold at FF
  (release 1.0: +95.8 ps setup through a chain of up to 39 buffers).
* The tree stage gives the clock gates' SE pins below each large side leaf
  of that tree a subtree of its own (`flow/scripts/cts.tcl`), so every SE
  pin switches within the plan's 1 ns (752.2 ps at SS; 1,311.9 ps in run
  layout-11, where the tree stage had buffered one side leaf as a chain).
* The tree stage orders the scan chains by clock branch
  (`flow/scripts/scan_reorder.tcl`): 1,178 hold endpoints and 1,399 hold
  buffers at global route, against 3,780 and 3,952 in release 1.0.
* The detailed router runs in single steps with larger workers in its full
  passes (`flow/scripts/route_steps.tcl`): 0 violations with the router's
  peak at 30.6 GB and no swap, against 47.8 GB and swap in release 1.0.

The surviving mutant of `cfu_dp_check` rests on a proof: `make
formal-head` proves with SymbiYosys that the head's Y is never negative, so
a downdate with X <= 0 is flagged anyway, and the same proof fails on a
head mutated so that Y can go negative (`tb/README.rst`).

Open:

* Cell count. The requirements give about 52,000 cells as an estimate; the
  first synthesis at `LANES` = 3 gave about 160,000, and sign-off's size
  check runs against a planned size corrected to that (320,000 at most). The
  20,869 pipeline flops and the twenty-bit adders of the head and three
  lanes take most of it, and three lanes is the smallest count that gives 42
  cycles a modification. The row stays in `signoff/pending`.
* Setup margin. Layout-12 keeps 7.1 ps of setup at SS and 10.6 ps on the
  egress outputs, against 11.3 ps and 19.6 ps in release 1.0.
* The ECO's rerouting round (hold buffers and sizing) stops in detailed
  routing on DRT-1231 (`runs/layout-3.rst`) and is not used; the Vt round
  sufficed. See `runs/route-3.rst` for a detailed route started again on a
  routed database with no change.
* The views carry no shift-mode timing model, no typical corner and no scan
  chain order (`doc/integration.rst`, What the views leave out).
* The run-out case of the testbench runs in `make unit-tests` only, not in
  sign-off's bench.
* The factors drift from pair to pair, and a nearly singular factor can end
  a pair with INDEFINITE even when A is unchanged, so software must reload
  factors from a fresh decomposition (specification, Errors of a pair). The
  drift figures there are the worst seen in the model's draws, not bounds.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, plan, integration notes, design review, release notes (reStructuredText) |
| `rtl/` | SystemVerilog, one module per file; `cfu_schedule_pkg.sv` is generated by `model/schedule.py` |
| `models/` | simulation models of the two macros |
| `model/` | bit-exact reference model, column-table search, cycle model, test-case generator, accuracy and drift measurement |
| `tb/` | self-checking top-level testbench and the four-state reset simulation |
| `tests/` | generated test cases (`tests/cases/`) and unit-level benches |
| `flow/` | constraints by mode, OpenROAD-flow-scripts settings and the project's Tcl hooks |
| `signoff/` | sign-off configuration, locked limits and the list of open items (`pending`) |
| `runs/` | the table of runs, a record of each run that decided something, and sign-off excerpts |

## Tools

The flow needs the tools installed on the build machine: OpenROAD-flow-scripts
with OpenROAD and Yosys (with `read_slang`), Verilator 5, Icarus Verilog,
KLayout, Python 3 with NumPy, ImageMagick for the pictures, and the
`signoff` command, which is the project's sign-off. Only a run that ends in
`SIGNOFF PASS` is signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: the flow through detailed placement, the floorplan check and the early sign-off on the placed database, and beside them the sign-off of the lock, design, bench, coverage and mutants, the model checks, the unit benches and the four-state reset simulation |
| `make model-check` | the model's unit tests, the column-table check and the cycle model |
| `make place` | synthesis, floorplan, power grid, scan, placement |
| `make layout` | placement when its inputs changed, then the clock tree, global route, detailed route, the ECO on the routed database (timed with the parasitics that `signoff run --only parasitics` extracts from that database, it moves slew drivers and cells on paths that miss setup to a faster Vt, which leaves every wire in place), fill cells, extraction and GDS, in `build/layout` |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | one stage of that sequence |
| `make views` | the hand-off views in `build/views`: GDS, abstract LEF, SS and FF Liberty (each written in a session with its corner alone), netlist, SPEF, and the SDC of each mode as timed |
| `make vt-leakage`, `make scan-shift` | Vt shares and typical leakage; a scan shift through every chain |
| `make signoff` | `make layout` and `make views`, then `signoff run` in both modes with every check group, and the project's own scripts on the final layout: scan shift, four-state reset simulation on the final netlist in Icarus, Vt shares and leakage, clock insertion and skew with extracted parasitics, the paths from `scan_en` at the shift period at SS and FF, outline, pin sides and utilization, the views check, and the views' port arcs against the budgets outside the block at SS and FF (`scripts/port_timing.py`) (`scripts/signoff.sh`, summary in `build/signoff-scripts/summary.txt`); `SIGNOFF_ARGS=--record` also writes `runs/signoff.csv` |
| `signoff run signoff/brehat_cfu.toml --release --out build/signoff-release` | after `make signoff`, the release bars on the same build |
| `scripts/stage_status.sh` | each layout stage as kept or to run, from its stamp, running none (exit 3 when one would run) |

Each layout stage runs again only when the content of its inputs has changed
(`scripts/stage.sh` keeps a digest of them in `build/stamps`), so a fresh
checkout over an existing build folder does not repeat hours of layout.
The route stage runs the detailed router in single steps with larger
workers in its full passes (`flow/scripts/route_steps.tcl`). With the stock
call the router held about 46 GB at any thread count and needed swap on the
47 GB build machine; in single steps it peaked at 29 GB in trial route-2
(`runs/route-2.rst`). `make hold-endpoints` lists the hold endpoints that
the global-route repair meets, by pin kind and clock branch, and
`make formal-head` runs the proof behind the one surviving mutant
(`tb/README.rst`); neither is part of `make ci`.

Builds go to `build/`, which may be a link to a cache folder.

### Time of `make ci`

The flow is the critical path of `make ci`. Synthesis runs on one thread for
most of its three minutes, and the placement stages run at 8 threads, where
global placement (timing- and routability-driven) takes six to seven minutes
but keeps only about 2.4 threads busy. The checks of the sources start
together at the beginning, each in its own process, and are done before
placement starts. Once the placed database is written, the placement report,
the floorplan check and the early sign-off read it side by side, so the early
sign-off ends the run. The report leaves the grid check of each supply net to
a process of its own (`flow/scripts/supply_grid.tcl`), because
`check_power_grid` took 44 s on VDD and 70 s on VSS on one thread, most of
the report's former 146 s.

The table gives the wall time of each step from `build/ci/results.txt`, and
of the flow's stages from their logs, for two runs from an empty build
folder. At commit e405752 the checks of the sources ran one after another
beside the flow, and the floorplan check and the early sign-off ran after
the report. At commit eb6cd6e the steps run side by side as described above.
CPU time for the first run is from the stage logs and from `/usr/bin/time -v`
around each step. Both runs wrote the same placed database (SHA-256
8761680f...).

| Step | e405752, wall | e405752, CPU | eb6cd6e, wall |
|---|---|---|---|
| synthesis (Yosys, then the database) | 166 s | 179 s | 194 s |
| floorplan, macros, taps, grid | 56 s | 76 s | 63 s |
| global placement | 392 s | 946 s | 434 s |
| other placement stages (first placement, pins, resizing, detailed placement and setup repair) | 243 s | 424 s | 277 s |
| placement report | 146 s | not measured | 50 s |
| floorplan check | 10 s | 10 s | 11 s |
| early sign-off | 90 s | 271 s | 104 s |
| sign-off of lock, design, bench, coverage and mutants (mutants 224 s) | 225 s | 859 s | 255 s |
| model checks | 57 s | 57 s | 65 s |
| unit benches | 100 s | 174 s | 119 s |
| four-state reset simulation | 8 s | 8 s | 10 s |
| `make ci` | 1,117 s | 3,197 s | 1,088 s |

The part after placement went from 246 s (report, floorplan check and early
sign-off in sequence) to 104 s. A further run at commit b7d9d44, whose
scripts are those of eb6cd6e, took 1,032 s in all, 933 s to the same placed
database and 99 s after it. The flow up to the placed database is the
same work in both runs, yet it took 870 s in the first and 984 s in the
second, with most of its stages using more CPU time (global placement
1,051 s against 946 s, detailed placement and setup repair 210 s against 175 s).
The build machine has 15 cores shared with other jobs, with load averages of
1.4 to 10.5 during the first run and 2.8 to 12.6 during the second, so
differences of that size between runs come from the machine. The flow itself
was not shortened, because its settings and thread count fix the placed
design. Both runs were within the aim of 20 minutes, but the flow up to
placement alone takes 870 to 984 s here, so a busier machine can still take
the run past it.

A `.ci/run` from a clean clone with an empty home folder took 1,553 s at
commit dece3d7 (with the `scan_en` tree at placement; flow 1,494 s) and
1,502 s at commit b122256 (flow 1,447 s), each while a 12-thread detailed
route ran beside it: 7 passed, 0 failed in both.

# Brehat-CFU build and checks

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
ROOT         := $(CURDIR)
BUILD        := build/flow
REPORTS      := $(BUILD)/reports
RESULTS      := $(BUILD)/results/asap7/brehat_cfu/base
SIGNOFF_CONF := signoff/brehat_cfu.toml
NUM_CORES    ?= 8

# RTL in dependency order, as design.json lists it
RTL_FILES    ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# Units that synthesis keeps as modules of their own, to report each one's
# area. The sequencer is synthesized inside the core, so that its constant
# feedback-tap bits reach the core's tap multiplexers and are folded there.
UNITS        ?= cfu_core cfu_head cfu_lane cfu_factor_store cfu_vector_store cfu_ingress cfu_egress

# The platform sets DONT_USE_CELLS itself, so ours goes on the command line.
# DFFHQx4 has no scan twin.
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The flow is called as a plain command, not as $(MAKE), so that make -n
# prints the stage commands, which move and remove databases, without running them.
FLOW = make --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk \
	WORK_HOME=$(ROOT)/$(BUILD) \
	BREHAT_ROOT=$(ROOT) \
	BREHAT_REPORTS=$(ROOT)/$(REPORTS) \
	BREHAT_UNITS="$(UNITS)" \
	VERILOG_FILES="$(addprefix $(ROOT)/,$(RTL_FILES))" \
	DONT_USE_CELLS="$(DONT_USE)"
ORFS = $(FLOW) NUM_CORES=$(NUM_CORES)

.PHONY: all flow-home synth floorplan place report check-floorplan signoff-bench signoff-early model-check unit-tests four-state ci picture vt-leakage clean

all: report

flow-home:
	@test -n "$(FLOW_HOME)" -a -d "$(FLOW_HOME)/platforms/asap7" || \
		{ echo "FLOW_HOME must name the OpenROAD-flow-scripts flow folder"; exit 1; }

# Flow stages
synth: flow-home
	$(ORFS) synth
	python3 scripts/unit_area.py $(REPORTS)/asap7/brehat_cfu/base/synth_stat.txt $(REPORTS)/synth_units.txt

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

# Placed timing, utilization, Vt shares, supply and constraint checks, picture
# The grid of each supply net is checked in a process of its own beside the
# report, on one thread, and their verdicts are printed once all have ended.
SUPPLY_NETS  := VDD VSS
LOGS         := $(BUILD)/logs/asap7/brehat_cfu/base

report: place
	pids=(); for net in $(SUPPLY_NETS); do \
		$(FLOW) NUM_CORES=1 run RUN_SCRIPT=$(ROOT)/flow/scripts/supply_grid.tcl \
			RUN_LOG_NAME_STEM=3_supply_$$net BREHAT_SUPPLY_NET=$$net > /dev/null 2>&1 & pids+=($$!); \
	done; \
	QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_report; \
	status=$$?; \
	for pid in "$${pids[@]}"; do wait $$pid || status=1; done; \
	for net in $(SUPPLY_NETS); do grep -h -e '^FAIL' -e '^\[ERROR' -e '^Supply grid' $(LOGS)/3_supply_$$net.log || status=1; done; \
	exit $$status

# Checks
check-floorplan: place
	openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl

signoff-bench:
	signoff run $(SIGNOFF_CONF) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff-bench

# Model: unit tests, the column table against its generator, the cycle model
model-check:
	python3 -m unittest discover -s tests/model
	python3 model/schedule.py --check
	python3 model/cycles.py

# Unit benches of the datapath, the core and the shell
unit-tests:
	tests/unit/run.sh
	tests/core/run.sh
	tests/shell/run.sh
	tb/run.sh design.json +test=latency_runout +runout=1

# No control output unknown after reset, in a four-state simulation
four-state:
	scripts/four_state.sh --yosys

# Proof that the head's Y is never negative, so that a downdate with X <= 0 is
# always flagged as not definite (SymbiYosys, k-induction with yices). The same
# proof runs on a copy of the head whose phase pass ignores the sign of b, and
# the target passes only if that copy fails.
FORMAL       := build/formal

.PHONY: formal-head
formal-head:
	rm -rf $(FORMAL) && mkdir -p $(FORMAL)/mutant
	sed "s/\.direction   (phase_sign\[stage\]\[1:0\])/.direction   (2'b00)/" rtl/cfu_head.sv > $(FORMAL)/mutant/cfu_head.sv
	! cmp -s rtl/cfu_head.sv $(FORMAL)/mutant/cfu_head.sv
	sby -f -d $(FORMAL)/head formal/cfu_head.sby head | grep -E 'summary|DONE'
	grep -q 'DONE (PASS, rc=0)' $(FORMAL)/head/logfile.txt
	{ sby -f -d $(FORMAL)/mutant-run formal/cfu_head.sby mutant || test $$? -eq 2; } | grep -E 'summary|DONE'
	grep -q 'DONE (FAIL, rc=2)' $(FORMAL)/mutant-run/logfile.txt
	grep -q 'failed assertion cfu_head_formal.y_not_negative ' $(FORMAL)/mutant-run/logfile.txt
	grep -q 'failed assertion cfu_head_formal.not_positive_not_definite ' $(FORMAL)/mutant-run/logfile.txt
	@echo "formal-head: PASS on the head, FAIL as required on the mutated copy"

signoff-early: place
	signoff run $(SIGNOFF_CONF) --early $(RESULTS)/3_place.odb --out build/signoff-early

ci:
	scripts/ci.sh

# The README's layout picture, a reduced copy of the placement report's
# (ImageMagick from the distribution)
picture: report
	/usr/bin/convert $(REPORTS)/placement.png -resize 520x -colors 16 -strip png8:doc/placement.png

# Vt shares and typical-corner leakage of a database, the placed one unless VT_DB names another
VT_DB ?= $(RESULTS)/3_place.odb

vt-leakage:
	VT_DB=$(VT_DB) VT_REPORT=$(dir $(VT_DB))vt_leakage.txt openroad -exit -no_init -no_splash scripts/vt_leakage.tcl

# Everything under build/, which may be a link to a cache folder
clean:
	[ ! -d build ] || find build/ -mindepth 1 -maxdepth 1 -exec rm -rf {} +

# Layout after placement
# The tree, routing and final stages run in a folder of their own. The tree
# stage reads flow/cts.mk, which adds the SLVT clock cells to the placement
# settings; the later stages read flow/route.mk, which adds the routing and
# final-report settings to those. Each stage runs again only when the content
# of its inputs has changed, so an edit for routing leaves the tree standing.
CTS_BUILD    := build/layout
CTS_RESULTS  := $(CTS_BUILD)/results/asap7/brehat_cfu/base
CTS_REPORTS  := $(CTS_BUILD)/reports
LAYOUT_ORFS   = $(FLOW) DESIGN_CONFIG=$(ROOT)/flow/route.mk WORK_HOME=$(ROOT)/$(CTS_BUILD) \
	BREHAT_REPORTS=$(ROOT)/$(CTS_REPORTS) NUM_CORES=$(LAYOUT_CORES)
CTS_ORFS      = $(FLOW) DESIGN_CONFIG=$(ROOT)/flow/cts.mk WORK_HOME=$(ROOT)/$(CTS_BUILD) \
	BREHAT_REPORTS=$(ROOT)/$(CTS_REPORTS) NUM_CORES=$(LAYOUT_CORES)

# Thread counts are pinned for each stage, so that a stage repeats exactly
# and its stamp does not depend on the NUM_CORES of the call.
LAYOUT_CORES := 6
ROUTE_CORES  := 12
STAGE        := scripts/stage.sh
SDC          := flow/constraints/brehat_cfu.sdc
PLACE_INPUTS := $(RTL_FILES) flow/config.mk $(SDC) scripts/unit_area.py \
	$(addprefix flow/scripts/,floorplan.tcl scan_replace.tcl macro_place.tcl macro_check.tcl \
	pdn.tcl scan_stitch.tcl pins.tcl scan_enable_tree.tcl scan_enable_groups.tcl place_repair.tcl synth_keep.tcl report_place.tcl supply_grid.tcl vt_shares.tcl)
CTS_MK       := flow/config.mk flow/cts.mk
LAYOUT_MK    := $(CTS_MK) flow/route.mk

.PHONY: placed cts grt route eco final layout views

placed: flow-home
	$(STAGE) place $(RESULTS)/3_place.odb $(PLACE_INPUTS) -- \
		bash -c 'rm -rf $(BUILD) && make --no-print-directory report UNITS="$(UNITS)" DONT_USE="$(DONT_USE)"'

cts: flow-home
	$(STAGE) $(notdir $(CTS_BUILD))-cts $(CTS_RESULTS)/4_cts.odb $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc \
		$(RESULTS)/scan_chains.txt $(CTS_MK) $(SDC) flow/scripts/cts.tcl flow/scripts/post_cts.tcl \
		flow/scripts/scan_reorder.tcl flow/scripts/scan_enable_groups.tcl $(wildcard flow/scripts/clock_*.tcl) -- \
		bash -c 'mkdir -p $(CTS_RESULTS) && cp $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(CTS_RESULTS)/ && \
		cp $(RESULTS)/scan_chains.txt $(CTS_RESULTS)/scan_chains_placed.txt && \
		$(CTS_ORFS) do-cts'
	-CLOCK_DB=$(CTS_RESULTS)/4_cts.odb CLOCK_REPORT=$(CTS_REPORTS)/clock.txt \
		openroad -exit -no_init -no_splash -threads $(NUM_CORES) scripts/clock_report.tcl
	-DIAG_DB=$(CTS_RESULTS)/4_cts.odb DIAG_CORNER=TT DIAG_MODE=func DIAG_ROOT=$(ROOT) \
		openroad -exit -no_init -no_splash -threads $(NUM_CORES) scripts/clock_pin_slew.tcl \
		| tee $(CTS_REPORTS)/clock_pin_slew_tt.txt

grt: flow-home
	$(STAGE) $(notdir $(CTS_BUILD))-grt $(CTS_RESULTS)/5_1_grt.odb $(CTS_RESULTS)/4_cts.odb $(CTS_RESULTS)/4_cts.sdc $(LAYOUT_MK) \
		flow/scripts/route_layers.tcl -- \
		$(LAYOUT_ORFS) do-5_1_grt

# Hold endpoints that the global-route repair meets, by pin kind and by
# whether launch and capture share a clock branch root (on 4_cts.odb)
.PHONY: hold-endpoints
hold-endpoints: flow-home
	$(LAYOUT_ORFS) run RUN_SCRIPT=$(ROOT)/scripts/hold_endpoints.tcl RUN_LOG_NAME_STEM=5_hold_endpoints

# Detailed route, kept apart from the ECO's database
# The router runs in single steps with larger workers in its full passes,
# which halves the memory that its batches of workers hold
# (flow/scripts/route_steps.tcl).
route: flow-home
	$(STAGE) $(notdir $(CTS_BUILD))-route $(CTS_RESULTS)/5_2_route_drt.odb $(CTS_RESULTS)/5_1_grt.odb $(LAYOUT_MK) \
		flow/scripts/route_steps.tcl -- \
		bash -c '$(LAYOUT_ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(ROOT)/flow/scripts/route_steps.tcl \
			RUN_LOG_NAME_STEM=5_2_route && mv $(CTS_RESULTS)/5_2_route.odb $(CTS_RESULTS)/5_2_route_drt.odb'

# The ECO reads the parasitics that sign-off extracts from the detailed route.
# By default it swaps Vt only, which leaves the wires as they are; with
# BREHAT_ECO_REROUTE=1 in the environment it adds cells and routes again at the
# detailed route's thread count (see flow/scripts/eco.tcl).
ECO_SPEF     := $(CTS_BUILD)/eco-parasitics

eco: flow-home
	$(STAGE) $(notdir $(CTS_BUILD))-eco $(CTS_RESULTS)/5_2_route.odb $(CTS_RESULTS)/5_2_route_drt.odb $(CTS_RESULTS)/5_1_grt.sdc \
		$(LAYOUT_MK) $(SDC) $(SIGNOFF_CONF) signoff/brehat_cfu.limits.toml flow/scripts/eco.tcl flow/scripts/eco_procs.tcl -- \
		bash -c 'signoff run $(SIGNOFF_CONF) -D layout=5_2_route_drt --only parasitics --out $(ECO_SPEF) -j $(ROUTE_CORES) && \
		$(LAYOUT_ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_eco \
			BREHAT_ECO_SPEF=$(ROOT)/$(ECO_SPEF)/parasitics'

# Fill cells, final database, netlist, extraction and GDS
final: flow-home
	$(STAGE) $(notdir $(CTS_BUILD))-final $(CTS_RESULTS)/6_final.gds $(CTS_RESULTS)/5_2_route.odb $(LAYOUT_MK) -- \
		env QT_QPA_PLATFORM=offscreen $(LAYOUT_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc \
		do-6_final.sdc do-6_report do-gds

layout: placed
	$(MAKE) --no-print-directory cts
	$(MAKE) --no-print-directory grt
	$(MAKE) --no-print-directory route
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory final

# Hand-off views: GDS, abstract LEF, SS and FF Liberty, netlist, SPEF, SDC
# Each Liberty view is written in a session with its corner alone, since with
# both loaded the fast view takes the slow clock-to-output.
VIEWS        := build/views

views: flow-home
	$(STAGE) views $(VIEWS)/brehat_cfu.lef $(CTS_RESULTS)/6_final.odb $(CTS_RESULTS)/6_final.spef \
		$(SDC) flow/scripts/views.tcl -- \
		bash -c 'rm -rf $(VIEWS) && mkdir -p $(VIEWS) && \
		$(LAYOUT_ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=7_view_ss \
			CORNERS=slow BREHAT_VIEW_KIND=ss BREHAT_VIEWS=$(ROOT)/$(VIEWS) && \
		$(LAYOUT_ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=7_view_ff \
			CORNERS=fast BREHAT_VIEW_KIND=ff BREHAT_VIEWS=$(ROOT)/$(VIEWS) && \
		$(LAYOUT_ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=7_view_shift \
			CORNERS=slow BREHAT_VIEW_KIND=shift BREHAT_VIEWS=$(ROOT)/$(VIEWS) && \
		cp $(CTS_RESULTS)/6_final.gds $(VIEWS)/brehat_cfu.gds && \
		cp $(CTS_RESULTS)/6_final.v $(VIEWS)/brehat_cfu.v && \
		cp $(CTS_RESULTS)/6_final.spef $(VIEWS)/brehat_cfu.spef'
	python3 scripts/check_views.py $(VIEWS)

# The README's layout picture, from the final database (ImageMagick from the distribution)
PICTURE_STEM ?= 6_final

.PHONY: layout-picture
layout-picture: flow-home
	QT_QPA_PLATFORM=offscreen $(LAYOUT_ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/layout_picture.tcl \
		RUN_LOG_NAME_STEM=7_picture PICTURE_STEM=$(PICTURE_STEM)
	/usr/bin/convert $(CTS_REPORTS)/layout.png -resize 520x -colors 16 -strip png8:doc/layout.png

# From a clean checkout to GDS, views, the signoff command and the project's
# scripts; SIGNOFF_ARGS=--record writes runs/signoff.csv
SIGNOFF_ARGS ?=

.PHONY: signoff
signoff: flow-home
	$(MAKE) --no-print-directory layout
	$(MAKE) --no-print-directory views
	NUM_CORES=$(NUM_CORES) scripts/signoff.sh $(SIGNOFF_ARGS)

# Scan shift through every chain, of the placed database unless SCAN_DESIGN names another
SCAN_DESIGN  ?= $(RESULTS)/3_place.odb

.PHONY: scan-shift
scan-shift: flow-home
	scripts/scan_shift.sh $(SCAN_DESIGN) $(dir $(SCAN_DESIGN))scan_chains.txt

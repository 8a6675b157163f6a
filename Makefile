include tools/tools.mk

# A plain make builds the block to GDS and the hand-off views.
.DEFAULT_GOAL := all

SHELL := bash
.SHELLFLAGS := -eo pipefail -c

DESIGN_JSON ?= design.json
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
FLOW := build/flow
VIEWS := build/views
SDC := $(wildcard constraints/*.sdc)
FLOW_LIBRARY := flow/setup.tcl flow/scan.tcl $(SDC) $(LAYOUT_OPTIONS)
FILLED := $(FLOW)/final.odb $(FLOW)/final.def $(FLOW)/final.v $(FLOW)/final.sdc $(FLOW)/final_ss.spef $(FLOW)/final_ff.spef

.PHONY: all synth floorplan place clock global-route route eco final gds views layout-image check-flow check-routed equiv signoff

# FLOW
all: gds views

synth: $(FLOW)/synth.v
floorplan: $(FLOW)/floorplan.odb
place: $(FLOW)/place.odb
clock: $(FLOW)/clock.odb
global-route: $(FLOW)/global_route.odb
route: $(FLOW)/route.odb
eco: $(FLOW)/eco.odb
final: $(FILLED)
gds: $(FLOW)/final.gds

$(FLOW) $(VIEWS):
	mkdir -p $@

$(FLOW)/synth.v: $(RTL_FILES) tools/synth.tcl $(SDC) | $(FLOW)
	rm -rf $(FLOW)/synth_stages $(FLOW)/synth_hints
	$(SYNTH) $(FLOW) $(RTL_FILES) 2>&1 | tee $(FLOW)/synth.log

$(FLOW)/floorplan.odb: $(FLOW)/synth.v flow/floorplan.tcl flow/pdn.tcl $(FLOW_LIBRARY)
	$(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(FLOW)/floorplan.log

$(FLOW)/place.odb: $(FLOW)/floorplan.odb flow/place.tcl $(FLOW_LIBRARY)
	$(LAYOUT) flow/place.tcl 2>&1 | tee $(FLOW)/place.log

$(FLOW)/clock.odb: $(FLOW)/place.odb flow/clock.tcl $(FLOW_LIBRARY)
	$(LAYOUT) flow/clock.tcl 2>&1 | tee $(FLOW)/clock.log

$(FLOW)/global_route.odb: $(FLOW)/clock.odb flow/global_route.tcl $(FLOW_LIBRARY)
	$(LAYOUT) flow/global_route.tcl 2>&1 | tee $(FLOW)/global_route.log

$(FLOW)/route.odb: $(FLOW)/global_route.odb flow/route.tcl $(FLOW_LIBRARY)
	$(LAYOUT) flow/route.tcl 2>&1 | tee $(FLOW)/route.log

# The ECO stage repairs what the routed database still violates, and copies it unchanged when nothing does.
$(FLOW)/eco.odb: $(FLOW)/route.odb flow/eco.tcl $(FLOW_LIBRARY)
	$(LAYOUT) flow/eco.tcl 2>&1 | tee $(FLOW)/eco.log

$(FILLED) &: $(FLOW)/eco.odb flow/final.tcl $(FLOW_LIBRARY)
	$(LAYOUT) flow/final.tcl 2>&1 | tee $(FLOW)/final.log

$(FLOW)/final.gds: $(FLOW)/final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(FLOW)/final.def -rd design=aeq -rd gds_file=$@ 2>&1 | tee $(FLOW)/gds.log

# HAND-OFF VIEWS
# Each corner's Liberty is written in a session of its own, from constraints without the driving cells, which would otherwise be counted into every arc.
VIEW_FILES := $(VIEWS)/aeq.gds $(VIEWS)/aeq.lef $(VIEWS)/aeq_ss.lib $(VIEWS)/aeq_ff.lib $(VIEWS)/aeq.v $(VIEWS)/aeq_ss.spef $(VIEWS)/aeq_ff.spef $(VIEWS)/aeq_func.sdc $(VIEWS)/aeq_shift.sdc

views: $(VIEW_FILES)

$(VIEWS)/sdc/func.sdc: $(SDC) | $(VIEWS)
	mkdir -p $(VIEWS)/sdc
	for file in $(SDC); do sed '/^set_driving_cell/d' $$file > $(VIEWS)/sdc/$$(basename $$file); done

$(VIEWS)/aeq_%.lib: $(FILLED) $(VIEWS)/sdc/func.sdc flow/views.tcl $(FLOW_LIBRARY)
	VIEW_CORNER=$* $(LAYOUT) flow/views.tcl 2>&1 | tee $(VIEWS)/views_$*.log

$(VIEWS)/aeq.lef: $(VIEWS)/aeq_ss.lib

$(VIEWS)/aeq.gds: $(FLOW)/final.gds | $(VIEWS)
	cp $< $@

$(VIEWS)/aeq.v: $(FLOW)/final.v | $(VIEWS)
	cp $< $@

$(VIEWS)/aeq_%.spef: $(FLOW)/final_%.spef | $(VIEWS)
	cp $< $@

$(VIEWS)/aeq_%.sdc: $(FILLED) constraints/%.sdc flow/views_sdc.tcl $(FLOW_LIBRARY) | $(VIEWS)
	VIEW_MODE=$* $(LAYOUT) flow/views_sdc.tcl 2>&1 | tee $(VIEWS)/views_sdc_$*.log

# READ-BACK OF THE VIEWS
# The views are loaded as the chip takes them and held against the RTL ports, the pin plan and the port budgets, and the SDC views against the budgets and the mean clock arrival. CHECK_VIEWS names another folder of views, such as a damaged copy.
CHECK_VIEWS ?= $(VIEWS)
CHECK_VIEWS_OUT ?= build/check_views/$(notdir $(CHECK_VIEWS))
CHECK_VIEWS_CONFIG ?= aeq

.PHONY: check-views
define run_check_views
mkdir -p $(CHECK_VIEWS_OUT)
status=0; \
VIEWS_DIR=$(CHECK_VIEWS) VIEWS_OUT=$(CHECK_VIEWS_OUT) $(LAYOUT) scripts/check_views_netlist.tcl 2>&1 | tee $(CHECK_VIEWS_OUT)/netlist.log || status=1; \
VIEWS_DIR=$(CHECK_VIEWS) VIEWS_OUT=$(CHECK_VIEWS_OUT) VIEWS_CONFIG=$(CHECK_VIEWS_CONFIG) $(LAYOUT) scripts/check_views.tcl 2>&1 | tee $(CHECK_VIEWS_OUT)/check_views.log || status=1; \
for mode in func shift; do VIEWS_DIR=$(CHECK_VIEWS) VIEWS_CONFIG=$(CHECK_VIEWS_CONFIG) VIEWS_MODE=$$mode $(LAYOUT) scripts/check_views_sdc.tcl 2>&1 | tee $(CHECK_VIEWS_OUT)/sdc_$$mode.log || status=1; done; \
exit $$status
endef

check-views: $(VIEW_FILES) rtl/aeq.sv signoff/aeq.toml signoff/aeq.limits.toml scripts/check_views.tcl scripts/check_views_netlist.tcl scripts/check_views_sdc.tcl scripts/check_views_spec.py
	$(run_check_views)

layout-image: $(FLOW)/final.gds
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/layout_image.py -rd gds_file=$(FLOW)/final.gds -rd png_file=doc/layout.png

# CHECKS ON THE PLACED DESIGN
FLOW_CHECKS := scripts/check_floorplan.tcl scripts/check_fanout.tcl scripts/check_placed.tcl

check-flow: $(FLOW)/place.odb
	status=0; for check in $(FLOW_CHECKS); do $(LAYOUT) $$check || status=1; done; exit $$status

# One check of the placed design, by name, as CI runs them.
check-placed-%: $(FLOW)/place.odb
	$(LAYOUT) scripts/$*.tcl

define run_equiv
$(EQUIV) $(FLOW)/place.v $(RTL_FILES) 2>&1 | tee $(FLOW)/equiv.log
endef

equiv: $(FLOW)/place.odb
	$(run_equiv)

# CHECKS ON THE ROUTED DESIGN
ROUTED_CHECKS := scripts/check_clock.tcl scripts/check_vt.tcl

check-routed: $(FILLED)
	status=0; for check in $(ROUTED_CHECKS); do $(LAYOUT) $$check || status=1; done; exit $$status

# SIMULATION CHECKS
# The kit's Verilog models cover RVT only and lack the clock gate, so the cell models are generated from its Liberty. Each netlist is copied before the run, because the flow may rewrite it meanwhile.
CELL_MODELS := build/models/asap7_cells.v
MACRO_MODELS := sim/fakeram7_256x32.v sim/fakeram_256x64.v
SCAN_NETLIST ?= $(FLOW)/place.v
SCAN_OUT ?= build/scan
XCHECK_NETLIST ?= $(FLOW)/synth.v
XCHECK_OUT ?= build/xcheck
XCHECK_BENCH ?= tb/aeq_xcheck_tb.sv

.PHONY: scan-sim xcheck

$(CELL_MODELS): scripts/cell_models.tcl
	mkdir -p $(@D)
	tclsh scripts/cell_models.tcl $@

define run_scan_sim
mkdir -p $(SCAN_OUT)
cp $(SCAN_NETLIST) $(SCAN_OUT)/netlist.v
tclsh scripts/scan_chains.tcl $(SCAN_OUT)/netlist.v $(SCAN_OUT)/chains.txt $(SCAN_OUT)/chains.args 2>&1 | tee $(SCAN_OUT)/chains.log
$(call SIM_CHECK,aeq_scan_tb) $(CELL_MODELS) $(MACRO_MODELS) $(SCAN_OUT)/netlist.v tb/aeq_scan_tb.sv $$(cat $(SCAN_OUT)/chains.args) 2>&1 | tee $(SCAN_OUT)/scan_sim.log
grep -q '^SCAN PASS' $(SCAN_OUT)/scan_sim.log
endef

define run_xcheck
mkdir -p $(XCHECK_OUT)
cp $(XCHECK_NETLIST) $(XCHECK_OUT)/netlist.v
$(call SIM_CHECK,aeq_xcheck_tb) $(CELL_MODELS) $(MACRO_MODELS) $(RTL_FILES) $(XCHECK_BENCH) 2>&1 | tee $(XCHECK_OUT)/rtl.log
grep -q '^XCHECK PASS' $(XCHECK_OUT)/rtl.log
$(call SIM_CHECK,aeq_xcheck_tb) $(CELL_MODELS) $(MACRO_MODELS) $(XCHECK_OUT)/netlist.v $(XCHECK_BENCH) 2>&1 | tee $(XCHECK_OUT)/netlist.log
grep -q '^XCHECK PASS' $(XCHECK_OUT)/netlist.log
endef

scan-sim: $(SCAN_NETLIST) $(CELL_MODELS) scripts/scan_chains.tcl tb/aeq_scan_tb.sv
	$(run_scan_sim)

xcheck: $(XCHECK_NETLIST) $(CELL_MODELS) $(RTL_FILES) $(XCHECK_BENCH)
	$(run_xcheck)

# CHECKS ON THE BUILD AS IT STANDS
# The same checks with no prerequisites, so that they judge the files already built. The sign-off command runs its fault cases this way, in a copy of the build whose timestamps would otherwise make every stage run again.
.PHONY: equiv-built scan-sim-built xcheck-built check-views-built

check-built-%:
	$(LAYOUT) scripts/$*.tcl

equiv-built:
	$(run_equiv)

scan-sim-built:
	$(run_scan_sim)

xcheck-built:
	$(run_xcheck)

check-views-built:
	$(run_check_views)

# FAULT CASES
# A case damages the built files in place, so it is run only in a copy of the build, such as the one that the sign-off command makes for each fault.
case-%: tests/cases/%.tcl
	$(LAYOUT) $<

# ECO 1
# Release 1.1 adds the EVENTS register by an ECO on the routed release 1.0. The frozen sources stay as released: the patches in eco/eco1 are applied to a copy, whose design.json then names the patched files.
ECO1 := build/eco1
ECO1_FLOW := $(ECO1)/flow
ECO1_VIEWS := $(ECO1)/views
ECO1_WORK := $(ECO1)/work
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_DESIGN := $(ECO1)/src/design.json
ECO1_FILLED := $(ECO1_FLOW)/final.odb $(ECO1_FLOW)/final.def $(ECO1_FLOW)/final.v $(ECO1_FLOW)/final.sdc $(ECO1_FLOW)/final_ss.spef $(ECO1_FLOW)/final_ff.spef
ECO1_VIEW_FILES := $(patsubst $(VIEWS)/%,$(ECO1_VIEWS)/%,$(VIEW_FILES))
ECO1_RTL_FILES = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO1_DESIGN))

.PHONY: eco1-sources eco1 eco1-views

eco1-sources: $(ECO1_DESIGN)

eco1: $(ECO1_FLOW)/final.gds $(ECO1_VIEW_FILES)

eco1-views: $(ECO1_VIEW_FILES)

$(ECO1_DESIGN): $(ECO1_PATCHES) $(RTL_FILES) $(wildcard model/*.sv tb/*.sv) $(DESIGN_JSON) scripts/relocate_sources.py
	rm -rf $(ECO1)/src
	mkdir -p $(ECO1)/src
	cp -r rtl model tb $(DESIGN_JSON) $(ECO1)/src/
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1)/src -p1 --no-backup-if-mismatch --batch < $$patch; done
	python3 scripts/relocate_sources.py $@ $(ECO1)/src

# The patched sources are synthesized by the same script as release 1.0. This netlist is the reference of the equivalence checks on the ECO, so it takes the register copies of the release, which the ECO's netlist keeps.
$(ECO1_FLOW)/release_copies.txt: $(FLOW)/synth.v scripts/register_copies.py
	mkdir -p $(ECO1_FLOW)
	python3 scripts/register_copies.py $< $@

$(ECO1_FLOW)/synth.v: $(ECO1_DESIGN) $(ECO1_FLOW)/release_copies.txt tools/synth.tcl $(SDC)
	rm -rf $(ECO1_FLOW)/synth_stages $(ECO1_FLOW)/synth_hints
	SYNTH_COPIES=$(ECO1_FLOW)/release_copies.txt $(SYNTH) $(ECO1_FLOW) $(ECO1_RTL_FILES) 2>&1 | tee $(ECO1_FLOW)/synth.log

# The ECO script edits a copy of the released database.
$(ECO1_FLOW)/start.odb: $(FLOW)/final.odb
	mkdir -p $(ECO1_FLOW)
	cp $< $@

$(ECO1_FLOW)/eco.odb: $(ECO1_FLOW)/start.odb $(ECO1_FLOW)/synth.v eco/eco1/eco.tcl $(FLOW_LIBRARY)
	$(LAYOUT) eco/eco1/eco.tcl 2>&1 | tee $(ECO1_FLOW)/eco.log

# The final database and the views of the ECO come from the release's own scripts, run in a folder whose build/flow and build/views are the ECO's.
$(ECO1_WORK):
	mkdir -p $(ECO1_WORK)/build $(ECO1_VIEWS)
	for folder in flow constraints tools; do ln -sfn $(CURDIR)/$$folder $(ECO1_WORK)/$$folder; done
	ln -sfn $(CURDIR)/$(ECO1_FLOW) $(ECO1_WORK)/build/flow
	ln -sfn $(CURDIR)/$(ECO1_VIEWS) $(ECO1_WORK)/build/views

$(ECO1_FILLED) &: $(ECO1_FLOW)/eco.odb flow/final.tcl $(FLOW_LIBRARY) | $(ECO1_WORK)
	cd $(ECO1_WORK) && $(LAYOUT) flow/final.tcl 2>&1 | tee $(CURDIR)/$(ECO1_FLOW)/final.log

$(ECO1_FLOW)/final.gds: $(ECO1_FLOW)/final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(ECO1_FLOW)/final.def -rd design=aeq -rd gds_file=$@ 2>&1 | tee $(ECO1_FLOW)/gds.log

$(ECO1_VIEWS)/sdc/func.sdc: $(SDC) | $(ECO1_WORK)
	mkdir -p $(ECO1_VIEWS)/sdc
	for file in $(SDC); do sed '/^set_driving_cell/d' $$file > $(ECO1_VIEWS)/sdc/$$(basename $$file); done

$(ECO1_VIEWS)/aeq_%.lib: $(ECO1_FILLED) $(ECO1_VIEWS)/sdc/func.sdc flow/views.tcl $(FLOW_LIBRARY)
	cd $(ECO1_WORK) && VIEW_CORNER=$* $(LAYOUT) flow/views.tcl 2>&1 | tee $(CURDIR)/$(ECO1_VIEWS)/views_$*.log

$(ECO1_VIEWS)/aeq.lef: $(ECO1_VIEWS)/aeq_ss.lib

$(ECO1_VIEWS)/aeq.gds: $(ECO1_FLOW)/final.gds
	cp $< $@

$(ECO1_VIEWS)/aeq.v: $(ECO1_FLOW)/final.v
	cp $< $@

$(ECO1_VIEWS)/aeq_%.spef: $(ECO1_FLOW)/final_%.spef
	cp $< $@

$(ECO1_VIEWS)/aeq_%.sdc: $(ECO1_FILLED) constraints/%.sdc flow/views_sdc.tcl $(FLOW_LIBRARY) | $(ECO1_WORK)
	cd $(ECO1_WORK) && VIEW_MODE=$* $(LAYOUT) flow/views_sdc.tcl 2>&1 | tee $(CURDIR)/$(ECO1_VIEWS)/views_sdc_$*.log

# The cells that the ECO added, drawn over the routed block.
ECO1_ADDED := ^(eco1_|u_regs\.(events|lock_last))

.PHONY: eco1-image

eco1-image: $(ECO1_FLOW)/final.gds
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/eco_image.py -rd gds_file=$(ECO1_FLOW)/final.gds -rd def_file=$(ECO1_FLOW)/final.def -rd png_file=doc/eco1_cells.png -rd added='$(ECO1_ADDED)'

# CHECKS ON THE ECO
# The checks of the placed and routed release run on the ECO's final database, the simulations on the patched sources and the ECO's netlists.
ECO1_CHECKS := check_floorplan check_fanout check_placed check_clock check_vt

.PHONY: eco1-checks eco1-equiv eco1-scan-sim eco1-xcheck eco1-check-views eco1-events-view

eco1-checks: $(ECO1_FILLED)
	status=0; for check in $(ECO1_CHECKS); do CHECK=$$check $(LAYOUT) eco/eco1/checks.tcl || status=1; done; exit $$status

# The ECO's netlist keeps the register copies of release 1.0, so the proof takes the copy hints of the release's synthesis.
eco1-equiv: $(ECO1_FILLED) $(ECO1_DESIGN)
	EQUIV_ALIKE=$(FLOW)/synth_hints/copies/alike $(EQUIV) $(ECO1_FLOW)/final.v $(ECO1_RTL_FILES) 2>&1 | tee $(ECO1_FLOW)/equiv.log

eco1-scan-sim: $(ECO1_FILLED) $(CELL_MODELS)
	$(MAKE) scan-sim-built SCAN_NETLIST=$(ECO1_FLOW)/final.v SCAN_OUT=$(ECO1)/scan

eco1-xcheck: $(ECO1_FLOW)/synth.v $(ECO1_DESIGN) $(CELL_MODELS)
	$(MAKE) xcheck-built DESIGN_JSON=$(ECO1_DESIGN) XCHECK_NETLIST=$(ECO1_FLOW)/synth.v XCHECK_OUT=$(ECO1)/xcheck XCHECK_BENCH=$(ECO1)/src/tb/aeq_xcheck_tb.sv

eco1-check-views: $(ECO1_VIEW_FILES) eco1-events-view
	$(MAKE) check-views-built CHECK_VIEWS=$(ECO1_VIEWS) CHECK_VIEWS_OUT=build/check_views/eco1

# EVENTS read back through the APB pins of the hand-off netlist. EVENTS_VIEW names another netlist, such as that of release 1.0, where the register does not exist.
EVENTS_VIEW ?= $(ECO1_VIEWS)/aeq.v

EVENTS_OUT ?= $(ECO1)/events_view

eco1-events-view: $(CELL_MODELS)
	mkdir -p $(EVENTS_OUT)
	cp $(EVENTS_VIEW) $(EVENTS_OUT)/netlist.v
	$(call SIM_CHECK,events_view_tb) $(CELL_MODELS) $(MACRO_MODELS) $(EVENTS_OUT)/netlist.v eco/eco1/events_view_tb.sv 2>&1 | tee $(EVENTS_OUT)/sim.log
	grep -q '^EVENTS VIEW PASS' $(EVENTS_OUT)/sim.log

# THE TESTBENCH AT OTHER CLOCK RATIOS
# Release 1.1's testbench on its patched sources at 9, 8, 7, 6, 5 and 4 clk periods in half a pclk period, pclk near
# 100 MHz each time. BENCH_PERIODS_DESIGN names the design.json of other sources.
BENCH_PERIODS := 0.556 0.625 0.714 0.833 1.0 1.25
BENCH_PERIODS_DESIGN ?= $(ECO1_DESIGN)
BENCH_PERIODS_OUT ?= build/bench_periods

.PHONY: bench-periods bench-periods-built

BENCH_PERIODS_KEY ?= bench_periods

define run_bench_periods
BENCH_SIM="$(call SIM_CHECK,aeq_tb)" bash scripts/bench_periods.sh $(BENCH_PERIODS_DESIGN) $(BENCH_PERIODS_OUT) "$(BENCH_PERIODS)" $(CELL_MODELS) $(BENCH_PERIODS_KEY)
endef

bench-periods: $(ECO1_DESIGN) $(CELL_MODELS)
	$(run_bench_periods)

# The same on the sources as they stand, for the sign-off command's fault case.
bench-periods-built:
	$(run_bench_periods)

# SPEED GRADE AEQ_1200
# The grade runs release 1.1's function at 1.2 GHz on the same die and pins. Its sources are release 1.1's patched
# sources with the patches in grade/aeq_1200 on top. Synthesis and the flow run in a folder whose constraints are the
# grade's and whose build/flow and build/views are the grade's, and FLOW_GRADE names its settings next to the release's.
GRADE := build/aeq_1200
GRADE_FLOW := $(GRADE)/flow
GRADE_VIEWS := $(GRADE)/views
GRADE_WORK := $(GRADE)/work
GRADE_PATCHES := $(sort $(wildcard grade/aeq_1200/*.patch))
GRADE_DESIGN := $(GRADE)/src/design.json
GRADE_SDC := $(wildcard constraints/aeq_1200/*.sdc)
GRADE_LIBRARY := flow/setup.tcl flow/scan.tcl flow/grade_aeq_1200.tcl $(GRADE_SDC) $(LAYOUT_OPTIONS)
GRADE_FILLED := $(GRADE_FLOW)/final.odb $(GRADE_FLOW)/final.def $(GRADE_FLOW)/final.v $(GRADE_FLOW)/final.sdc $(GRADE_FLOW)/final_ss.spef $(GRADE_FLOW)/final_ff.spef
GRADE_VIEW_FILES := $(patsubst $(VIEWS)/%,$(GRADE_VIEWS)/%,$(VIEW_FILES))
GRADE_RTL_FILES = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(GRADE_DESIGN))
GRADE_RTL_PATHS = $$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))' $(CURDIR)/$(GRADE_DESIGN) $(CURDIR))
GRADE_LAYOUT := cd $(GRADE_WORK) && FLOW_GRADE=aeq_1200 $(LAYOUT)

.PHONY: aeq_1200 aeq_1200-sources aeq_1200-synth aeq_1200-place aeq_1200-global-route aeq_1200-views

aeq_1200: $(GRADE_FLOW)/final.gds $(GRADE_VIEW_FILES)
aeq_1200-sources: $(GRADE_DESIGN)
aeq_1200-synth: $(GRADE_FLOW)/synth.v
aeq_1200-place: $(GRADE_FLOW)/place.odb
aeq_1200-global-route: $(GRADE_FLOW)/global_route.odb
aeq_1200-views: $(GRADE_VIEW_FILES)

# STARTING POINT
# Release 1.1's routed database timed with the grade's constraints, each mode alone, with failing endpoints grouped
# by unit and stage and the worst paths taken apart.
GRADE_START := $(GRADE)/start

.PHONY: aeq_1200-start aeq_1200-timing

# The same report on the grade's own final database.
aeq_1200-timing: $(GRADE_FILLED)
	for mode in func shift; do \
		TIMING_DB=$(GRADE_FLOW)/final.odb TIMING_SPEF=$(GRADE_FLOW)/final_ss.spef TIMING_SDC=constraints/aeq_1200/$$mode.sdc \
		TIMING_REPORT=$(GRADE_FLOW)/timing_$$mode.txt $(LAYOUT) scripts/timing_groups.tcl > $(GRADE_FLOW)/timing_$$mode.log 2>&1 || exit 1; \
	done

aeq_1200-start: $(ECO1_FILLED)
	mkdir -p $(GRADE_START)
	for mode in func shift; do \
		TIMING_DB=$(ECO1_FLOW)/final.odb TIMING_SPEF=$(ECO1_FLOW)/final_ss.spef TIMING_SDC=constraints/aeq_1200/$$mode.sdc \
		TIMING_REPORT=$(GRADE_START)/$$mode.txt $(LAYOUT) scripts/timing_groups.tcl > $(GRADE_START)/$$mode.log 2>&1 || exit 1; \
	done

$(GRADE_DESIGN): $(ECO1_PATCHES) $(GRADE_PATCHES) $(RTL_FILES) $(wildcard model/*.sv tb/*.sv) $(DESIGN_JSON) scripts/relocate_sources.py
	rm -rf $(GRADE)/src
	mkdir -p $(GRADE)/src
	cp -r rtl model tb $(DESIGN_JSON) $(GRADE)/src/
	for patch in $(ECO1_PATCHES) $(GRADE_PATCHES); do patch -d $(GRADE)/src -p1 --no-backup-if-mismatch --batch < $$patch; done
	python3 scripts/relocate_sources.py $@ $(GRADE)/src

$(GRADE_WORK):
	mkdir -p $(GRADE_WORK)/build $(GRADE_FLOW) $(GRADE_VIEWS)
	for folder in flow tools scripts; do ln -sfn $(CURDIR)/$$folder $(GRADE_WORK)/$$folder; done
	ln -sfn $(CURDIR)/constraints/aeq_1200 $(GRADE_WORK)/constraints
	ln -sfn $(CURDIR)/$(GRADE_FLOW) $(GRADE_WORK)/build/flow
	ln -sfn $(CURDIR)/$(GRADE_VIEWS) $(GRADE_WORK)/build/views
	ln -sfn $(CURDIR)/$(FLOW) $(GRADE_WORK)/build/release

$(GRADE_FLOW)/synth.v: $(GRADE_DESIGN) tools/synth.tcl $(GRADE_SDC) | $(GRADE_WORK)
	rm -rf $(GRADE_FLOW)/synth_stages $(GRADE_FLOW)/synth_hints
	cd $(GRADE_WORK) && $(SYNTH) build/flow $(GRADE_RTL_PATHS) 2>&1 | tee $(CURDIR)/$(GRADE_FLOW)/synth.log

$(GRADE_FLOW)/floorplan.odb: $(GRADE_FLOW)/synth.v $(FLOW)/final.def flow/floorplan.tcl flow/pdn.tcl $(GRADE_LIBRARY) | $(GRADE_WORK)
	$(GRADE_LAYOUT) flow/floorplan.tcl 2>&1 | tee $(CURDIR)/$(GRADE_FLOW)/floorplan.log

$(GRADE_FLOW)/place.odb: $(GRADE_FLOW)/floorplan.odb flow/place.tcl $(GRADE_LIBRARY)
	$(GRADE_LAYOUT) flow/place.tcl 2>&1 | tee $(CURDIR)/$(GRADE_FLOW)/place.log

$(GRADE_FLOW)/clock.odb: $(GRADE_FLOW)/place.odb flow/clock.tcl $(GRADE_LIBRARY)
	$(GRADE_LAYOUT) flow/clock.tcl 2>&1 | tee $(CURDIR)/$(GRADE_FLOW)/clock.log

$(GRADE_FLOW)/global_route.odb: $(GRADE_FLOW)/clock.odb flow/global_route.tcl $(GRADE_LIBRARY)
	$(GRADE_LAYOUT) flow/global_route.tcl 2>&1 | tee $(CURDIR)/$(GRADE_FLOW)/global_route.log

$(GRADE_FLOW)/route.odb: $(GRADE_FLOW)/global_route.odb flow/route.tcl $(GRADE_LIBRARY)
	$(GRADE_LAYOUT) flow/route.tcl 2>&1 | tee $(CURDIR)/$(GRADE_FLOW)/route.log

$(GRADE_FLOW)/eco.odb: $(GRADE_FLOW)/route.odb flow/eco.tcl $(GRADE_LIBRARY)
	$(GRADE_LAYOUT) flow/eco.tcl 2>&1 | tee $(CURDIR)/$(GRADE_FLOW)/eco.log

$(GRADE_FILLED) &: $(GRADE_FLOW)/eco.odb flow/final.tcl $(GRADE_LIBRARY)
	$(GRADE_LAYOUT) flow/final.tcl 2>&1 | tee $(CURDIR)/$(GRADE_FLOW)/final.log

$(GRADE_FLOW)/final.gds: $(GRADE_FLOW)/final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(GRADE_FLOW)/final.def -rd design=aeq -rd gds_file=$@ 2>&1 | tee $(GRADE_FLOW)/gds.log

$(GRADE_VIEWS)/sdc/func.sdc: $(GRADE_SDC) | $(GRADE_WORK)
	mkdir -p $(GRADE_VIEWS)/sdc
	for file in $(GRADE_SDC); do sed '/^set_driving_cell/d' $$file > $(GRADE_VIEWS)/sdc/$$(basename $$file); done

$(GRADE_VIEWS)/aeq_%.lib: $(GRADE_FILLED) $(GRADE_VIEWS)/sdc/func.sdc flow/views.tcl $(GRADE_LIBRARY)
	cd $(GRADE_WORK) && VIEW_CORNER=$* FLOW_GRADE=aeq_1200 $(LAYOUT) flow/views.tcl 2>&1 | tee $(CURDIR)/$(GRADE_VIEWS)/views_$*.log

$(GRADE_VIEWS)/aeq.lef: $(GRADE_VIEWS)/aeq_ss.lib

$(GRADE_VIEWS)/aeq.gds: $(GRADE_FLOW)/final.gds
	cp $< $@

$(GRADE_VIEWS)/aeq.v: $(GRADE_FLOW)/final.v
	cp $< $@

$(GRADE_VIEWS)/aeq_%.spef: $(GRADE_FLOW)/final_%.spef
	cp $< $@

$(GRADE_VIEWS)/aeq_%.sdc: $(GRADE_FILLED) constraints/aeq_1200/%.sdc flow/views_sdc.tcl $(GRADE_LIBRARY) | $(GRADE_WORK)
	cd $(GRADE_WORK) && VIEW_MODE=$* FLOW_GRADE=aeq_1200 $(LAYOUT) flow/views_sdc.tcl 2>&1 | tee $(CURDIR)/$(GRADE_VIEWS)/views_sdc_$*.log

# The grade's routed block, drawn like release 1.0's.
.PHONY: aeq_1200-image

aeq_1200-image: $(GRADE_FLOW)/final.gds
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/layout_image.py -rd gds_file=$(GRADE_FLOW)/final.gds -rd png_file=doc/aeq_1200_layout.png

# CHECKS ON THE GRADE
# The project's checks of the placed and routed design run in the grade's folder, where build/flow and the constraints are the grade's.
.PHONY: aeq_1200-checks aeq_1200-equiv aeq_1200-scan-sim aeq_1200-xcheck aeq_1200-check-views aeq_1200-events-view

aeq_1200-checks: $(GRADE_FILLED)
	status=0; for check in $(FLOW_CHECKS) $(ROUTED_CHECKS); do ($(GRADE_LAYOUT) $$check) || status=1; done; exit $$status

aeq_1200-equiv: $(GRADE_FILLED) $(GRADE_DESIGN)
	$(EQUIV) $(GRADE_FLOW)/final.v $(GRADE_RTL_FILES) 2>&1 | tee $(GRADE_FLOW)/equiv.log

aeq_1200-scan-sim: $(GRADE_FILLED) $(CELL_MODELS)
	$(MAKE) scan-sim-built SCAN_NETLIST=$(GRADE_FLOW)/final.v SCAN_OUT=$(GRADE)/scan

aeq_1200-xcheck: $(GRADE_FLOW)/synth.v $(GRADE_DESIGN) $(CELL_MODELS)
	$(MAKE) xcheck-built DESIGN_JSON=$(GRADE_DESIGN) XCHECK_NETLIST=$(GRADE_FLOW)/synth.v XCHECK_OUT=$(GRADE)/xcheck XCHECK_BENCH=$(GRADE)/src/tb/aeq_xcheck_tb.sv

aeq_1200-check-views: $(GRADE_VIEW_FILES) aeq_1200-events-view
	$(MAKE) check-views-built CHECK_VIEWS=$(GRADE_VIEWS) CHECK_VIEWS_OUT=build/check_views/aeq_1200 CHECK_VIEWS_CONFIG=aeq_1200

aeq_1200-events-view: $(CELL_MODELS)
	$(MAKE) eco1-events-view EVENTS_VIEW=$(GRADE_VIEWS)/aeq.v EVENTS_OUT=$(GRADE)/events_view

# ECO 2
# Release 2.1 fixes the start-up request, the core's reset state and the snapshot interval compare by an ECO on the routed
# grade of release 2.0.1. Its sources are the grade's with the patches in eco/eco2 on top, and the ECO runs in a folder whose
# constraints are the grade's and whose build/flow and build/views are the ECO's.
ECO2 := build/eco2
ECO2_FLOW := $(ECO2)/flow
ECO2_VIEWS := $(ECO2)/views
ECO2_WORK := $(ECO2)/work
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
ECO2_DESIGN := $(ECO2)/src/design.json
ECO2_FILLED := $(ECO2_FLOW)/final.odb $(ECO2_FLOW)/final.def $(ECO2_FLOW)/final.v $(ECO2_FLOW)/final.sdc $(ECO2_FLOW)/final_ss.spef $(ECO2_FLOW)/final_ff.spef
ECO2_VIEW_FILES := $(patsubst $(VIEWS)/%,$(ECO2_VIEWS)/%,$(VIEW_FILES))
ECO2_RTL_FILES = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO2_DESIGN))
ECO2_RTL_PATHS = $$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))' $(CURDIR)/$(ECO2_DESIGN) $(CURDIR))
ECO2_LAYOUT := cd $(ECO2_WORK) && FLOW_GRADE=aeq_1200 $(LAYOUT)

.PHONY: eco2 eco2-sources eco2-synth eco2-views

eco2: $(ECO2_FLOW)/final.gds $(ECO2_VIEW_FILES)
eco2-sources: $(ECO2_DESIGN)
eco2-synth: $(ECO2_FLOW)/synth.v
eco2-views: $(ECO2_VIEW_FILES)

$(ECO2_DESIGN): $(ECO1_PATCHES) $(GRADE_PATCHES) $(ECO2_PATCHES) $(RTL_FILES) $(wildcard model/*.sv tb/*.sv) $(DESIGN_JSON) scripts/relocate_sources.py
	rm -rf $(ECO2)/src
	mkdir -p $(ECO2)/src
	cp -r rtl model tb $(DESIGN_JSON) $(ECO2)/src/
	for patch in $(ECO1_PATCHES) $(GRADE_PATCHES) $(ECO2_PATCHES); do patch -d $(ECO2)/src -p1 --no-backup-if-mismatch --batch < $$patch; done
	python3 scripts/relocate_sources.py $@ $(ECO2)/src

$(ECO2_WORK):
	mkdir -p $(ECO2_WORK)/build $(ECO2_FLOW) $(ECO2_VIEWS)
	for folder in flow tools scripts eco; do ln -sfn $(CURDIR)/$$folder $(ECO2_WORK)/$$folder; done
	ln -sfn $(CURDIR)/constraints/aeq_1200 $(ECO2_WORK)/constraints
	ln -sfn $(CURDIR)/$(ECO2_FLOW) $(ECO2_WORK)/build/flow
	ln -sfn $(CURDIR)/$(ECO2_VIEWS) $(ECO2_WORK)/build/views
	ln -sfn $(CURDIR)/$(FLOW) $(ECO2_WORK)/build/release

# The patched sources are synthesized by the grade's script and constraints. This netlist is the reference of the
# equivalence checks on the ECO, so it takes the register copies of the grade, which the ECO's netlist keeps.
$(ECO2_FLOW)/release_copies.txt: $(GRADE_FLOW)/synth.v scripts/register_copies.py | $(ECO2_WORK)
	python3 scripts/register_copies.py $< $@

$(ECO2_FLOW)/synth.v: $(ECO2_DESIGN) $(ECO2_FLOW)/release_copies.txt tools/synth.tcl $(GRADE_SDC) | $(ECO2_WORK)
	rm -rf $(ECO2_FLOW)/synth_stages $(ECO2_FLOW)/synth_hints
	cd $(ECO2_WORK) && SYNTH_COPIES=$(CURDIR)/$(ECO2_FLOW)/release_copies.txt $(SYNTH) build/flow $(ECO2_RTL_PATHS) 2>&1 | tee $(CURDIR)/$(ECO2_FLOW)/synth.log

# The ECO script edits a copy of release 2.0.1's routed database.
$(ECO2_FLOW)/start.odb: $(GRADE_FLOW)/final.odb | $(ECO2_WORK)
	cp $< $@

$(ECO2_FLOW)/eco.odb: $(ECO2_FLOW)/start.odb $(ECO2_FLOW)/synth.v eco/eco2/eco.tcl $(GRADE_LIBRARY)
	$(ECO2_LAYOUT) eco/eco2/eco.tcl 2>&1 | tee $(CURDIR)/$(ECO2_FLOW)/eco.log

# The final database and the views of the ECO come from the grade's own scripts, run in the ECO's folder.
$(ECO2_FILLED) &: $(ECO2_FLOW)/eco.odb flow/final.tcl $(GRADE_LIBRARY) | $(ECO2_WORK)
	$(ECO2_LAYOUT) flow/final.tcl 2>&1 | tee $(CURDIR)/$(ECO2_FLOW)/final.log

$(ECO2_FLOW)/final.gds: $(ECO2_FLOW)/final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(ECO2_FLOW)/final.def -rd design=aeq -rd gds_file=$@ 2>&1 | tee $(ECO2_FLOW)/gds.log

$(ECO2_VIEWS)/sdc/func.sdc: $(GRADE_SDC) | $(ECO2_WORK)
	mkdir -p $(ECO2_VIEWS)/sdc
	for file in $(GRADE_SDC); do sed '/^set_driving_cell/d' $$file > $(ECO2_VIEWS)/sdc/$$(basename $$file); done

$(ECO2_VIEWS)/aeq_%.lib: $(ECO2_FILLED) $(ECO2_VIEWS)/sdc/func.sdc flow/views.tcl $(GRADE_LIBRARY)
	cd $(ECO2_WORK) && VIEW_CORNER=$* FLOW_GRADE=aeq_1200 $(LAYOUT) flow/views.tcl 2>&1 | tee $(CURDIR)/$(ECO2_VIEWS)/views_$*.log

$(ECO2_VIEWS)/aeq.lef: $(ECO2_VIEWS)/aeq_ss.lib

$(ECO2_VIEWS)/aeq.gds: $(ECO2_FLOW)/final.gds
	cp $< $@

$(ECO2_VIEWS)/aeq.v: $(ECO2_FLOW)/final.v
	cp $< $@

$(ECO2_VIEWS)/aeq_%.spef: $(ECO2_FLOW)/final_%.spef
	cp $< $@

$(ECO2_VIEWS)/aeq_%.sdc: $(ECO2_FILLED) constraints/aeq_1200/%.sdc flow/views_sdc.tcl $(GRADE_LIBRARY) | $(ECO2_WORK)
	cd $(ECO2_WORK) && VIEW_MODE=$* FLOW_GRADE=aeq_1200 $(LAYOUT) flow/views_sdc.tcl 2>&1 | tee $(CURDIR)/$(ECO2_VIEWS)/views_sdc_$*.log

# The cells that the ECO added, drawn over the routed block.
ECO2_ADDED := ^(eco2_|u_regs\.(apb_active_sync|apb_started))

.PHONY: eco2-image

eco2-image: $(ECO2_FLOW)/final.gds
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/eco_image.py -rd gds_file=$(ECO2_FLOW)/final.gds -rd def_file=$(ECO2_FLOW)/final.def -rd png_file=doc/eco2_cells.png -rd added='$(ECO2_ADDED)'

# CHECKS ON ECO 2
# The project's checks of the placed and routed grade run on the ECO's final database in the ECO's folder, the
# simulations on the patched sources and the ECO's netlists.
.PHONY: eco2-checks eco2-equiv eco2-scan-sim eco2-xcheck eco2-check-views eco2-events-view eco2-bench-periods

eco2-checks: $(ECO2_FILLED)
	status=0; for check in $(ECO1_CHECKS); do (cd $(ECO2_WORK) && CHECK=$$check FLOW_GRADE=aeq_1200 $(LAYOUT) eco/eco2/checks.tcl) || status=1; done; exit $$status

# The ECO's netlist keeps the register copies of release 2.0.1, so the proof takes the copy hints of the grade's synthesis.
eco2-equiv: $(ECO2_FILLED) $(ECO2_DESIGN)
	EQUIV_ALIKE=$(GRADE_FLOW)/synth_hints/copies/alike $(EQUIV) $(ECO2_FLOW)/final.v $(ECO2_RTL_FILES) 2>&1 | tee $(ECO2_FLOW)/equiv.log

eco2-scan-sim: $(ECO2_FILLED) $(CELL_MODELS)
	$(MAKE) scan-sim-built SCAN_NETLIST=$(ECO2_FLOW)/final.v SCAN_OUT=$(ECO2)/scan

eco2-xcheck: $(ECO2_FLOW)/synth.v $(ECO2_DESIGN) $(CELL_MODELS)
	$(MAKE) xcheck-built DESIGN_JSON=$(ECO2_DESIGN) XCHECK_NETLIST=$(ECO2_FLOW)/synth.v XCHECK_OUT=$(ECO2)/xcheck XCHECK_BENCH=$(ECO2)/src/tb/aeq_xcheck_tb.sv

eco2-check-views: $(ECO2_VIEW_FILES) eco2-events-view
	VIEWS_PRESETN_CORE=1 $(MAKE) check-views-built CHECK_VIEWS=$(ECO2_VIEWS) CHECK_VIEWS_OUT=build/check_views/eco2 CHECK_VIEWS_CONFIG=aeq_1200

eco2-events-view: $(CELL_MODELS)
	$(MAKE) eco1-events-view EVENTS_VIEW=$(ECO2_VIEWS)/aeq.v EVENTS_OUT=$(ECO2)/events_view

# Start-up in every order of the two resets, four-state, on the fixed RTL and on the ECO's synthesized and final
# netlists, the bench's three start-up runs (clk periods in half a pclk period, and which power-up comes first).
# ECO2_START_NETLISTS names other netlists, such as release 2.0.1's.
ECO2_BENCH := eco/eco2/aeq_eco2_tb.sv
ECO2_START_RUNS := 5:0 6:1 4:2
ECO2_START_NETLISTS ?= $(ECO2_FLOW)/synth.v $(ECO2_FLOW)/final.v
ECO2_START_OUT ?= $(ECO2)/startup

.PHONY: eco2-startup eco2-startup-built

define run_eco2_startup
mkdir -p $(ECO2_START_OUT)
status=0; \
for run in $(ECO2_START_RUNS); do \
	ratio=$${run%:*}; rotate=$${run#*:}; \
	$(call SIM_CHECK,aeq_eco2_tb) $(CELL_MODELS) $(MACRO_MODELS) $(ECO2_RTL_FILES) $(ECO2)/src/model/aeq_model.sv $(ECO2)/src/tb/aeq_tb_pkg.sv $(ECO2_BENCH) +test=startup +pclk_half=$$ratio +rotate=$$rotate +period_ns=0.833 > $(ECO2_START_OUT)/rtl_$$ratio.log 2>&1; \
	if [ "$$(tail -n 1 $(ECO2_START_OUT)/rtl_$$ratio.log)" = "BENCH PASS" ]; then echo "PASS  rtl  pclk_half $$ratio"; else echo "FAIL  rtl  pclk_half $$ratio: $$(grep -m 1 -E 'MISMATCH|CHECK FAILED|WATCHDOG' $(ECO2_START_OUT)/rtl_$$ratio.log)"; status=1; fi; \
	for netlist in $(ECO2_START_NETLISTS); do \
		name=$$(basename $$netlist .v); \
		cp $$netlist $(ECO2_START_OUT)/$$name.v; \
		$(call SIM_CHECK,aeq_eco2_tb) $(CELL_MODELS) $(MACRO_MODELS) $(ECO2_START_OUT)/$$name.v $(ECO2)/src/model/aeq_model.sv $(ECO2)/src/tb/aeq_tb_pkg.sv $(ECO2_BENCH) +test=startup +pclk_half=$$ratio +rotate=$$rotate +period_ns=0.833 > $(ECO2_START_OUT)/$${name}_$$ratio.log 2>&1; \
		if [ "$$(tail -n 1 $(ECO2_START_OUT)/$${name}_$$ratio.log)" = "BENCH PASS" ]; then echo "PASS  $$name  pclk_half $$ratio"; else echo "FAIL  $$name  pclk_half $$ratio: $$(grep -m 1 -E 'MISMATCH|CHECK FAILED|WATCHDOG' $(ECO2_START_OUT)/$${name}_$$ratio.log)"; status=1; fi; \
	done; \
done; \
exit $$status
endef

eco2-startup: $(ECO2_FILLED) $(ECO2_DESIGN) $(CELL_MODELS)
	$(run_eco2_startup)

eco2-startup-built:
	$(run_eco2_startup)

# The testbench at the six periods on the fixed sources, where no run may fail.
eco2-bench-periods: $(ECO2_DESIGN) $(CELL_MODELS)
	$(MAKE) bench-periods-built BENCH_PERIODS_DESIGN=$(ECO2_DESIGN) BENCH_PERIODS_OUT=$(ECO2)/bench_periods BENCH_PERIODS_KEY=eco2_bench_periods

# REVISION B OF THE GRADE
# Release 2.2 (level aeq_1200b) lays release 2.1's function out anew on the grade's die, pins and pin order. Its sources
# are release 2.1's with the patches in grade/aeq_1200b on top, and its settings are flow/grade_aeq_1200b.tcl. Synthesis
# takes its register copies from a plan, which a probe synthesis of the same sources gives by counting each register's
# readers in the mapped netlist.
REVB := build/aeq_1200b
REVB_FLOW := $(REVB)/flow
REVB_PROBE := $(REVB)/probe
REVB_VIEWS := $(REVB)/views
REVB_WORK := $(REVB)/work
REVB_PATCHES := $(sort $(wildcard grade/aeq_1200b/*.patch))
REVB_DESIGN := $(REVB)/src/design.json
REVB_LIBRARY := flow/setup.tcl flow/scan.tcl flow/spares.tcl flow/grade_aeq_1200b.tcl $(GRADE_SDC) $(LAYOUT_OPTIONS)
REVB_FILLED := $(REVB_FLOW)/final.odb $(REVB_FLOW)/final.def $(REVB_FLOW)/final.v $(REVB_FLOW)/final.sdc $(REVB_FLOW)/final_ss.spef $(REVB_FLOW)/final_ff.spef
REVB_VIEW_FILES := $(patsubst $(VIEWS)/%,$(REVB_VIEWS)/%,$(VIEW_FILES))
REVB_RTL_FILES = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REVB_DESIGN))
REVB_RTL_PATHS = $$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))' $(CURDIR)/$(REVB_DESIGN) $(CURDIR))
REVB_LAYOUT := cd $(REVB_WORK) && FLOW_GRADE=aeq_1200b $(LAYOUT)

# The plan covers the delay line's samples and the tap registers, which hold most of release 2.1's copies. Other
# registers keep the bound of synthesis. The probe copies every register above 22 readers, and the plan then allows 21
# readers a copy, because scan stitching adds one and the limit is 24.
REVB_COPY_UNITS := u_delay_line.g_copy*.sample* u_adapt.u_tap_bank.g_part*.tap*
REVB_PROBE_BOUND := 22
REVB_COPY_READERS := 21

.PHONY: aeq_1200b aeq_1200b-sources aeq_1200b-synth aeq_1200b-floorplan aeq_1200b-place aeq_1200b-clock aeq_1200b-global-route aeq_1200b-views

aeq_1200b: $(REVB_FLOW)/final.gds $(REVB_VIEW_FILES)
aeq_1200b-sources: $(REVB_DESIGN)
aeq_1200b-synth: $(REVB_FLOW)/synth.v
aeq_1200b-floorplan: $(REVB_FLOW)/floorplan.odb
aeq_1200b-place: $(REVB_FLOW)/place.odb
aeq_1200b-clock: $(REVB_FLOW)/clock.odb
aeq_1200b-global-route: $(REVB_FLOW)/global_route.odb
aeq_1200b-views: $(REVB_VIEW_FILES)

$(REVB_DESIGN): $(ECO1_PATCHES) $(GRADE_PATCHES) $(ECO2_PATCHES) $(REVB_PATCHES) $(RTL_FILES) $(wildcard model/*.sv tb/*.sv) $(DESIGN_JSON) scripts/relocate_sources.py
	rm -rf $(REVB)/src
	mkdir -p $(REVB)/src
	cp -r rtl model tb $(DESIGN_JSON) $(REVB)/src/
	for patch in $(ECO1_PATCHES) $(GRADE_PATCHES) $(ECO2_PATCHES) $(REVB_PATCHES); do patch -d $(REVB)/src -p1 --no-backup-if-mismatch --batch < $$patch; done
	python3 scripts/relocate_sources.py $@ $(REVB)/src

$(REVB_WORK):
	mkdir -p $(REVB_WORK)/build $(REVB_FLOW) $(REVB_PROBE) $(REVB_VIEWS)
	for folder in flow tools scripts eco; do ln -sfn $(CURDIR)/$$folder $(REVB_WORK)/$$folder; done
	ln -sfn $(CURDIR)/constraints/aeq_1200 $(REVB_WORK)/constraints
	ln -sfn $(CURDIR)/$(REVB_FLOW) $(REVB_WORK)/build/flow
	ln -sfn $(CURDIR)/$(REVB_PROBE) $(REVB_WORK)/build/probe
	ln -sfn $(CURDIR)/$(REVB_VIEWS) $(REVB_WORK)/build/views
	ln -sfn $(CURDIR)/$(FLOW) $(REVB_WORK)/build/release

# COPY PLAN
# The probe synthesis counts the readers. Synthesis then takes the plan, and the plan is raised for the registers that
# it left over the bound, one synthesis at a time, until a synthesis leaves none. The round logs stay beside the netlist.
REVB_PLAN_ROUNDS := 10

$(REVB_PROBE)/synth.v: $(REVB_DESIGN) tools/synth.tcl $(GRADE_SDC) | $(REVB_WORK)
	rm -rf $(REVB_PROBE)/synth_stages $(REVB_PROBE)/synth_hints
	cd $(REVB_WORK) && SYNTH_COPY_BOUND=$(REVB_PROBE_BOUND) $(SYNTH) build/probe $(REVB_RTL_PATHS) 2>&1 | tee $(CURDIR)/$(REVB_PROBE)/synth.log

$(REVB_FLOW)/synth.v: $(REVB_DESIGN) $(REVB_PROBE)/synth.v scripts/copy_plan.py tools/synth.tcl $(GRADE_SDC) | $(REVB_WORK)
	python3 scripts/copy_plan.py $(REVB_PROBE)/synth.v $(REVB_COPY_READERS) "$(REVB_COPY_UNITS)" $(REVB_FLOW)/copies.txt
	for round in $$(seq $(REVB_PLAN_ROUNDS)); do \
		rm -rf $(REVB_FLOW)/synth_stages $(REVB_FLOW)/synth_hints; \
		(cd $(REVB_WORK) && SYNTH_COPY_UNITS="$(REVB_COPY_UNITS)" SYNTH_COPY_PLAN=$(CURDIR)/$(REVB_FLOW)/copies.txt $(SYNTH) build/flow $(REVB_RTL_PATHS)) > $(REVB_FLOW)/synth_round$$round.log 2>&1 || { rm -f $@; exit 1; }; \
		python3 scripts/copy_plan.py $@ $(REVB_COPY_READERS) "$(REVB_COPY_UNITS)" $(REVB_FLOW)/copies_next.txt $(REVB_FLOW)/copies.txt; \
		if cmp -s $(REVB_FLOW)/copies_next.txt $(REVB_FLOW)/copies.txt; then \
			cp $(REVB_FLOW)/synth_round$$round.log $(REVB_FLOW)/synth.log; \
			echo "copy plan: settled in round $$round"; \
			exit 0; \
		fi; \
		mv $(REVB_FLOW)/copies_next.txt $(REVB_FLOW)/copies.txt; \
	done; \
	rm -f $@; \
	echo "copy plan: not settled in $(REVB_PLAN_ROUNDS) rounds"; \
	exit 1

# LAYOUT
$(REVB_FLOW)/floorplan.odb: $(REVB_FLOW)/synth.v $(FLOW)/final.def flow/floorplan.tcl flow/pdn.tcl $(REVB_LIBRARY) | $(REVB_WORK)
	$(REVB_LAYOUT) flow/floorplan.tcl 2>&1 | tee $(CURDIR)/$(REVB_FLOW)/floorplan.log

$(REVB_FLOW)/place.odb: $(REVB_FLOW)/floorplan.odb flow/place.tcl $(REVB_LIBRARY)
	$(REVB_LAYOUT) flow/place.tcl 2>&1 | tee $(CURDIR)/$(REVB_FLOW)/place.log

$(REVB_FLOW)/clock.odb: $(REVB_FLOW)/place.odb flow/clock.tcl $(REVB_LIBRARY)
	$(REVB_LAYOUT) flow/clock.tcl 2>&1 | tee $(CURDIR)/$(REVB_FLOW)/clock.log

$(REVB_FLOW)/global_route.odb: $(REVB_FLOW)/clock.odb flow/global_route.tcl $(REVB_LIBRARY)
	$(REVB_LAYOUT) flow/global_route.tcl 2>&1 | tee $(CURDIR)/$(REVB_FLOW)/global_route.log

$(REVB_FLOW)/route.odb: $(REVB_FLOW)/global_route.odb flow/route.tcl $(REVB_LIBRARY)
	$(REVB_LAYOUT) flow/route.tcl 2>&1 | tee $(CURDIR)/$(REVB_FLOW)/route.log

$(REVB_FLOW)/eco.odb: $(REVB_FLOW)/route.odb flow/eco.tcl $(REVB_LIBRARY)
	$(REVB_LAYOUT) flow/eco.tcl 2>&1 | tee $(CURDIR)/$(REVB_FLOW)/eco.log

$(REVB_FILLED) &: $(REVB_FLOW)/eco.odb flow/final.tcl $(REVB_LIBRARY)
	$(REVB_LAYOUT) flow/final.tcl 2>&1 | tee $(CURDIR)/$(REVB_FLOW)/final.log

$(REVB_FLOW)/final.gds: $(REVB_FLOW)/final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(REVB_FLOW)/final.def -rd design=aeq -rd gds_file=$@ 2>&1 | tee $(REVB_FLOW)/gds.log

# VIEWS
$(REVB_VIEWS)/sdc/func.sdc: $(GRADE_SDC) | $(REVB_WORK)
	mkdir -p $(REVB_VIEWS)/sdc
	for file in $(GRADE_SDC); do sed '/^set_driving_cell/d' $$file > $(REVB_VIEWS)/sdc/$$(basename $$file); done

$(REVB_VIEWS)/aeq_%.lib: $(REVB_FILLED) $(REVB_VIEWS)/sdc/func.sdc flow/views.tcl $(REVB_LIBRARY)
	cd $(REVB_WORK) && VIEW_CORNER=$* FLOW_GRADE=aeq_1200b $(LAYOUT) flow/views.tcl 2>&1 | tee $(CURDIR)/$(REVB_VIEWS)/views_$*.log

$(REVB_VIEWS)/aeq.lef: $(REVB_VIEWS)/aeq_ss.lib

$(REVB_VIEWS)/aeq.gds: $(REVB_FLOW)/final.gds
	cp $< $@

$(REVB_VIEWS)/aeq.v: $(REVB_FLOW)/final.v
	cp $< $@

$(REVB_VIEWS)/aeq_%.spef: $(REVB_FLOW)/final_%.spef
	cp $< $@

$(REVB_VIEWS)/aeq_%.sdc: $(REVB_FILLED) constraints/aeq_1200/%.sdc flow/views_sdc.tcl $(REVB_LIBRARY) | $(REVB_WORK)
	cd $(REVB_WORK) && VIEW_MODE=$* FLOW_GRADE=aeq_1200b $(LAYOUT) flow/views_sdc.tcl 2>&1 | tee $(CURDIR)/$(REVB_VIEWS)/views_sdc_$*.log

# The routed block with the macros and the spare cells marked.
.PHONY: aeq_1200b-image

aeq_1200b-image: $(REVB_FLOW)/final.gds
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/spares_image.py -rd gds_file=$(REVB_FLOW)/final.gds -rd def_file=$(REVB_FLOW)/final.def \
		-rd lef_files="/opt/orfs/flow/platforms/asap7/lef/fakeram7_256x32.lef /opt/orfs/flow/platforms/asap7/lef/fakeram_256x64.lef" -rd png_file=doc/aeq_1200b_layout.png

# CHECKS ON REVISION B
# The floorplan check runs on the placed and on the final database. The simulations run on the patched sources and on
# revision B's netlists.
.PHONY: aeq_1200b-checks aeq_1200b-check-final-floorplan aeq_1200b-equiv aeq_1200b-scan-sim aeq_1200b-xcheck aeq_1200b-check-views aeq_1200b-events-view aeq_1200b-startup aeq_1200b-bench-periods aeq_1200b-spares

aeq_1200b-checks: $(REVB_FILLED)
	status=0; \
	for check in $(FLOW_CHECKS) $(ROUTED_CHECKS); do ($(REVB_LAYOUT) $$check) || status=1; done; \
	$(MAKE) aeq_1200b-check-final-floorplan || status=1; \
	exit $$status

# It names its files from the project's folder, so that a copy of the build, as the sign-off command's fault cases make, runs it too.
aeq_1200b-check-final-floorplan:
	FLOORPLAN_DB=$(REVB_FLOW)/final.odb FLOORPLAN_NETLIST=$(REVB_FLOW)/synth.v FLOW_GRADE=aeq_1200b $(LAYOUT) scripts/check_floorplan.tcl

aeq_1200b-equiv: $(REVB_FILLED) $(REVB_DESIGN)
	$(EQUIV) $(REVB_FLOW)/final.v $(REVB_RTL_FILES) 2>&1 | tee $(REVB_FLOW)/equiv.log

aeq_1200b-scan-sim: $(REVB_FILLED) $(CELL_MODELS)
	$(MAKE) scan-sim-built SCAN_NETLIST=$(REVB_FLOW)/final.v SCAN_OUT=$(REVB)/scan

aeq_1200b-xcheck: $(REVB_FLOW)/synth.v $(REVB_DESIGN) $(CELL_MODELS)
	$(MAKE) xcheck-built DESIGN_JSON=$(REVB_DESIGN) XCHECK_NETLIST=$(REVB_FLOW)/synth.v XCHECK_OUT=$(REVB)/xcheck XCHECK_BENCH=$(REVB)/src/tb/aeq_xcheck_tb.sv

aeq_1200b-check-views: $(REVB_VIEW_FILES) aeq_1200b-events-view
	VIEWS_PRESETN_CORE=1 $(MAKE) check-views-built CHECK_VIEWS=$(REVB_VIEWS) CHECK_VIEWS_OUT=build/check_views/aeq_1200b CHECK_VIEWS_CONFIG=aeq_1200

aeq_1200b-events-view: $(CELL_MODELS)
	$(MAKE) eco1-events-view EVENTS_VIEW=$(REVB_VIEWS)/aeq.v EVENTS_OUT=$(REVB)/events_view

# Release 2.1's start-up runs, four-state, on the patched sources and revision B's netlists.
aeq_1200b-startup: $(REVB_FILLED) $(REVB_DESIGN) $(CELL_MODELS)
	$(MAKE) eco2-startup-built ECO2=$(REVB) ECO2_DESIGN=$(REVB_DESIGN) ECO2_START_NETLISTS="$(REVB_FLOW)/synth.v $(REVB_FLOW)/final.v" ECO2_START_OUT=$(REVB)/startup

aeq_1200b-bench-periods: $(REVB_DESIGN) $(CELL_MODELS)
	$(MAKE) bench-periods-built BENCH_PERIODS_DESIGN=$(REVB_DESIGN) BENCH_PERIODS_OUT=$(REVB)/bench_periods BENCH_PERIODS_KEY=aeq_1200b_bench_periods

# The nearest spare of each kind to a point (SPARE_AT="x y" in um) or a cell (SPARE_AT=name) of the final database, or
# the nearest free one for each gate of a plan (SPARE_PLAN, written to SPARE_OUT).
SPARE_AT ?= 90 56
SPARE_PLAN ?=
SPARE_OUT ?=
aeq_1200b-spares: $(REVB_FILLED)
	cd $(REVB_WORK) && SPARE_AT="$(SPARE_AT)" SPARE_PLAN="$(SPARE_PLAN)" SPARE_OUT="$(SPARE_OUT)" $(LAYOUT) scripts/nearest_spares.tcl

# RELEASE 2.4: REVISION C OF THE GRADE
# Release 2.4 (level aeq_1200c) lays out release 2.3's function anew with the crossing fixes in grade/aeq_1200c, on
# revision B's die, pins, pin order, settings and copy plan. Its sources are release 2.2's with the patches of release
# 2.3 (eco/eco3/*.patch) and grade/aeq_1200c on top. Release 2.3's metal change is not needed here, so the ECO 3 stage
# in eco/eco3 stays outside this build; it runs at release 2.3's commit.
REVC := build/aeq_1200c
REVC_FLOW := $(REVC)/flow
REVC_PROBE := $(REVC)/probe
REVC_VIEWS := $(REVC)/views
REVC_WORK := $(REVC)/work
REVC_PATCHES := $(REVB_PATCHES) $(sort $(wildcard eco/eco3/*.patch)) $(sort $(wildcard grade/aeq_1200c/*.patch))
REVC_DESIGN := $(REVC)/src/design.json
REVC_FILLED := $(REVC_FLOW)/final.odb $(REVC_FLOW)/final.def $(REVC_FLOW)/final.v $(REVC_FLOW)/final.sdc $(REVC_FLOW)/final_ss.spef $(REVC_FLOW)/final_ff.spef
REVC_VIEW_FILES := $(patsubst $(VIEWS)/%,$(REVC_VIEWS)/%,$(VIEW_FILES))
REVC_RTL_FILES = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REVC_DESIGN))
REVC_RTL_PATHS = $$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))' $(CURDIR)/$(REVC_DESIGN) $(CURDIR))
REVC_LAYOUT := cd $(REVC_WORK) && FLOW_GRADE=aeq_1200b $(LAYOUT)

.PHONY: aeq_1200c aeq_1200c-sources aeq_1200c-synth aeq_1200c-floorplan aeq_1200c-place aeq_1200c-clock aeq_1200c-global-route aeq_1200c-route aeq_1200c-views

aeq_1200c: $(REVC_FLOW)/final.gds $(REVC_VIEW_FILES)
aeq_1200c-sources: $(REVC_DESIGN)
aeq_1200c-synth: $(REVC_FLOW)/synth.v
aeq_1200c-floorplan: $(REVC_FLOW)/floorplan.odb
aeq_1200c-place: $(REVC_FLOW)/place.odb
aeq_1200c-clock: $(REVC_FLOW)/clock.odb
aeq_1200c-global-route: $(REVC_FLOW)/global_route.odb
aeq_1200c-route: $(REVC_FLOW)/route.odb
aeq_1200c-views: $(REVC_VIEW_FILES)

$(REVC_DESIGN): $(ECO1_PATCHES) $(GRADE_PATCHES) $(ECO2_PATCHES) $(REVC_PATCHES) $(RTL_FILES) $(wildcard model/*.sv tb/*.sv) $(DESIGN_JSON) scripts/relocate_sources.py
	rm -rf $(REVC)/src
	mkdir -p $(REVC)/src
	cp -r rtl model tb $(DESIGN_JSON) $(REVC)/src/
	for patch in $(ECO1_PATCHES) $(GRADE_PATCHES) $(ECO2_PATCHES) $(REVC_PATCHES); do patch -d $(REVC)/src -p1 --no-backup-if-mismatch --batch < $$patch; done
	python3 scripts/relocate_sources.py $@ $(REVC)/src

$(REVC_WORK):
	mkdir -p $(REVC_WORK)/build $(REVC_FLOW) $(REVC_PROBE) $(REVC_VIEWS)
	for folder in flow tools scripts eco; do ln -sfn $(CURDIR)/$$folder $(REVC_WORK)/$$folder; done
	ln -sfn $(CURDIR)/constraints/aeq_1200 $(REVC_WORK)/constraints
	ln -sfn $(CURDIR)/$(REVC_FLOW) $(REVC_WORK)/build/flow
	ln -sfn $(CURDIR)/$(REVC_PROBE) $(REVC_WORK)/build/probe
	ln -sfn $(CURDIR)/$(REVC_VIEWS) $(REVC_WORK)/build/views
	ln -sfn $(CURDIR)/$(FLOW) $(REVC_WORK)/build/release

# COPY PLAN
# As for revision B: the probe counts the readers, and the plan is raised until a synthesis leaves no register over
# the bound. On these sources the plan still raised one to four registers a round after ten rounds and settled in
# round 19.
REVC_PLAN_ROUNDS := 24

$(REVC_PROBE)/synth.v: $(REVC_DESIGN) tools/synth.tcl $(GRADE_SDC) | $(REVC_WORK)
	rm -rf $(REVC_PROBE)/synth_stages $(REVC_PROBE)/synth_hints
	cd $(REVC_WORK) && SYNTH_COPY_BOUND=$(REVB_PROBE_BOUND) $(SYNTH) build/probe $(REVC_RTL_PATHS) 2>&1 | tee $(CURDIR)/$(REVC_PROBE)/synth.log

$(REVC_FLOW)/synth.v: $(REVC_DESIGN) $(REVC_PROBE)/synth.v scripts/copy_plan.py tools/synth.tcl $(GRADE_SDC) | $(REVC_WORK)
	python3 scripts/copy_plan.py $(REVC_PROBE)/synth.v $(REVB_COPY_READERS) "$(REVB_COPY_UNITS)" $(REVC_FLOW)/copies.txt
	for round in $$(seq $(REVC_PLAN_ROUNDS)); do \
		rm -rf $(REVC_FLOW)/synth_stages $(REVC_FLOW)/synth_hints; \
		(cd $(REVC_WORK) && SYNTH_COPY_UNITS="$(REVB_COPY_UNITS)" SYNTH_COPY_PLAN=$(CURDIR)/$(REVC_FLOW)/copies.txt $(SYNTH) build/flow $(REVC_RTL_PATHS)) > $(REVC_FLOW)/synth_round$$round.log 2>&1 || { rm -f $@; exit 1; }; \
		cp $(REVC_FLOW)/synth_round$$round.log $(REVC_FLOW)/synth.log; \
		python3 scripts/copy_plan.py $@ $(REVB_COPY_READERS) "$(REVB_COPY_UNITS)" $(REVC_FLOW)/copies_next.txt $(REVC_FLOW)/copies.txt; \
		if cmp -s $(REVC_FLOW)/copies_next.txt $(REVC_FLOW)/copies.txt; then \
			echo "copy plan: settled in round $$round"; \
			exit 0; \
		fi; \
		mv $(REVC_FLOW)/copies_next.txt $(REVC_FLOW)/copies.txt; \
	done; \
	rm -f $@; \
	echo "copy plan: not settled in $(REVC_PLAN_ROUNDS) rounds"; \
	exit 1

# LAYOUT
$(REVC_FLOW)/floorplan.odb: $(REVC_FLOW)/synth.v $(FLOW)/final.def flow/floorplan.tcl flow/pdn.tcl $(REVB_LIBRARY) | $(REVC_WORK)
	$(REVC_LAYOUT) flow/floorplan.tcl 2>&1 | tee $(CURDIR)/$(REVC_FLOW)/floorplan.log

$(REVC_FLOW)/place.odb: $(REVC_FLOW)/floorplan.odb flow/place.tcl $(REVB_LIBRARY)
	$(REVC_LAYOUT) flow/place.tcl 2>&1 | tee $(CURDIR)/$(REVC_FLOW)/place.log

$(REVC_FLOW)/clock.odb: $(REVC_FLOW)/place.odb flow/clock.tcl $(REVB_LIBRARY)
	$(REVC_LAYOUT) flow/clock.tcl 2>&1 | tee $(CURDIR)/$(REVC_FLOW)/clock.log

$(REVC_FLOW)/global_route.odb: $(REVC_FLOW)/clock.odb flow/global_route.tcl $(REVB_LIBRARY)
	$(REVC_LAYOUT) flow/global_route.tcl 2>&1 | tee $(CURDIR)/$(REVC_FLOW)/global_route.log

$(REVC_FLOW)/route.odb: $(REVC_FLOW)/global_route.odb flow/route.tcl $(REVB_LIBRARY)
	$(REVC_LAYOUT) flow/route.tcl 2>&1 | tee $(CURDIR)/$(REVC_FLOW)/route.log

$(REVC_FLOW)/eco.odb: $(REVC_FLOW)/route.odb flow/eco.tcl $(REVB_LIBRARY)
	$(REVC_LAYOUT) flow/eco.tcl 2>&1 | tee $(CURDIR)/$(REVC_FLOW)/eco.log

$(REVC_FILLED) &: $(REVC_FLOW)/eco.odb flow/final.tcl $(REVB_LIBRARY)
	$(REVC_LAYOUT) flow/final.tcl 2>&1 | tee $(CURDIR)/$(REVC_FLOW)/final.log

$(REVC_FLOW)/final.gds: $(REVC_FLOW)/final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(REVC_FLOW)/final.def -rd design=aeq -rd gds_file=$@ 2>&1 | tee $(REVC_FLOW)/gds.log

# VIEWS
$(REVC_VIEWS)/sdc/func.sdc: $(GRADE_SDC) | $(REVC_WORK)
	mkdir -p $(REVC_VIEWS)/sdc
	for file in $(GRADE_SDC); do sed '/^set_driving_cell/d' $$file > $(REVC_VIEWS)/sdc/$$(basename $$file); done

$(REVC_VIEWS)/aeq_%.lib: $(REVC_FILLED) $(REVC_VIEWS)/sdc/func.sdc flow/views.tcl $(REVB_LIBRARY)
	cd $(REVC_WORK) && VIEW_CORNER=$* FLOW_GRADE=aeq_1200b $(LAYOUT) flow/views.tcl 2>&1 | tee $(CURDIR)/$(REVC_VIEWS)/views_$*.log

$(REVC_VIEWS)/aeq.lef: $(REVC_VIEWS)/aeq_ss.lib

$(REVC_VIEWS)/aeq.gds: $(REVC_FLOW)/final.gds
	cp $< $@

$(REVC_VIEWS)/aeq.v: $(REVC_FLOW)/final.v
	cp $< $@

$(REVC_VIEWS)/aeq_%.spef: $(REVC_FLOW)/final_%.spef
	cp $< $@

$(REVC_VIEWS)/aeq_%.sdc: $(REVC_FILLED) constraints/aeq_1200/%.sdc flow/views_sdc.tcl $(REVB_LIBRARY) | $(REVC_WORK)
	cd $(REVC_WORK) && VIEW_MODE=$* FLOW_GRADE=aeq_1200b $(LAYOUT) flow/views_sdc.tcl 2>&1 | tee $(CURDIR)/$(REVC_VIEWS)/views_sdc_$*.log

# The routed block with the macros and the spare cells marked.
.PHONY: aeq_1200c-image

aeq_1200c-image: $(REVC_FLOW)/final.gds
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/spares_image.py -rd gds_file=$(REVC_FLOW)/final.gds -rd def_file=$(REVC_FLOW)/final.def \
		-rd lef_files="/opt/orfs/flow/platforms/asap7/lef/fakeram7_256x32.lef /opt/orfs/flow/platforms/asap7/lef/fakeram_256x64.lef" -rd png_file=doc/aeq_1200c_layout.png

# CHECKS ON REVISION C
# The checks of revision B, on revision C's databases, netlists and patched sources.
.PHONY: aeq_1200c-checks aeq_1200c-check-final-floorplan aeq_1200c-equiv aeq_1200c-scan-sim aeq_1200c-xcheck aeq_1200c-check-views aeq_1200c-events-view aeq_1200c-startup aeq_1200c-bench-periods aeq_1200c-spares aeq_1200c-bench aeq_1200c-bench-built

aeq_1200c-checks: $(REVC_FILLED)
	status=0; \
	for check in $(FLOW_CHECKS) $(ROUTED_CHECKS); do ($(REVC_LAYOUT) $$check) || status=1; done; \
	$(MAKE) aeq_1200c-check-final-floorplan || status=1; \
	exit $$status

# It names its files from the project's folder, so that a copy of the build, as the sign-off command's fault cases make, runs it too.
aeq_1200c-check-final-floorplan:
	FLOORPLAN_DB=$(REVC_FLOW)/final.odb FLOORPLAN_NETLIST=$(REVC_FLOW)/synth.v FLOW_GRADE=aeq_1200b $(LAYOUT) scripts/check_floorplan.tcl

aeq_1200c-equiv: $(REVC_FILLED) $(REVC_DESIGN)
	$(EQUIV) $(REVC_FLOW)/final.v $(REVC_RTL_FILES) 2>&1 | tee $(REVC_FLOW)/equiv.log

aeq_1200c-scan-sim: $(REVC_FILLED) $(CELL_MODELS)
	$(MAKE) scan-sim-built SCAN_NETLIST=$(REVC_FLOW)/final.v SCAN_OUT=$(REVC)/scan

aeq_1200c-xcheck: $(REVC_FLOW)/synth.v $(REVC_DESIGN) $(CELL_MODELS)
	$(MAKE) xcheck-built DESIGN_JSON=$(REVC_DESIGN) XCHECK_NETLIST=$(REVC_FLOW)/synth.v XCHECK_OUT=$(REVC)/xcheck XCHECK_BENCH=$(REVC)/src/tb/aeq_xcheck_tb.sv

aeq_1200c-check-views: $(REVC_VIEW_FILES) aeq_1200c-events-view
	VIEWS_PRESETN_CORE=1 $(MAKE) check-views-built CHECK_VIEWS=$(REVC_VIEWS) CHECK_VIEWS_OUT=build/check_views/aeq_1200c CHECK_VIEWS_CONFIG=aeq_1200

aeq_1200c-events-view: $(CELL_MODELS)
	$(MAKE) eco1-events-view EVENTS_VIEW=$(REVC_VIEWS)/aeq.v EVENTS_OUT=$(REVC)/events_view

# Release 2.1's start-up runs, four-state, on the patched sources and revision C's netlists.
aeq_1200c-startup: $(REVC_FILLED) $(REVC_DESIGN) $(CELL_MODELS)
	$(MAKE) eco2-startup-built ECO2=$(REVC) ECO2_DESIGN=$(REVC_DESIGN) ECO2_START_NETLISTS="$(REVC_FLOW)/synth.v $(REVC_FLOW)/final.v" ECO2_START_OUT=$(REVC)/startup

aeq_1200c-bench-periods: $(REVC_DESIGN) $(CELL_MODELS)
	$(MAKE) bench-periods-built BENCH_PERIODS_DESIGN=$(REVC_DESIGN) BENCH_PERIODS_OUT=$(REVC)/bench_periods BENCH_PERIODS_KEY=aeq_1200c_bench_periods

aeq_1200c-spares: $(REVC_FILLED)
	cd $(REVC_WORK) && SPARE_AT="$(SPARE_AT)" SPARE_PLAN="$(SPARE_PLAN)" SPARE_OUT="$(SPARE_OUT)" $(LAYOUT) scripts/nearest_spares.tcl

# The cold-start and crossing benches, run by run as the sign-off configuration lists them (a % stands for a space),
# on the patched sources or on REVC_BENCH_DESIGN's RTL with the patched model. A run passes on its BENCH PASS line.
REVC_BENCHES := aeq_eco3_tb:eco/eco3/aeq_eco3_tb.sv aeq_crossing_tb:grade/aeq_1200c/aeq_crossing_tb.sv
REVC_BENCH_OUT ?= $(REVC)/bench
REVC_BENCH_DESIGN ?= $(REVC_DESIGN)
REVC_BENCH_ONLY ?=
bench_runs = $$(python3 -c 'import tomllib, sys; print(" ".join(run.replace(" ", "%") for bench in tomllib.load(open(sys.argv[1], "rb"))["extra_bench"] if bench["top"] == sys.argv[2] for run in bench["plusargs"]))' signoff/aeq_1200c.toml $(1))

aeq_1200c-bench: $(REVC_DESIGN) $(CELL_MODELS)
	$(MAKE) aeq_1200c-bench-built

aeq_1200c-bench-built:
	mkdir -p $(REVC_BENCH_OUT)
	status=0; \
	files=$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REVC_BENCH_DESIGN)); \
	for entry in $(if $(REVC_BENCH_ONLY),$(filter $(REVC_BENCH_ONLY):%,$(REVC_BENCHES)),$(REVC_BENCHES)); do \
		top=$${entry%%:*}; bench=$${entry#*:}; \
		for run in $(call bench_runs,$$top); do \
			args=$$(echo $$run | tr '%' ' '); \
			name=$$top$$(echo " $$args" | tr -c 'a-zA-Z0-9_=\n' '_' | tr -s '_'); \
			$(SIM) --top $$top --timescale 1ns/1ps --seed 1 --threads 4 $(CELL_MODELS) $(MACRO_MODELS) $$files $(REVC)/src/model/aeq_model.sv $(REVC)/src/tb/aeq_tb_pkg.sv $$bench $$args > $(REVC_BENCH_OUT)/$$name.log 2>&1; \
			if tail -n 1 $(REVC_BENCH_OUT)/$$name.log | grep -q '^BENCH PASS'; then echo "PASS  $$top $$args"; else echo "FAIL  $$top $$args"; status=1; fi; \
		done; \
	done; \
	exit $$status

# SIGN-OFF
# The sign-off command and the project's own checks run on release 1.0, on the grade, on its revisions B and C and on
# the ECOs of releases 1.1 and 2.1, and the target fails if any of them fails. The testbench at other clock ratios counts its listed misses as open.
# SIGNOFF_ARGS passes --record or --release to the command.
SIGNOFF_ARGS ?=

.PHONY: signoff-release signoff-eco1 signoff-aeq_1200 signoff-eco2 signoff-aeq_1200b signoff-aeq_1200c

signoff: $(FLOW)/final.gds $(FILLED) views $(CELL_MODELS) $(ECO1_FLOW)/final.gds $(ECO1_VIEW_FILES) $(GRADE_FLOW)/final.gds $(GRADE_VIEW_FILES) $(ECO2_FLOW)/final.gds $(ECO2_VIEW_FILES) $(REVB_FLOW)/final.gds $(REVB_VIEW_FILES) $(REVC_FLOW)/final.gds $(REVC_VIEW_FILES)
	status=0; \
	$(MAKE) signoff-release || status=1; \
	$(MAKE) signoff-eco1 || status=1; \
	$(MAKE) signoff-aeq_1200 || status=1; \
	$(MAKE) signoff-eco2 || status=1; \
	$(MAKE) signoff-aeq_1200b || status=1; \
	$(MAKE) signoff-aeq_1200c || status=1; \
	exit $$status

signoff-release: $(FLOW)/final.gds $(FILLED) views $(CELL_MODELS)
	status=0; \
	signoff run signoff/aeq.toml -j 8 $(SIGNOFF_ARGS) || status=1; \
	for check in $(FLOW_CHECKS) $(ROUTED_CHECKS); do $(LAYOUT) $$check || status=1; done; \
	$(MAKE) equiv || status=1; \
	$(MAKE) scan-sim SCAN_NETLIST=$(FLOW)/final.v || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) check-views || status=1; \
	exit $$status

signoff-eco1: $(ECO1_FLOW)/final.gds $(ECO1_VIEW_FILES) $(CELL_MODELS)
	status=0; \
	signoff run signoff/aeq_eco1.toml -j 8 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) eco1-checks || status=1; \
	$(MAKE) eco1-equiv || status=1; \
	$(MAKE) eco1-scan-sim || status=1; \
	$(MAKE) eco1-xcheck || status=1; \
	$(MAKE) eco1-check-views || status=1; \
	$(MAKE) bench-periods || status=1; \
	exit $$status

signoff-aeq_1200: $(GRADE_FLOW)/final.gds $(GRADE_VIEW_FILES) $(CELL_MODELS)
	status=0; \
	signoff run signoff/aeq_1200.toml -j 8 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) aeq_1200-checks || status=1; \
	$(MAKE) aeq_1200-equiv || status=1; \
	$(MAKE) aeq_1200-scan-sim || status=1; \
	$(MAKE) aeq_1200-xcheck || status=1; \
	$(MAKE) aeq_1200-check-views || status=1; \
	exit $$status

signoff-eco2: $(ECO2_FLOW)/final.gds $(ECO2_VIEW_FILES) $(CELL_MODELS)
	status=0; \
	signoff run signoff/aeq_1200_eco2.toml -j 8 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) eco2-checks || status=1; \
	$(MAKE) eco2-equiv || status=1; \
	$(MAKE) eco2-scan-sim || status=1; \
	$(MAKE) eco2-xcheck || status=1; \
	$(MAKE) eco2-check-views || status=1; \
	$(MAKE) eco2-startup || status=1; \
	$(MAKE) eco2-bench-periods || status=1; \
	exit $$status

signoff-aeq_1200b: $(REVB_FLOW)/final.gds $(REVB_VIEW_FILES) $(CELL_MODELS)
	status=0; \
	signoff run signoff/aeq_1200b.toml -j 8 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) aeq_1200b-checks || status=1; \
	$(MAKE) aeq_1200b-equiv || status=1; \
	$(MAKE) aeq_1200b-scan-sim || status=1; \
	$(MAKE) aeq_1200b-xcheck || status=1; \
	$(MAKE) aeq_1200b-check-views || status=1; \
	$(MAKE) aeq_1200b-startup || status=1; \
	$(MAKE) aeq_1200b-bench-periods || status=1; \
	exit $$status

signoff-aeq_1200c: $(REVC_FLOW)/final.gds $(REVC_VIEW_FILES) $(CELL_MODELS)
	status=0; \
	signoff run signoff/aeq_1200c.toml -j 8 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) aeq_1200c-checks || status=1; \
	$(MAKE) aeq_1200c-equiv || status=1; \
	$(MAKE) aeq_1200c-scan-sim || status=1; \
	$(MAKE) aeq_1200c-xcheck || status=1; \
	$(MAKE) aeq_1200c-check-views || status=1; \
	$(MAKE) aeq_1200c-startup || status=1; \
	$(MAKE) aeq_1200c-bench-periods || status=1; \
	exit $$status

# CI
# Every step runs even after a failure, and the last line counts the steps that passed and failed.
.PHONY: ci
ci:
	bash scripts/ci.sh

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC = constraints/keflavik_txd_func.sdc
SDC_SHIFT = constraints/keflavik_txd_shift.sdc
SIGNOFF = signoff/keflavik_txd.toml

# REVISIONS
# REVISION=narrow builds the narrow outline in a folder of its own, from the
# netlist and floorplan DEF of the base revision, which a make of the base
# folder keeps current. The thread count is part of every layout stage's
# stamp, so give both revisions the same THREADS, or the base is built again.
REVISION ?= base
ifeq ($(REVISION),narrow)
BUILD ?= build/narrow
BASE_BUILD ?= build/flow
ifeq ($(abspath $(BUILD)),$(abspath $(BASE_BUILD)))
$(error the narrow revision needs a folder apart from the base one in $(BASE_BUILD))
endif
BASE_DEF = $(BASE_BUILD)/layout/floorplan.def
NETLIST_BUILD = $(BASE_BUILD)
FLOORPLAN_SCRIPT = flow/floorplan_narrow.tcl
SIGNOFF_VARS = -D layout_dir=$(LAYOUT_DIR) -D synth_dir=$(SYNTH_DIR) -D handoff_dir=$(BUILD)/handoff -D revision=_narrow
START_UTILIZATION = 0.48
else ifeq ($(REVISION),base)
BUILD ?= build/flow
NETLIST_BUILD = $(BUILD)
FLOORPLAN_SCRIPT = flow/floorplan.tcl
else
$(error REVISION is base or narrow, not $(REVISION))
endif
STAMPS = $(BUILD)/stamps
SYNTH_DIR = $(NETLIST_BUILD)/synth
LAYOUT_DIR = $(BUILD)/layout
NETLIST = $(SYNTH_DIR)/$(TOP).v
FLOW_COMMON = flow/config.tcl flow/libraries.tcl flow/checks.tcl flow/cleanup.tcl flow/report.tcl
FLOW_CORNERS = flow/config.tcl flow/corners.tcl flow/checks.tcl flow/cleanup.tcl flow/report.tcl

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts route eco finish gds handoff views image route-image early equiv equiv-place check-floorplan bench signoff own-checks scan-order model ci clean FORCE

all: gds

# CONTENT STAMPS
# A stage reruns when the hash of its inputs changes, never for a date alone.
define stamp
$(STAMPS)/$(1).hash: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# SYNTHESIS
ifeq ($(REVISION),narrow)
$(NETLIST) $(BASE_DEF) &: FORCE
	$(MAKE) --no-print-directory REVISION=base BUILD=$(BASE_BUILD) floorplan
else
$(eval $(call stamp,synth,design.json $(RTL) $(SDC_FUNC) tools/synth.tcl tools/tools.mk,$(SYNTH_RUN)))
$(NETLIST): $(STAMPS)/synth.hash
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) $(SYNTH_DIR) $(SDC_FUNC) $(TOP) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log || true
endif
synth: $(NETLIST)

# FLOORPLAN, GRID AND SCAN FLOPS
LAYOUT_ENV = REVISION=$(REVISION) LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(NETLIST) SDC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) \
  $(if $(BASE_DEF),BASE_DEF=$(BASE_DEF))
$(eval $(call stamp,floorplan,$(NETLIST) $(SDC_FUNC) $(FLOW_COMMON) $(FLOORPLAN_SCRIPT) $(BASE_DEF) flow/pdn.tcl flow/scan_replace.tcl,$(PNR_RUN)))
$(LAYOUT_DIR)/scan.odb: $(STAMPS)/floorplan.hash
	@mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_ENV) $(PNR_RUN) -log $(LAYOUT_DIR)/floorplan.log $(FLOORPLAN_SCRIPT) > /dev/null
	$(LAYOUT_ENV) $(PNR_RUN) -log $(LAYOUT_DIR)/pdn.log flow/pdn.tcl > /dev/null
	$(LAYOUT_ENV) $(PNR_RUN) -log $(LAYOUT_DIR)/scan_replace.log flow/scan_replace.tcl > /dev/null
	@grep -E '^(Standard|Core|Die|Utilization|Pin|Swapped)' $(LAYOUT_DIR)/floorplan.log $(LAYOUT_DIR)/scan_replace.log
floorplan: $(LAYOUT_DIR)/scan.odb

# PLACEMENT
$(eval $(call stamp,place,$(LAYOUT_DIR)/scan.odb $(SDC_FUNC) $(FLOW_COMMON) flow/global_place.tcl flow/scan_stitch.tcl flow/place.tcl,$(PNR_RUN)))
$(LAYOUT_DIR)/place.def: $(STAMPS)/place.hash
	$(LAYOUT_ENV) $(PNR_RUN) -log $(LAYOUT_DIR)/global_place.log flow/global_place.tcl > /dev/null
	$(LAYOUT_ENV) $(PNR_RUN) -log $(LAYOUT_DIR)/place.log flow/place.tcl > /dev/null
	@cat $(LAYOUT_DIR)/place_report.txt
place: $(LAYOUT_DIR)/place.def

# CLOCK TREE AND REPAIR
$(eval $(call stamp,cts,$(LAYOUT_DIR)/place.def $(SDC_FUNC) $(FLOW_CORNERS) flow/cts.tcl flow/scan_order.tcl,$(PNR_RUN)))
$(LAYOUT_DIR)/cts.def: $(STAMPS)/cts.hash
	$(LAYOUT_ENV) $(PNR_RUN) -log $(LAYOUT_DIR)/cts.log flow/cts.tcl > /dev/null
	@grep -E '^(worst|total|macro_hold|cells|slvt_share|utilization)' $(LAYOUT_DIR)/cts_report.txt
cts: $(LAYOUT_DIR)/cts.def

# ROUTING
$(eval $(call stamp,route,$(LAYOUT_DIR)/cts.def $(SDC_FUNC) $(FLOW_CORNERS) flow/route.tcl,$(PNR_RUN)))
$(LAYOUT_DIR)/route.def: $(STAMPS)/route.hash
	$(LAYOUT_ENV) $(PNR_RUN) -log $(LAYOUT_DIR)/route.log flow/route.tcl > /dev/null
	@cat $(LAYOUT_DIR)/global_route_report.txt
route: $(LAYOUT_DIR)/route.def

# ECO ON EXTRACTED TIMING
$(eval $(call stamp,eco,$(LAYOUT_DIR)/route.def $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_CORNERS) flow/eco.tcl,$(PNR_RUN)))
$(LAYOUT_DIR)/eco.def: $(STAMPS)/eco.hash
	$(LAYOUT_ENV) $(PNR_RUN) -log $(LAYOUT_DIR)/eco.log flow/eco.tcl > /dev/null
	@cat $(LAYOUT_DIR)/eco_before.txt
eco: $(LAYOUT_DIR)/eco.def

# FILL AND FINAL VIEWS
# The ECO's database is the final one; ROUTED=route takes the router's instead.
ROUTED ?= eco
$(eval $(call stamp,finish,$(LAYOUT_DIR)/$(ROUTED).def $(SDC_FUNC) $(FLOW_CORNERS) flow/finish.tcl,$(PNR_RUN) $(ROUTED)))
$(LAYOUT_DIR)/final.def: $(STAMPS)/finish.hash
	$(LAYOUT_ENV) ROUTED=$(ROUTED) $(PNR_RUN) -log $(LAYOUT_DIR)/finish.log flow/finish.tcl > /dev/null
	@cat $(LAYOUT_DIR)/final_report.txt
finish: $(LAYOUT_DIR)/final.def

# GDS
# KLayout merges the cells' drawn layouts into the DEF with the platform's layer map.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
GDS_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef fakeram7_64x28.lef)
GDS_CELLS = $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def flow/stream_gds.py
	$(PYTHON_EXE) flow/stream_gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt $< $@ $(GDS_LEFS) -- $(GDS_CELLS)
gds: $(LAYOUT_DIR)/final.gds

# HAND-OFF VIEWS
# The timing views come from a copy of the functional SDC without its
# driving cells, whose delay would otherwise enter every arc. Each corner is
# written in a session of its own.
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/handoff_work
HANDOFF_CORNERS = ss tt ff
HANDOFF_SDC = $(HANDOFF_WORK)/$(TOP)_views.sdc
DROP_DRIVERS = sed -e /^set_driving_cell/d
# The committed views leave out the writer's first comment line, which names
# the tool and its version (tools/README.rst gives them).
DROP_TOOL_LINE = sed -i -e '1{/generated-by:/d}'
HANDOFF_ENV = LAYOUT_DIR=$(LAYOUT_DIR) HANDOFF_DIR=$(HANDOFF_DIR) SDC=$(HANDOFF_SDC)
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .lef .v _func.sdc _shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))

$(HANDOFF_SDC): $(SDC_FUNC)
	@mkdir -p $(@D)
	$(DROP_DRIVERS) $< > $@
	@! grep -n set_driving_cell $@

$(eval $(call stamp,handoff,$(LAYOUT_DIR)/final.def flow/config.tcl flow/libraries.tcl flow/handoff.tcl,$(PNR_RUN)))
$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v &: $(STAMPS)/handoff.hash
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(HANDOFF_ENV) $(PNR_RUN) -log $(HANDOFF_WORK)/handoff.log flow/handoff.tcl > /dev/null
	$(DROP_TOOL_LINE) $(HANDOFF_DIR)/$(TOP).lef

$(eval $(call stamp,handoff_timing,$(LAYOUT_DIR)/final.def $(HANDOFF_SDC) $(FLOW_COMMON) flow/handoff_timing.tcl,$(PNR_RUN) $(DROP_DRIVERS)))
$(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_DIR)/$(TOP)_%.spef: $(STAMPS)/handoff_timing.hash
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(HANDOFF_ENV) CORNER=$* $(PNR_RUN) -log $(HANDOFF_WORK)/handoff_$*.log flow/handoff_timing.tcl > /dev/null
	$(DROP_TOOL_LINE) $(HANDOFF_DIR)/$(TOP)_$*.lib

$(HANDOFF_DIR)/$(TOP).gds: $(LAYOUT_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# The hand-off SDCs stand alone: each is the sign-off's SDC with every port
# budget's clock and reference pin written out, taken with the tree built and
# the SPEF of all three corners loaded, and with a header that gives each
# reference pin's arrival against the mean register arrival.
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)
$(eval $(call stamp,handoff_sdc,$(LAYOUT_DIR)/final.def $(SDC_FUNC) $(SDC_SHIFT) $(HANDOFF_SPEFS) $(FLOW_COMMON) flow/handoff_sdc.tcl,$(PNR_RUN)))
$(HANDOFF_DIR)/$(TOP)_%.sdc: $(STAMPS)/handoff_sdc.hash
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	REVISION=$(REVISION) LAYOUT_DIR=$(LAYOUT_DIR) HANDOFF_DIR=$(HANDOFF_DIR) SDC=constraints/$(TOP)_$*.sdc OUT=$@ \
	    $(PNR_RUN) -log $(HANDOFF_WORK)/handoff_sdc_$*.log flow/handoff_sdc.tcl > /dev/null
	@grep '^reference ' $(HANDOFF_WORK)/handoff_sdc_$*.log

handoff: $(HANDOFF_VIEWS)
	$(MAKE) --no-print-directory handoff-check

# COMMITTED VIEWS
# The abstract and the timing views of each revision are committed under
# views/, and the sign-off holds them equal to the ones that make rebuilds.
# make views copies the rebuilt ones over them.
VIEWS_DIR = views/$(TOP)$(if $(filter narrow,$(REVISION)),_narrow)
COMMITTED_VIEWS = $(addprefix $(HANDOFF_DIR)/$(TOP),.lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib))
views: $(COMMITTED_VIEWS)
	@mkdir -p $(VIEWS_DIR)
	cp $^ $(VIEWS_DIR)/

# PICTURE
image: $(LAYOUT_DIR)/place.png
$(LAYOUT_DIR)/place.png: $(LAYOUT_DIR)/place.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ openroad -threads $(THREADS) -no_init -exit flow/image.tcl > $(LAYOUT_DIR)/image.log 2>&1

route-image: $(LAYOUT_DIR)/route.png
$(LAYOUT_DIR)/route.png: $(LAYOUT_DIR)/final.def flow/route_image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ openroad -threads $(THREADS) -no_init -exit flow/route_image.tcl > $(LAYOUT_DIR)/route_image.log 2>&1

# CHECKS
early: $(LAYOUT_DIR)/place.def
	signoff run $(SIGNOFF) $(SIGNOFF_VARS) -j $(THREADS) --early $< --out $(BUILD)/early

check-floorplan: $(LAYOUT_DIR)/place.def
	LAYOUT_DIR=$(LAYOUT_DIR) DEF=$< BASE_DEF=$(BASE_DEF) $(PNR_RUN) scripts/check_floorplan.tcl

# EQUIVALENCE
EQUIV_DIR = $(BUILD)/equiv
equiv: $(NETLIST)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cp $(NETLIST) $(EQUIV_DIR)/in/netlist.v
	$(call equiv_check,$(EQUIV_DIR),$(EQUIV_JOB),)

# The placed netlist has scan. The scan outputs, which the RTL ties low, are
# left out of both sides, and the job holds scan_en low.
EQUIV_PLACE_DIR = $(BUILD)/equiv_place
equiv-place: $(LAYOUT_DIR)/place.def
	rm -rf $(EQUIV_PLACE_DIR) && mkdir -p $(EQUIV_PLACE_DIR)/in
	python3 flow/drop_ports.py $(LAYOUT_DIR)/place.v $(EQUIV_PLACE_DIR)/in/netlist.v scan_out
	$(call equiv_check,$(EQUIV_PLACE_DIR),$(EQUIV_LAYOUT_JOB),scan_out)

# SIGN-OFF
# The whole sign-off of the routed layout, then the project's own checks.
# SIGNOFF_FLAGS=--release makes it the release run, and --record renews
# runs/signoff.csv.
signoff: $(LAYOUT_DIR)/final.gds $(NETLIST) $(COMMITTED_VIEWS)
	signoff run $(SIGNOFF) $(SIGNOFF_VARS) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff
	$(MAKE) --no-print-directory own-checks

own-checks:
	$(MAKE) --no-print-directory power-windows
	$(MAKE) --no-print-directory reset-xcheck
	$(MAKE) --no-print-directory reset-xcheck-routed
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(LAYOUT_DIR)/final.v SCAN_CHAINS=$(LAYOUT_DIR)/scan_chains_cts.txt
	$(MAKE) --no-print-directory scan-order
	$(MAKE) --no-print-directory targets

# The shift simulation sees each chain's length and inversion, not its order,
# so the order of every chain in the final database is held to the list that
# the clock tree stage wrote.
SCAN_ORDER ?= $(LAYOUT_DIR)/scan_chains_cts.txt
scan-order:
	LAYOUT_DIR=$(LAYOUT_DIR) SCAN_CHAINS=$(SCAN_ORDER) $(PNR_RUN) -log $(LAYOUT_DIR)/scan_check.log flow/scan_check.tcl > /dev/null
	@grep '^Scan chains' $(LAYOUT_DIR)/scan_check.log

# The function checks: lock, design description, every bench run, coverage,
# mutants and the planted faults.
bench:
	signoff run $(SIGNOFF) -j $(THREADS) --only lock,design,bench,coverage,mutants,faults --out $(BUILD)/function

# The narrow revision through placement, judged against the base floorplan.
narrow-floorplan:
	$(MAKE) --no-print-directory REVISION=narrow check-floorplan

# Every step runs, and the last line counts them. The function checks (12
# threads) run beside the layout steps (4 threads), and their log follows.
CI_STEPS = place equiv equiv-place early check-floorplan narrow-floorplan reset-xcheck scan-shift unit
ci:
	@mkdir -p $(BUILD)
	@passed=0; failed=0; \
	$(MAKE) --no-print-directory bench THREADS=12 > $(BUILD)/ci_bench.log 2>&1 & bench=$$!; \
	for step in $(CI_STEPS); do \
	    if $(MAKE) --no-print-directory $$step THREADS=4; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	if wait $$bench; then passed=$$((passed + 1)); else failed=$$((failed + 1)); bench_failed=1; fi; \
	cat $(BUILD)/ci_bench.log; \
	if [ -n "$$bench_failed" ]; then echo "ci: bench failed"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)

# MURPHI MODELS
# Outside CI: each model may take up to five minutes.
model:
	$(MAKE) -C model/murphi model

# OWN CHECKS
include scripts/verify.mk
include scripts/targets.mk
include scripts/handoff.mk
include scripts/docs.mk
include scripts/recovery.mk
include scripts/census.mk
include scripts/unit.mk

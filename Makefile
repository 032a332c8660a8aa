include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC = constraints/keflavik_txd_func.sdc
SIGNOFF = signoff/keflavik_txd.toml

BUILD = build/flow
STAMPS = $(BUILD)/stamps
SYNTH_DIR = $(BUILD)/synth
LAYOUT_DIR = $(BUILD)/layout
NETLIST = $(SYNTH_DIR)/$(TOP).v
FLOW_COMMON = flow/config.tcl flow/libraries.tcl

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place image early equiv equiv-place check-floorplan bench ci clean FORCE

all: place

# CONTENT STAMPS
# A stage reruns when the hash of its inputs changes, never for a date alone.
define stamp
$(STAMPS)/$(1).hash: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# SYNTHESIS
$(eval $(call stamp,synth,design.json $(RTL) $(SDC_FUNC) tools/synth.tcl tools/tools.mk,$(SYNTH_RUN)))
$(NETLIST): $(STAMPS)/synth.hash
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) $(SYNTH_DIR) $(SDC_FUNC) $(TOP) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log || true
synth: $(NETLIST)

# FLOORPLAN, GRID AND SCAN FLOPS
LAYOUT_ENV = LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(NETLIST) SDC=$(SDC_FUNC)
$(eval $(call stamp,floorplan,$(NETLIST) $(SDC_FUNC) $(FLOW_COMMON) flow/floorplan.tcl flow/pdn.tcl flow/scan_replace.tcl,$(PNR_RUN)))
$(LAYOUT_DIR)/scan.odb: $(STAMPS)/floorplan.hash
	@mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_ENV) $(PNR_RUN) -log $(LAYOUT_DIR)/floorplan.log flow/floorplan.tcl > /dev/null
	$(LAYOUT_ENV) $(PNR_RUN) -log $(LAYOUT_DIR)/pdn.log flow/pdn.tcl > /dev/null
	$(LAYOUT_ENV) $(PNR_RUN) -log $(LAYOUT_DIR)/scan_replace.log flow/scan_replace.tcl > /dev/null
	@grep -E '^(Standard|Core|Die|Utilization|Swapped)' $(LAYOUT_DIR)/floorplan.log $(LAYOUT_DIR)/scan_replace.log
floorplan: $(LAYOUT_DIR)/scan.odb

# PLACEMENT
$(eval $(call stamp,place,$(LAYOUT_DIR)/scan.odb $(SDC_FUNC) $(FLOW_COMMON) flow/global_place.tcl flow/scan_stitch.tcl flow/place.tcl,$(PNR_RUN)))
$(LAYOUT_DIR)/place.def: $(STAMPS)/place.hash
	$(LAYOUT_ENV) $(PNR_RUN) -log $(LAYOUT_DIR)/global_place.log flow/global_place.tcl > /dev/null
	$(LAYOUT_ENV) $(PNR_RUN) -log $(LAYOUT_DIR)/place.log flow/place.tcl > /dev/null
	@cat $(LAYOUT_DIR)/place_report.txt
place: $(LAYOUT_DIR)/place.def

# PICTURE
image: $(LAYOUT_DIR)/place.png
$(LAYOUT_DIR)/place.png: $(LAYOUT_DIR)/place.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ openroad -no_init -exit flow/image.tcl > $(LAYOUT_DIR)/image.log 2>&1

# CHECKS
early: $(LAYOUT_DIR)/place.def
	signoff run $(SIGNOFF) -j $(THREADS) --early $< --out $(BUILD)/early

check-floorplan: $(LAYOUT_DIR)/place.def
	LAYOUT_DIR=$(LAYOUT_DIR) DEF=$< openroad -threads $(THREADS) -no_init -exit scripts/check_floorplan.tcl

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

bench:
	signoff run $(SIGNOFF) -j $(THREADS) --only lock,design,bench

# Every step runs, and the last line counts them.
CI_STEPS = bench place equiv equiv-place early check-floorplan
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)

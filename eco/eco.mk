# RELEASE 1.1: CACHE BYPASS AS AN ECO
# The 1.0 RTL, testbench, constraints and layout scripts stay as they are.
# The change is two patches, which make applies to a copy of rtl/ and tb/
# under build/eco/src, and a scripted stage on each revision's 1.0 final
# database.
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_STAMPS = $(ECO_DIR)/stamps
ECO_PATCHES = eco/rtl.patch eco/tb.patch
ECO_SIGNOFF = signoff/keflavik_txd_eco.toml
ECO_RTL = $(subst rtl/,$(ECO_SRC)/rtl/,$(RTL))

.PHONY: eco-src eco-bench

$(ECO_STAMPS)/src.hash: $(RTL) tb/keflavik_txd_tb.sv $(ECO_PATCHES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(RTL) tb/keflavik_txd_tb.sv $(ECO_PATCHES) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/patched: $(ECO_STAMPS)/src.hash
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < eco/rtl.patch
	patch -p1 -s -d $(ECO_SRC) < eco/tb.patch
	@touch $@
eco-src: $(ECO_SRC)/patched

# The function checks of the patched design.
eco-bench: eco-src
	signoff run $(ECO_SIGNOFF) -j $(THREADS) --only lock,design,bench,coverage,mutants,faults --out $(ECO_DIR)/function

# ECO LAYOUT
# The stage starts from the 1.0 final database of the revision, which the
# 1.0 rules above rebuild, and adds the cells and nets that eco/plan.py
# finds on its netlist.
ECO_BUILD = $(ECO_DIR)/$(notdir $(BUILD))
ECO_LAYOUT = $(ECO_BUILD)/layout
ECO_LIBERTY = $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(group)))
ECO_ENV = REVISION=$(REVISION) START_DIR=$(LAYOUT_DIR) ECO_LAYOUT_DIR=$(ECO_LAYOUT) SDC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT)

define eco_stamp
$(ECO_BUILD)/stage_stamps/$(1).hash: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# The 1.0 finish stage writes the netlist beside the final DEF. The own
# checks of the ECO run make with LAYOUT_DIR in build/eco, where the rule
# must not apply, or their inputs would start the ECO stages.
ifeq ($(filter $(ECO_DIR)/%,$(LAYOUT_DIR)),)
$(LAYOUT_DIR)/final.v: $(LAYOUT_DIR)/final.def ;
endif
$(eval $(call eco_stamp,plan,eco/plan.py $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/scan_chains.txt,))
$(ECO_LAYOUT)/edits.tcl: $(ECO_BUILD)/stage_stamps/plan.hash
	@mkdir -p $(@D)
	python3 eco/plan.py $(LAYOUT_DIR)/final.v $@.new $(LAYOUT_DIR)/scan_chains.txt $(ECO_LAYOUT)/scan_chains.txt \
	    $(ECO_LAYOUT)/plan.txt $(ECO_LIBERTY) > /dev/null
	mv $@.new $@

$(eval $(call eco_stamp,edit,$(ECO_LAYOUT)/edits.tcl $(LAYOUT_DIR)/final.def $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_CORNERS) eco/edit.tcl,$(PNR_RUN)))
$(ECO_LAYOUT)/held_route.def: $(ECO_BUILD)/stage_stamps/edit.hash
	$(ECO_ENV) $(PNR_RUN) -log $(ECO_LAYOUT)/edit.log eco/edit.tcl > /dev/null
	@grep '^ECO:' $(ECO_LAYOUT)/edit.log

$(ECO_LAYOUT)/spliced.def: $(ECO_LAYOUT)/held_route.def eco/splice.py
	python3 eco/splice.py $(ECO_LAYOUT)/edit.def $< $(ECO_LAYOUT)/held_nets.txt $(LAYOUT_DIR)/final.def $@.new $(ECO_LAYOUT)/splice.txt
	mv $@.new $@
	@head -5 $(ECO_LAYOUT)/splice.txt

$(eval $(call eco_stamp,load,$(ECO_LAYOUT)/spliced.def flow/config.tcl flow/checks.tcl eco/load.tcl,$(PNR_RUN)))
$(ECO_LAYOUT)/eco.def: $(ECO_BUILD)/stage_stamps/load.hash
	$(ECO_ENV) $(PNR_RUN) -log $(ECO_LAYOUT)/load.log eco/load.tcl > /dev/null

$(eval $(call eco_stamp,finish,$(ECO_LAYOUT)/eco.def eco/load.tcl $(SDC_FUNC) $(FLOW_CORNERS) flow/finish.tcl,$(PNR_RUN)))
$(ECO_LAYOUT)/final.def: $(ECO_BUILD)/stage_stamps/finish.hash
	REVISION=$(REVISION) LAYOUT_DIR=$(ECO_LAYOUT) SDC=$(SDC_FUNC) ROUTED=eco $(PNR_RUN) -log $(ECO_LAYOUT)/finish.log flow/finish.tcl > /dev/null
	@cat $(ECO_LAYOUT)/final_report.txt

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.def flow/stream_gds.py
	$(PYTHON_EXE) flow/stream_gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt $< $@ $(GDS_LEFS) -- $(GDS_CELLS)

.PHONY: eco-plan eco-edit eco-layout
eco-plan: $(ECO_LAYOUT)/edits.tcl
eco-edit: $(ECO_LAYOUT)/held_route.def
eco-layout: $(ECO_LAYOUT)/final.gds

# The ECO layout with each added cell marked, and the list of added cells.
.PHONY: eco-image
eco-image: $(ECO_LAYOUT)/added_cells.png
$(ECO_LAYOUT)/added_cells.png: $(LAYOUT_DIR)/final.def $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.gds scripts/eco_image.py
	$(PYTHON_EXE) scripts/eco_image.py $(LAYOUT_DIR)/final.def $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.gds $@ > $(ECO_LAYOUT)/added_cells.txt

# PATCHED RTL, SYNTHESIZED
# Sign-off's equiv compares the edited netlist with this one, which nothing
# else uses.
ECO_SYNTH = $(ECO_DIR)/synth
$(ECO_DIR)/stamps/synth.hash: $(ECO_SRC)/patched design.json $(SDC_FUNC) tools/synth.tcl tools/tools.mk FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_RTL) $(SDC_FUNC) tools/synth.tcl tools/tools.mk; echo '$(SYNTH_RUN)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO_SYNTH)/$(TOP).v: $(ECO_DIR)/stamps/synth.hash
	@mkdir -p $(ECO_SYNTH)
	$(SYNTH_RUN) $(ECO_SYNTH) $(SDC_FUNC) $(TOP) $(ECO_RTL) > $(ECO_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }
.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/$(TOP).v

# HAND-OFF VIEWS OF THE ECO
# The 1.0 view scripts write them from the ECO's final database, each corner
# in a session of its own.
ECO_HANDOFF = $(ECO_BUILD)/handoff
ECO_HANDOFF_WORK = $(ECO_BUILD)/handoff_work
ECO_HANDOFF_SDC = $(ECO_HANDOFF_WORK)/$(TOP)_views.sdc
ECO_HANDOFF_ENV = LAYOUT_DIR=$(ECO_LAYOUT) HANDOFF_DIR=$(ECO_HANDOFF) SDC=$(ECO_HANDOFF_SDC)
ECO_HANDOFF_VIEWS = $(addprefix $(ECO_HANDOFF)/$(TOP),.gds .lef .v _func.sdc _shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))

$(ECO_HANDOFF_SDC): $(SDC_FUNC)
	@mkdir -p $(@D)
	$(DROP_DRIVERS) $< > $@
	@! grep -n set_driving_cell $@

$(eval $(call eco_stamp,handoff,$(ECO_LAYOUT)/final.def flow/config.tcl flow/libraries.tcl flow/handoff.tcl,$(PNR_RUN)))
$(ECO_HANDOFF)/$(TOP).lef $(ECO_HANDOFF)/$(TOP).v &: $(ECO_BUILD)/stage_stamps/handoff.hash
	@mkdir -p $(ECO_HANDOFF) $(ECO_HANDOFF_WORK)
	$(ECO_HANDOFF_ENV) $(PNR_RUN) -log $(ECO_HANDOFF_WORK)/handoff.log flow/handoff.tcl > /dev/null
	$(DROP_TOOL_LINE) $(ECO_HANDOFF)/$(TOP).lef

$(eval $(call eco_stamp,handoff_timing,$(ECO_LAYOUT)/final.def $(ECO_HANDOFF_SDC) $(FLOW_COMMON) flow/handoff_timing.tcl,$(PNR_RUN) $(DROP_DRIVERS)))
$(ECO_HANDOFF)/$(TOP)_%.lib $(ECO_HANDOFF)/$(TOP)_%.spef: $(ECO_BUILD)/stage_stamps/handoff_timing.hash
	@mkdir -p $(ECO_HANDOFF) $(ECO_HANDOFF_WORK)
	$(ECO_HANDOFF_ENV) CORNER=$* $(PNR_RUN) -log $(ECO_HANDOFF_WORK)/handoff_$*.log flow/handoff_timing.tcl > /dev/null
	$(DROP_TOOL_LINE) $(ECO_HANDOFF)/$(TOP)_$*.lib

$(ECO_HANDOFF)/$(TOP).gds: $(ECO_LAYOUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO_HANDOFF)/$(TOP)_%.sdc: constraints/$(TOP)_%.sdc
	@mkdir -p $(@D)
	cp $< $@

# The read-back runs the 1.0 checks on the ECO's folders. Its equivalence
# step compares the routed netlist with the patched RTL.
ECO_CHECK_VARS = BUILD=$(ECO_BUILD) LAYOUT_DIR=$(ECO_LAYOUT) HANDOFF_DIR=$(ECO_HANDOFF) HANDOFF_SDC=$(ECO_HANDOFF_SDC) \
  RTL="$(ECO_RTL)" SYNTH_DIR=$(ECO_SYNTH) BASE_BUILD=$(ECO_DIR)/flow
.PHONY: eco-handoff eco-handoff-check eco-views eco-signoff eco-own-checks eco-equiv
eco-handoff: $(ECO_HANDOFF_VIEWS)
	$(MAKE) --no-print-directory eco-handoff-check

eco-handoff-check:
	$(MAKE) --no-print-directory handoff-check $(ECO_CHECK_VARS)

# The routed netlist of the ECO against the patched RTL, alone.
eco-equiv:
	$(MAKE) --no-print-directory equiv-route $(ECO_CHECK_VARS)

# COMMITTED VIEWS OF RELEASE 1.1
ECO_VIEWS_DIR = views/$(TOP)_eco$(if $(filter narrow,$(REVISION)),_narrow)
ECO_COMMITTED_VIEWS = $(addprefix $(ECO_HANDOFF)/$(TOP),.lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib))
eco-views: $(ECO_COMMITTED_VIEWS)
	@mkdir -p $(ECO_VIEWS_DIR)
	cp $^ $(ECO_VIEWS_DIR)/

# SIGN-OFF OF THE ECO
# The whole sign-off of the ECO layout, then the project's own checks on it.
# SIGNOFF_FLAGS=--release makes it the release run.
ECO_SIGNOFF_VARS = -D start_dir=$(LAYOUT_DIR) -D layout_dir=$(ECO_LAYOUT) -D handoff_dir=$(ECO_HANDOFF) \
  $(if $(filter narrow,$(REVISION)),-D revision=_narrow)
eco-signoff: $(ECO_LAYOUT)/final.gds $(ECO_SYNTH)/$(TOP).v $(ECO_COMMITTED_VIEWS) eco-src
	signoff run $(ECO_SIGNOFF) $(ECO_SIGNOFF_VARS) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(ECO_BUILD)/signoff
	$(MAKE) --no-print-directory eco-own-checks

# The 1.0 scripts, pointed at the ECO's folders. The starting utilization is
# that of the 1.0 floorplan, which the ECO keeps.
ECO_OWN = $(MAKE) --no-print-directory SIGNOFF=$(ECO_SIGNOFF) SIGNOFF_VARS="$(ECO_SIGNOFF_VARS)" BUILD=$(ECO_BUILD) \
  LAYOUT_DIR=$(ECO_LAYOUT) VERIFY_DIR=$(ECO_BUILD)/verify TARGET_FLOORPLAN=$(LAYOUT_DIR)/floorplan.def
.PHONY: eco-power-windows eco-layout-checks
eco-own-checks: eco-power-windows eco-layout-checks

eco-power-windows:
	$(ECO_OWN) power-windows

eco-layout-checks:
	$(ECO_OWN) reset-xcheck-routed
	$(ECO_OWN) scan-shift SCAN_NETLIST=$(ECO_LAYOUT)/final.v
	$(ECO_OWN) targets

# CI
# The function checks that need no layout: the lock, the design description
# and every bench run of the patched design.
.PHONY: eco-ci
eco-ci: eco-src
	signoff run $(ECO_SIGNOFF) -j $(THREADS) --only lock,design,bench --out $(ECO_DIR)/ci
CI_STEPS += eco-ci

# HAND-OFF READ-BACK
# Every view of the revision in hand is read back once make handoff has
# written it. No check names a view or a layout file as a prerequisite, so
# none of them can start a layout stage or a view again. A missing file fails.
HANDOFF_CHECK = python3 scripts/check_handoff.py
HANDOFF_CHECK_DIR = $(BUILD)/handoff_check
HANDOFF_PROBE_DIR = build/handoff_check_probe/$(REVISION)
# No stamp holds the checks' thread count, and they run beside other work.
HANDOFF_CHECK_THREADS ?= 4
HANDOFF_MODES = func shift
HANDOFF_CHECKS = handoff-gds handoff-lef handoff-released $(addprefix handoff-sdc-,$(HANDOFF_MODES)) \
  $(addprefix handoff-timing-,$(HANDOFF_CORNERS)) $(addprefix handoff-spef-,$(HANDOFF_CORNERS)) equiv-route

# The parent's floorplan holds the pins of release 1.1's abstract of each
# revision, whose table views/released holds, written from that release's
# committed LEF by scripts/check_handoff.py pin-table.
RELEASED_PINS = views/released/$(TOP)$(if $(filter narrow,$(REVISION)),_narrow)_1.1_pins.txt

# The comparison reads the hand-off functional SDC less its driving cells
# and reference pins, in a session without the sign-off's helper. The views
# were written without the driving cells: a view lumps each input's routed
# net into one pin capacitance, so with the drivers in place view and flat
# parted by up to 11 ps on north inputs and 2 ps on outputs (run 22). The
# wrapper around a view has no inner pins for a reference pin to name, so
# both sides count every port budget from the clock's edge at its port.
HANDOFF_CHECK_SDC = $(HANDOFF_CHECK_DIR)/$(TOP)_readback.sdc

# Largest difference of one port's worst slack, view against flat, in ps.
HANDOFF_TOLERANCE = 1.0
# The set_max_delay bounds on these ports, with -ignore_clock_latency, have
# no place in a view, so the parent constrains those ports itself.
HANDOFF_APART = --expect-apart "resets=bounded by set_max_delay -ignore_clock_latency, which the views do not carry" \
  --expect-apart "scan=bounded by set_max_delay -ignore_clock_latency, which the views do not carry"

ifeq ($(REVISION),narrow)
HANDOFF_LEF_BASE = --base-def $(BASE_BUILD)/layout/final.def
endif

.PHONY: handoff-check handoff-gds handoff-lef handoff-released equiv-route handoff-probe

# Every check runs, and the last line counts them.
handoff-check:
	@passed=0; failed=0; \
	for check in $(HANDOFF_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check THREADS=$(HANDOFF_CHECK_THREADS); then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "handoff-check: $$check failed"; fi; \
	done; \
	echo "handoff-check $(REVISION): $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# GDS
handoff-gds:
	$(HANDOFF_CHECK) gds $(LAYOUT_DIR)/final.gds $(HANDOFF_DIR)/$(TOP).gds

# ABSTRACT
handoff-lef:
	$(HANDOFF_CHECK) lef $(HANDOFF_DIR)/$(TOP).lef $(LAYOUT_DIR)/final.def $(HANDOFF_LEF_BASE)

handoff-released:
	$(HANDOFF_CHECK) released $(HANDOFF_DIR)/$(TOP).lef $(RELEASED_PINS)

# CONSTRAINTS
# $(call sdc_check,MODE,SDC,FOLDER) loads the SDC alone onto the routed
# netlist in a session that refuses Tcl's source. It fails on a source line or
# a path under /opt in the file, on any message of the load, and on a port
# budget that the timer holds without its clock's reference pin.
sdc_check = { rm -rf $(3) && mkdir -p $(3) && status=0 && { SDC=$(2) HANDOFF_DIR=$(HANDOFF_DIR) OUT_DIR=$(3) \
  $(PNR_RUN) -log $(3)/load.log scripts/handoff_sdc_load.tcl > /dev/null || status=$$?; } && \
  $(HANDOFF_CHECK) sdc $(1) $(2) $(3)/load.txt $(3)/written.sdc --status $$status; }

handoff-sdc-%:
	$(call sdc_check,$*,$(HANDOFF_DIR)/$(TOP)_$*.sdc,$(HANDOFF_CHECK_DIR)/sdc_$*)

# TIMING VIEWS AND PARASITICS
# $(call readback,SIDE,CORNER,VIEWS,FOLDER) times the view in a wrapper or the
# routed netlist flat, and lists each port's worst slack.
define readback
	@mkdir -p $(4)
	SIDE=$(1) CORNER=$(2) HANDOFF_DIR=$(3) OUT_DIR=$(4) WRAPPER=$(HANDOFF_CHECK_DIR)/$(TOP)_wrapper.v SDC=$(HANDOFF_CHECK_SDC) \
	    $(PNR_RUN) -log $(4)/$(1).log scripts/handoff_readback.tcl > /dev/null

endef

$(HANDOFF_CHECK_DIR)/$(TOP)_wrapper.v: FORCE
	@mkdir -p $(@D)
	$(HANDOFF_CHECK) wrapper $(HANDOFF_DIR)/$(TOP).v $@

$(HANDOFF_CHECK_SDC): FORCE
	@mkdir -p $(@D)
	$(DROP_DRIVERS) -e 's/ -reference_pin \[get_pins {[^}]*}\]//g' $(HANDOFF_DIR)/$(TOP)_func.sdc > $@
	@! grep -n -e set_driving_cell -e reference_pin -e '^ *source' $@

handoff-timing-%: $(HANDOFF_CHECK_DIR)/$(TOP)_wrapper.v $(HANDOFF_CHECK_SDC)
	$(call readback,view,$*,$(HANDOFF_DIR),$(HANDOFF_CHECK_DIR)/$*)
	$(call readback,flat,$*,$(HANDOFF_DIR),$(HANDOFF_CHECK_DIR)/$*)
	$(HANDOFF_CHECK) timing $* $(HANDOFF_CHECK_DIR)/$*/ports_view.txt $(HANDOFF_CHECK_DIR)/$*/ports_flat.txt \
	    $(HANDOFF_DIR)/$(TOP)_$*.lib $(HANDOFF_CHECK_SDC) --tolerance $(HANDOFF_TOLERANCE) $(HANDOFF_APART)

handoff-spef-%:
	$(call readback,flat,$*,$(HANDOFF_DIR),$(HANDOFF_CHECK_DIR)/spef_$*)
	$(HANDOFF_CHECK) spef $* $(HANDOFF_CHECK_DIR)/spef_$*/annotation_flat.txt $(LAYOUT_DIR)/final.def

# ROUTED NETLIST EQUIVALENCE
# The netlist after the ECO and fill against the RTL. As for the placed
# netlist, the scan outputs are taken off both sides and scan_en is held low.
# The job ignores taps and fill cells.
EQUIV_ROUTE_DIR = $(BUILD)/equiv_route
EQUIV_ROUTE_NETLIST = $(LAYOUT_DIR)/final.v
EQUIV_ROUTE_JOB = tools/equiv_route_job.yaml.in
equiv-route:
	rm -rf $(EQUIV_ROUTE_DIR) && mkdir -p $(EQUIV_ROUTE_DIR)/in
	python3 flow/drop_ports.py $(EQUIV_ROUTE_NETLIST) $(EQUIV_ROUTE_DIR)/in/netlist.v scan_out
	$(call equiv_check,$(EQUIV_ROUTE_DIR),$(EQUIV_ROUTE_JOB),scan_out)

# ABSTRACT IN A PARENT
# The abstract as a hard macro in a parent whose ports are wired straight to
# its pins, routed from the parent's edges (flow/parent_trial.tcl). Every net
# must be routed, with no violation left.
PARENT_DIR = $(BUILD)/parent_trial
PARENT_LEF = $(HANDOFF_DIR)/$(TOP).lef
PARENT_PASS = ^PARENT nets [1-9][0-9]* unrouted 0 violations 0$$
.PHONY: parent-trial handoff-probe-parent
parent-trial:
	rm -rf $(PARENT_DIR) && mkdir -p $(PARENT_DIR)
	python3 scripts/parent_netlist.py $(HANDOFF_DIR)/$(TOP).v $(TOP) keflavik_parent $(PARENT_DIR)/parent.v
	PARENT_DIR=$(PARENT_DIR) BLOCK_LEF=$(PARENT_LEF) $(PNR_RUN) -log $(PARENT_DIR)/trial.log flow/parent_trial.tcl \
	    > /dev/null; status=$$?; grep '^PARENT' $(PARENT_DIR)/trial.log; \
	if [ $$status -eq 0 ] && grep -q '$(PARENT_PASS)' $(PARENT_DIR)/trial.log; then echo "parent-trial $(REVISION): pass"; \
	else tail -n 3 $(PARENT_DIR)/trial.log; echo "parent-trial $(REVISION): fail, the layout run exited with $$status"; exit 1; fi

# DAMAGED VIEWS
# Each check must fail on a copy of its view with one fault. The copies sit
# beside links to the good views, and each run's output is kept.
HANDOFF_PROBES = gds lef-move lef-remove released sdc-source sdc-helper sdc-pin liberty spef spef-wire parent netlist
HANDOFF_PROBE_CORNER = tt
HANDOFF_PROBE_PIN = req_valid
HANDOFF_PROBE_NET = _000100_
HANDOFF_PROBE_OUTPUT = tex_valid

define probe_views
	rm -rf $(HANDOFF_PROBE_DIR)/$(1) && mkdir -p $(HANDOFF_PROBE_DIR)/$(1)/views
	for view in $(HANDOFF_DIR)/*; do ln -s $$(realpath $$view) $(HANDOFF_PROBE_DIR)/$(1)/views/; done
	rm $(HANDOFF_PROBE_DIR)/$(1)/views/$(2)
	$(HANDOFF_CHECK) damage $(1) $(HANDOFF_DIR)/$(2) $(HANDOFF_PROBE_DIR)/$(1)/views/$(2) $(3)
endef

# $(call expect_fail,PROBE,COMMAND,TEXT) passes only where COMMAND fails and
# its output names the fault by TEXT.
define expect_fail
	if $(2) > $(HANDOFF_PROBE_DIR)/$(1)/check.txt 2>&1; then cat $(HANDOFF_PROBE_DIR)/$(1)/check.txt; \
	    echo "probe $(1): the check passed a damaged view"; exit 1; fi
	@cat $(HANDOFF_PROBE_DIR)/$(1)/check.txt
	@grep -qF -e '$(3)' $(HANDOFF_PROBE_DIR)/$(1)/check.txt || { echo "probe $(1): the check failed without naming $(3)"; exit 1; }
	@echo "probe $(1): the check failed on $(3), as it must"
endef

handoff-probe: $(addprefix handoff-probe-,$(HANDOFF_PROBES))

handoff-probe-gds:
	$(call probe_views,gds,$(TOP).gds)
	$(call expect_fail,gds,$(HANDOFF_CHECK) gds $(LAYOUT_DIR)/final.gds $(HANDOFF_PROBE_DIR)/gds/views/$(TOP).gds,differs from)

handoff-probe-lef-move handoff-probe-lef-remove: handoff-probe-lef-%:
	$(call probe_views,lef-$*,$(TOP).lef,--name $(HANDOFF_PROBE_PIN))
	$(call expect_fail,lef-$*,$(HANDOFF_CHECK) lef $(HANDOFF_PROBE_DIR)/lef-$*/views/$(TOP).lef $(LAYOUT_DIR)/final.def $(HANDOFF_LEF_BASE),$(HANDOFF_PROBE_PIN))

# The abstract with one pin moved, as the lef-move probe makes it.
handoff-probe-released:
	rm -rf $(HANDOFF_PROBE_DIR)/released && mkdir -p $(HANDOFF_PROBE_DIR)/released/views
	$(HANDOFF_CHECK) damage lef-move $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_PROBE_DIR)/released/views/$(TOP).lef --name $(HANDOFF_PROBE_PIN)
	$(call expect_fail,released,$(HANDOFF_CHECK) released $(HANDOFF_PROBE_DIR)/released/views/$(TOP).lef $(RELEASED_PINS),$(HANDOFF_PROBE_PIN))

# The functional SDC with the helper's source line put back, with one budget
# that takes its clock from the helper again, and with one budget whose
# reference pin is not in the netlist.
HANDOFF_PROBE_REFERENCE = no_such_register/CLK
HANDOFF_PROBE_SDC_FAULT_source = holds a source line
HANDOFF_PROBE_SDC_FAULT_helper = at_mean_arrival
HANDOFF_PROBE_SDC_FAULT_pin = $(HANDOFF_PROBE_REFERENCE)
handoff-probe-sdc-source handoff-probe-sdc-helper handoff-probe-sdc-pin: handoff-probe-sdc-%:
	$(call probe_views,sdc-$*,$(TOP)_func.sdc,--name $(HANDOFF_PROBE_REFERENCE))
	$(call expect_fail,sdc-$*,$(call sdc_check,func,$(HANDOFF_PROBE_DIR)/sdc-$*/views/$(TOP)_func.sdc,$(HANDOFF_PROBE_DIR)/sdc-$*/load),$(HANDOFF_PROBE_SDC_FAULT_$*))

handoff-probe-liberty: $(HANDOFF_CHECK_DIR)/$(TOP)_wrapper.v $(HANDOFF_CHECK_SDC)
	$(call probe_views,liberty,$(TOP)_$(HANDOFF_PROBE_CORNER).lib,--name $(HANDOFF_PROBE_PIN))
	$(call readback,view,$(HANDOFF_PROBE_CORNER),$(HANDOFF_PROBE_DIR)/liberty/views,$(HANDOFF_PROBE_DIR)/liberty)
	$(call readback,flat,$(HANDOFF_PROBE_CORNER),$(HANDOFF_DIR),$(HANDOFF_PROBE_DIR)/liberty)
	$(call expect_fail,liberty,$(HANDOFF_CHECK) timing $(HANDOFF_PROBE_CORNER) $(HANDOFF_PROBE_DIR)/liberty/ports_view.txt \
	    $(HANDOFF_PROBE_DIR)/liberty/ports_flat.txt $(HANDOFF_PROBE_DIR)/liberty/views/$(TOP)_$(HANDOFF_PROBE_CORNER).lib \
	    $(HANDOFF_CHECK_SDC) --tolerance $(HANDOFF_TOLERANCE) $(HANDOFF_APART),input $(HANDOFF_PROBE_PIN))

handoff-probe-spef:
	$(call probe_views,spef,$(TOP)_$(HANDOFF_PROBE_CORNER).spef,--name $(HANDOFF_PROBE_NET))
	$(call readback,flat,$(HANDOFF_PROBE_CORNER),$(HANDOFF_PROBE_DIR)/spef/views,$(HANDOFF_PROBE_DIR)/spef)
	$(call expect_fail,spef,$(HANDOFF_CHECK) spef $(HANDOFF_PROBE_CORNER) $(HANDOFF_PROBE_DIR)/spef/annotation_flat.txt \
	    $(LAYOUT_DIR)/final.def,net=$(HANDOFF_PROBE_NET) )

# The SPEF check's report of the good views, against a copy of the layout's
# DEF in which the first net with no load, which the SPEF leaves out, carries
# a wire. The net is taken from the read-back's own list of such nets.
SPEF_WIRE_DIR = $(HANDOFF_PROBE_DIR)/spef-wire
handoff-probe-spef-wire:
	rm -rf $(SPEF_WIRE_DIR) && mkdir -p $(SPEF_WIRE_DIR)
	$(call readback,flat,$(HANDOFF_PROBE_CORNER),$(HANDOFF_DIR),$(SPEF_WIRE_DIR))
	@net=$$(sed -n 's/^driver .* net=\([^ ]*\) loads=0$$/\1/p' $(SPEF_WIRE_DIR)/annotation_flat.txt | head -n 1); \
	test -n "$$net" || { echo "probe spef-wire: the read-back lists no net without a load"; exit 1; }; \
	$(HANDOFF_CHECK) damage def-wire $(LAYOUT_DIR)/final.def $(SPEF_WIRE_DIR)/final.def --name $$net || exit 1; \
	if $(HANDOFF_CHECK) spef $(HANDOFF_PROBE_CORNER) $(SPEF_WIRE_DIR)/annotation_flat.txt $(SPEF_WIRE_DIR)/final.def \
	    > $(SPEF_WIRE_DIR)/check.txt 2>&1; then cat $(SPEF_WIRE_DIR)/check.txt; \
	    echo "probe spef-wire: the check passed a damaged view"; exit 1; fi; \
	cat $(SPEF_WIRE_DIR)/check.txt; \
	grep -qF -e "net $$net" $(SPEF_WIRE_DIR)/check.txt || { echo "probe spef-wire: the check failed without naming net $$net"; exit 1; }; \
	echo "probe spef-wire: the check failed on net $$net, as it must"

# The parent trial on a copy of the abstract with one pin moved 5 um inside
# the block, under its obstruction.
handoff-probe-parent:
	rm -rf $(HANDOFF_PROBE_DIR)/parent && mkdir -p $(HANDOFF_PROBE_DIR)/parent
	$(HANDOFF_CHECK) damage lef-bury $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_PROBE_DIR)/parent/$(TOP).lef --name $(HANDOFF_PROBE_PIN)
	$(call expect_fail,parent,$(MAKE) --no-print-directory parent-trial PARENT_DIR=$(HANDOFF_PROBE_DIR)/parent/trial \
	    PARENT_LEF=$(HANDOFF_PROBE_DIR)/parent/$(TOP).lef,parent-trial $(REVISION): fail)

handoff-probe-netlist:
	rm -rf $(HANDOFF_PROBE_DIR)/netlist && mkdir -p $(HANDOFF_PROBE_DIR)/netlist
	$(HANDOFF_CHECK) damage netlist $(LAYOUT_DIR)/final.v $(HANDOFF_PROBE_DIR)/netlist/final.v --name $(HANDOFF_PROBE_OUTPUT)
	$(call expect_fail,netlist,$(MAKE) --no-print-directory equiv-route EQUIV_ROUTE_DIR=$(HANDOFF_PROBE_DIR)/netlist/equiv \
	    EQUIV_ROUTE_NETLIST=$(HANDOFF_PROBE_DIR)/netlist/final.v,$(HANDOFF_PROBE_OUTPUT))

VERIFY_DIR ?= build/verify
NETLIST ?= build/flow/synth/keflavik_txd.v
LAYOUT_DIR ?= build/flow/layout
SCAN_NETLIST ?= $(LAYOUT_DIR)/place.v
SCAN_CHAINS ?= $(LAYOUT_DIR)/scan_chains.txt
SCAN_CUT_CHAIN = 5

.PHONY: verify-checks reset-xcheck reset-xcheck-rtl reset-xcheck-netlist reset-xcheck-routed reset-xcheck-broken \
        scan-shift scan-shift-chains scan-shift-cut

# $(call verify_sim,TOP,FOLDER) runs FOLDER/files.f in the four-state
# simulator, whose command the tool layer gives as $(call SIM_FOUR_STATE,TOP,FILE_LIST).
define verify_sim
	$(if $(SIM_FOUR_STATE),,$(error SIM_FOUR_STATE is not defined by the tool layer))
	$(call SIM_FOUR_STATE,$(1),$(2)/files.f) > $(2)/sim.log 2>&1; echo $$? > $(2)/exit
endef

verify-checks: reset-xcheck scan-shift

# RESET CHECK
# The RTL and the synthesized netlist must pass, and so must the routed one in
# make signoff. The copy whose output-stage gate lost the reset must fail,
# which shows that the check can fail.
ROUTED_NETLIST ?= $(LAYOUT_DIR)/final.v

reset-xcheck: reset-xcheck-rtl reset-xcheck-broken reset-xcheck-netlist

reset-xcheck-rtl:
	python3 scripts/reset_xcheck.py prepare rtl $(VERIFY_DIR)/xcheck/rtl
	$(call verify_sim,reset_xcheck_tb,$(VERIFY_DIR)/xcheck/rtl)
	python3 scripts/reset_xcheck.py judge rtl $(VERIFY_DIR)/xcheck/rtl

reset-xcheck-broken:
	python3 scripts/reset_xcheck.py prepare broken-gate $(VERIFY_DIR)/xcheck/broken_gate
	$(call verify_sim,reset_xcheck_tb,$(VERIFY_DIR)/xcheck/broken_gate)
	python3 scripts/reset_xcheck.py judge broken-gate $(VERIFY_DIR)/xcheck/broken_gate

reset-xcheck-netlist: $(NETLIST)
	python3 scripts/reset_xcheck.py prepare netlist $(VERIFY_DIR)/xcheck/netlist $(NETLIST)
	$(call verify_sim,reset_xcheck_tb,$(VERIFY_DIR)/xcheck/netlist)
	python3 scripts/reset_xcheck.py judge netlist $(VERIFY_DIR)/xcheck/netlist

reset-xcheck-routed: $(ROUTED_NETLIST)
	python3 scripts/reset_xcheck.py prepare routed $(VERIFY_DIR)/xcheck/routed $(ROUTED_NETLIST)
	$(call verify_sim,reset_xcheck_tb,$(VERIFY_DIR)/xcheck/routed)
	python3 scripts/reset_xcheck.py judge routed $(VERIFY_DIR)/xcheck/routed

# SCAN SHIFT
# Every chain of the placed netlist shifts a random pattern. A copy with one
# chain cut in the middle must fail on that chain alone.
scan-shift: scan-shift-chains scan-shift-cut

scan-shift-chains: $(SCAN_NETLIST) $(SCAN_CHAINS)
	python3 scripts/scan_shift.py prepare $(VERIFY_DIR)/scan/chains $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(call verify_sim,scan_shift_tb,$(VERIFY_DIR)/scan/chains)
	python3 scripts/scan_shift.py judge $(VERIFY_DIR)/scan/chains

scan-shift-cut: $(SCAN_NETLIST) $(SCAN_CHAINS)
	python3 scripts/scan_shift.py prepare $(VERIFY_DIR)/scan/cut $(SCAN_NETLIST) $(SCAN_CHAINS) --cut $(SCAN_CUT_CHAIN)
	$(call verify_sim,scan_shift_tb,$(VERIFY_DIR)/scan/cut)
	python3 scripts/scan_shift.py judge $(VERIFY_DIR)/scan/cut --expect-fail

# RECOVERY RECORD
SIGNOFF_DIR ?= $(BUILD)/signoff
RECOVERY_DIR ?= $(BUILD)/recovery
RECOVERY_SCRIPT = python3 scripts/recovery.py
CLOCK_REPORT_DIR = $(RECOVERY_DIR)/clock_report

RECOVERY_STEPS = recovery-power recovery-stages recovery-holds recovery-clocks
.PHONY: recovery-record recovery-compare $(RECOVERY_STEPS)

recovery-power:
	@mkdir -p $(RECOVERY_DIR)
	$(RECOVERY_SCRIPT) power $(SIGNOFF_DIR) --out $(RECOVERY_DIR)/power.tsv

recovery-stages:
	@mkdir -p $(RECOVERY_DIR)
	$(RECOVERY_SCRIPT) stages $(LAYOUT_DIR) --out $(RECOVERY_DIR)/stages.tsv

recovery-holds:
	@mkdir -p $(RECOVERY_DIR)
	$(RECOVERY_SCRIPT) holds $(LAYOUT_DIR) $(SIGNOFF_DIR) --out $(RECOVERY_DIR)/holds.tsv

# The sign-off's timing tables leave out the macros' clock pins, so the layout
# tool times the final layout on the sign-off's parasitics for them. Its
# register arrivals must agree with the sign-off's before its macro ones count.
recovery-clocks:
	rm -rf $(CLOCK_REPORT_DIR) && mkdir -p $(CLOCK_REPORT_DIR)
	LAYOUT_DIR=$(LAYOUT_DIR) SIGNOFF_DIR=$(SIGNOFF_DIR) SDC=$(SDC_FUNC) REPORT_DIR=$(CLOCK_REPORT_DIR) \
	    $(PNR_RUN) -log $(RECOVERY_DIR)/clock_report.log flow/clock_report.tcl > /dev/null
	$(RECOVERY_SCRIPT) clocks $(LAYOUT_DIR) $(SIGNOFF_DIR) --clock-report $(CLOCK_REPORT_DIR) \
	    --out $(RECOVERY_DIR)/clocks.tsv

# COMPARE_A and COMPARE_B are each NAME=LAYOUT_DIR,SIGNOFF_DIR,RECOVERY_DIR, where
# RECOVERY_DIR holds the tables that the steps above wrote for that layout.
COMPARE_OUT ?= $(RECOVERY_DIR)/compare.tsv

recovery-compare:
	@test -n "$(COMPARE_A)" -a -n "$(COMPARE_B)" || { echo "recovery-compare: set COMPARE_A and COMPARE_B"; exit 2; }
	$(RECOVERY_SCRIPT) compare $(COMPARE_A) $(COMPARE_B) --out $(COMPARE_OUT)

# Every step runs, and the last line counts them.
recovery-record:
	@passed=0; failed=0; \
	for step in $(RECOVERY_STEPS); do \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "recovery-record: $$step failed"; fi; \
	done; \
	echo "recovery-record: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

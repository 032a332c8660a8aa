# TARGETS OUTSIDE SIGN-OFF
# Each check prints its figure and PASS or FAIL, and a missing input fails.
TARGET_SCRIPT = python3 scripts/targets.py
TARGET_FLOORPLAN = $(LAYOUT_DIR)/floorplan.def
TARGET_LAYOUT = $(LAYOUT_DIR)/final.def
TARGET_REPORT = $(BUILD)/signoff/report.json
POWER_BUSY_DIR = $(BUILD)/power_busy
POWER_IDLE_DIR = $(BUILD)/power_idle
START_UTILIZATION ?= 0.42

TARGET_CHECKS = target-slvt target-utilization target-port-clocks target-macro-hold target-idle-power
.PHONY: targets power-windows $(TARGET_CHECKS)

target-slvt:
	$(TARGET_SCRIPT) slvt $(TARGET_LAYOUT)

target-utilization:
	$(TARGET_SCRIPT) utilization --target $(START_UTILIZATION) $(TARGET_FLOORPLAN)

target-port-clocks:
	$(TARGET_SCRIPT) clocks $(TARGET_REPORT)

target-macro-hold:
	$(TARGET_SCRIPT) hold-cells $(TARGET_LAYOUT)

target-idle-power:
	$(TARGET_SCRIPT) idle-power $(POWER_BUSY_DIR)/report.json $(POWER_IDLE_DIR)/report.json

# POWER WINDOWS
# The power analysis covers one window of the workload run, so it runs once on
# the busy stretch and once on the idle one. Both windows are named by the
# bench's own figures through the configuration's power_from and power_to.
power-windows:
	signoff run $(SIGNOFF) $(SIGNOFF_VARS) -j $(THREADS) --only bench,power \
	    -D power_from=busy_start_ns -D power_to=busy_end_ns --out $(POWER_BUSY_DIR)
	signoff run $(SIGNOFF) $(SIGNOFF_VARS) -j $(THREADS) --only bench,power \
	    -D power_from=idle_start_ns -D power_to=idle_end_ns --out $(POWER_IDLE_DIR)

# Every check runs, and the last line counts them.
targets:
	@passed=0; failed=0; \
	for check in $(TARGET_CHECKS); do \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); fi; \
	done; \
	echo "targets: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# UNIT BENCHES
# The texel lane and the unpack engine, each against vectors that the
# reference model writes. A bench passes when the simulator exits 0 and the
# bench prints its own pass line.
UNIT_DIR ?= $(BUILD)/unit
UNIT_LANE_FILES = tb/unit/txd_lane_tb.sv rtl/txd_lane.v rtl/txd_lane_grid_scale.v rtl/txd_lane_log_half.v \
  rtl/txd_lane_unorm_half.v rtl/txd_clock_gate.v tb/models/asap7_cells.v
UNIT_UNPACK_FILES = tb/unit/txd_unpack_tb.sv $(filter rtl/txd_unpack%.v rtl/txd_block_mode.v,$(RTL)) \
  rtl/txd_clock_gate.v tb/models/asap7_cells.v

.PHONY: unit unit-lane unit-unpack
unit: unit-lane unit-unpack

unit-lane:
	@rm -rf $(UNIT_DIR)/lane && mkdir -p $(UNIT_DIR)/lane
	python3 tb/unit/make_lane_vectors.py --out $(UNIT_DIR)/lane/vectors --records 3000 --texels 100000 > $(UNIT_DIR)/lane/vectors.log
	@for file in $(UNIT_LANE_FILES); do realpath $$file; done > $(UNIT_DIR)/lane/files.f
	$(call SIM_UNIT,txd_lane_tb,$(UNIT_DIR)/lane/files.f,+vectors=$(UNIT_DIR)/lane/vectors) > $(UNIT_DIR)/lane/sim.log 2>&1 \
	    || { tail -20 $(UNIT_DIR)/lane/sim.log; exit 1; }
	@grep '^RESULT' $(UNIT_DIR)/lane/sim.log
	@grep -qx 'PASS' $(UNIT_DIR)/lane/sim.log || { echo "unit-lane: no pass line"; exit 1; }

unit-unpack:
	@rm -rf $(UNIT_DIR)/unpack && mkdir -p $(UNIT_DIR)/unpack
	python3 tb/unit/make_unpack_vectors.py --out $(UNIT_DIR)/unpack/vectors > $(UNIT_DIR)/unpack/vectors.log
	@for file in $(UNIT_UNPACK_FILES); do realpath $$file; done > $(UNIT_DIR)/unpack/files.f
	$(call SIM_UNIT,txd_unpack_tb,$(UNIT_DIR)/unpack/files.f,+vectors=$(UNIT_DIR)/unpack/vectors) > $(UNIT_DIR)/unpack/sim.log 2>&1 \
	    || { tail -20 $(UNIT_DIR)/unpack/sim.log; exit 1; }
	@grep '^UNPACK' $(UNIT_DIR)/unpack/sim.log
	@grep -qx 'UNPACK PASS' $(UNIT_DIR)/unpack/sim.log || { echo "unit-unpack: no pass line"; exit 1; }

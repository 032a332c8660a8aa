# TIMING CENSUS
# The failing setup endpoints of one stage's database at SS, counted by where
# they end and by cause: make census CENSUS_STAGE=cts (or place). The database
# is read as it stands and is no prerequisite, so that a census never rebuilds
# a stage. It writes CENSUS_DIR/STAGE.rpt (the paths), .tsv and .rst.
CENSUS_STAGE ?= cts
CENSUS_DIR ?= $(BUILD)/census
CENSUS_CLOCKED = $(if $(filter place global_place,$(CENSUS_STAGE)),0,1)

.PHONY: census
census:
	@test -f $(LAYOUT_DIR)/$(CENSUS_STAGE).odb || { echo "census: no $(LAYOUT_DIR)/$(CENSUS_STAGE).odb"; exit 1; }
	@mkdir -p $(CENSUS_DIR)
	DB=$(LAYOUT_DIR)/$(CENSUS_STAGE).odb CLOCKED=$(CENSUS_CLOCKED) SDC=$(SDC_FUNC) REPORT=$(CENSUS_DIR)/$(CENSUS_STAGE).rpt \
	    $(PNR_RUN) -log $(CENSUS_DIR)/$(CENSUS_STAGE).log flow/timing_census.tcl > /dev/null
	python3 scripts/timing_census.py $(CENSUS_DIR)/$(CENSUS_STAGE).rpt --out $(CENSUS_DIR)/$(CENSUS_STAGE).tsv \
	    | tee $(CENSUS_DIR)/$(CENSUS_STAGE).rst

# HOLD SPREAD
# The route-stage ECO repairs hold to a margin on the flow's own extraction.
# The margin is set from this comparison of the final database's hold slacks
# at FF, as the ECO sees them, with a sign-off run's (SPREAD_SIGNOFF) of the
# same layout, endpoint by endpoint.
SPREAD_SIGNOFF ?= $(BUILD)/signoff
SPREAD_DIR ?= $(BUILD)/hold_spread

.PHONY: hold-spread
hold-spread:
	@test -f $(LAYOUT_DIR)/final.odb || { echo "hold-spread: no $(LAYOUT_DIR)/final.odb"; exit 1; }
	@mkdir -p $(SPREAD_DIR)
	LAYOUT_DIR=$(LAYOUT_DIR) SDC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) REPORT=$(SPREAD_DIR)/flow_hold.tsv \
	    $(PNR_RUN) -log $(SPREAD_DIR)/hold_spread.log flow/hold_spread.tcl > /dev/null
	python3 scripts/hold_spread.py $(SPREAD_DIR)/flow_hold.tsv $(SPREAD_SIGNOFF) | tee $(SPREAD_DIR)/spread.txt

# WORST SLACK BY STAGE
# The worst setup slack at SS of each pipeline stage, unit and port, from a
# sign-off run's own endpoint table, for the comparison of two releases.
STAGE_SLACK_SIGNOFF ?= $(BUILD)/signoff

.PHONY: stage-slacks
stage-slacks:
	python3 scripts/timing_census.py --signoff $(STAGE_SLACK_SIGNOFF)

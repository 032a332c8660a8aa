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

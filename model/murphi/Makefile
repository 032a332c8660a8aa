MODEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
MODEL_BUILD_DIR ?= $(abspath $(MODEL_DIR)/../../build/model)

RUMUR ?= rumur
CC ?= cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_TIMEOUT := 300

# Each run is a model file with some constants replaced.
# RUN_name := file deadlock-mode CONSTANT=value ...
RUN_messages_banks2 := txd_messages.m stuck BANKS=2 TAGS=2 CHECK_DRAIN=false
RUN_messages_bank1 := txd_messages.m stuck BANKS=1 TAGS=4 CHECK_DRAIN=true
RUN_pipeline_requests3 := txd_pipeline.m stuttering REQUESTS=3 CHECK_DRAIN=false
RUN_pipeline_requests2 := txd_pipeline.m stuttering REQUESTS=2 CHECK_DRAIN=true

# Faults that each run must report
RUN_messages_mutant1 := txd_messages.m stuck BANKS=1 TAGS=4 CHECK_DRAIN=false MUTANT=1
RUN_messages_mutant2 := txd_messages.m stuck BANKS=2 TAGS=2 CHECK_DRAIN=false MUTANT=2
RUN_messages_mutant3 := txd_messages.m stuck BANKS=2 TAGS=2 CHECK_DRAIN=false MUTANT=3
RUN_messages_mutant4 := txd_messages.m stuck BANKS=2 TAGS=2 CHECK_DRAIN=false MUTANT=4
RUN_messages_mutant5 := txd_messages.m stuck BANKS=2 TAGS=2 CHECK_DRAIN=false MUTANT=5
RUN_pipeline_mutant1 := txd_pipeline.m stuttering REQUESTS=2 CHECK_DRAIN=false MUTANT=1
RUN_pipeline_mutant2 := txd_pipeline.m stuttering REQUESTS=3 CHECK_DRAIN=false MUTANT=2
RUN_pipeline_mutant4 := txd_pipeline.m stuttering REQUESTS=2 CHECK_DRAIN=false MUTANT=4

MODEL_RUNS := messages_banks2 messages_bank1 pipeline_requests3 pipeline_requests2
MUTANT_RUNS := messages_mutant1 messages_mutant2 messages_mutant3 messages_mutant4 \
               messages_mutant5 pipeline_mutant1 pipeline_mutant2 pipeline_mutant4

.PHONY: model model-mutants

model: $(addprefix $(MODEL_BUILD_DIR)/,$(addsuffix .pass,$(MODEL_RUNS)))
	@cat $^

model-mutants: $(addprefix $(MODEL_BUILD_DIR)/,$(addsuffix .caught,$(MUTANT_RUNS)))
	@cat $^

# rumur takes no constants on its command line, so each run gets a copy.
$(MODEL_BUILD_DIR)/%.m: $(MODEL_DIR)/txd_messages.m $(MODEL_DIR)/txd_pipeline.m
	@mkdir -p $(MODEL_BUILD_DIR)
	set -- $(RUN_$*); \
	source=$$1; shift 2; \
	: > $@.sed; \
	for setting in "$$@"; do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name: " $(MODEL_DIR)/$$source || { echo "no constant $$name in $$source"; exit 1; }; \
	  echo "s/^  $$name: .*;/  $$name: $$value;/" >> $@.sed; \
	done; \
	sed -f $@.sed $(MODEL_DIR)/$$source > $@.new && mv $@.new $@

$(MODEL_BUILD_DIR)/%.verifier: $(MODEL_BUILD_DIR)/%.m
	set -- $(RUN_$*); \
	$(RUMUR) --threads 1 --deadlock-detection $$2 --output $(MODEL_BUILD_DIR)/$*.c $<
	$(CC) $(MODEL_CFLAGS) -o $@ $(MODEL_BUILD_DIR)/$*.c -lpthread

$(MODEL_BUILD_DIR)/%.pass: $(MODEL_BUILD_DIR)/%.verifier
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD_DIR)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -E '^\s+[0-9]+ states,' $(MODEL_BUILD_DIR)/$*.log | awk '{print $$1}'); \
	if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD_DIR)/$*.log; then \
	  echo "PASS $* states=$$states seconds=$$seconds" | tee $@; \
	else \
	  echo "FAIL $* exit=$$status seconds=$$seconds, see $(MODEL_BUILD_DIR)/$*.log"; exit 1; \
	fi

$(MODEL_BUILD_DIR)/%.caught: $(MODEL_BUILD_DIR)/%.verifier
	@timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD_DIR)/$*.log 2>&1; status=$$?; \
	found=$$(grep -A2 'error trace for the error' $(MODEL_BUILD_DIR)/$*.log | tail -1 | sed 's/^\s*//'); \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && [ -n "$$found" ]; then \
	  echo "CAUGHT $* $$found" | tee $@; \
	else \
	  echo "MISSED $* exit=$$status, see $(MODEL_BUILD_DIR)/$*.log"; exit 1; \
	fi

.PRECIOUS: $(MODEL_BUILD_DIR)/%.m $(MODEL_BUILD_DIR)/%.verifier

THREADS ?= 8

SYNTH = gatesyn
PNR = laypnr
SIM = poppy
EQUIV = eqcheck

# SYNTHESIS
# $(SYNTH_RUN) OUTDIR SDC TOP RTL...
SYNTH_RUN = $(SYNTH) tools/synth.tcl
SYNTH_SUMMARY = grep -E 'FLOW-04[0-2]'

# EQUIVALENCE REFERENCE
EQUIV_LIBS = $(foreach vt,LVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(LIB_DIR)/fakeram7_64x256.lib $(LIB_DIR)/fakeram7_64x28.lib
EQUIV_REF = $(SYNTH) ref --threads $(THREADS) --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS))

# EQUIVALENCE CHECK
# $(call equiv_check,FOLDER,JOB,PORTS): FOLDER/in/netlist.v against the RTL,
# with PORTS taken off the reference. eqcheck refuses symbolic links and inputs
# in its own folder, so it runs in the real folder with its inputs one below.
EQUIV_JOB = tools/eqcheck_job.yaml.in
EQUIV_LAYOUT_JOB = tools/eqcheck_layout_job.yaml.in
define equiv_check
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	sed -e 's|@TOP@|$(TOP)|' -e 's|@THREADS@|$(THREADS)|' \
	    -e "s|@LIBS@|$(foreach lib,$(EQUIV_LIBS),'$(lib)',)|" -e 's|,\]|]|' $(2) > $(1)/job.yaml
	$(EQUIV_REF) $(foreach port,$(3),--remove-port $(port)) -o $(1)/in/ref.v --findings $(1)/in/findings.txt \
	    $(RTL) > $(1)/ref.log 2>&1
	cd $$(realpath $(1)) && $(EQUIV) --config job.yaml
endef

# LAYOUT
# $(PNR_RUN) SCRIPT, from the project's root
PNR_RUN = $(PNR) -threads $(THREADS) -no_init -exit

# FOUR-STATE SIMULATION
# $(call SIM_FOUR_STATE,TOP,FILE_LIST)
SIM_FOUR_STATE = $(SIM) sim --threads 1 --seed 1 -nospecify --top $(1) -f $(2)

# UNIT BENCHES
# $(call SIM_UNIT,TOP,FILE_LIST,PLUSARGS): compiles and runs at once, exit 1 on $error
SIM_UNIT = $(SIM) sim --threads 1 --seed 1 --top $(1) -f $(2) $(3)

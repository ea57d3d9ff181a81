# Commands of each stage, included by the Makefile at the repository root.
# The Makefile gives RTL_FILES, FUNC_SDC, SYNTH_DIR, LAYOUT_DIR and EQCHECK_DIR.

THREADS := 8
comma := ,
empty :=
space := $(empty) $(empty)
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT RVT SLVT, \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(foreach macro,fakeram_256x128 fakeram7_64x256 fakeram_256x64,$(ASAP7_LIB_DIR)/$(macro).lib)

# SYNTHESIS
# run_synthesis: writes $(SYNTH_DIR)/cortes_mc.v, its stages for the equivalence check, and reports
define run_synthesis
SYNTH_THREADS=$(THREADS) gatesyn --run-record $(SYNTH_DIR)/run_record.json tools/synth.tcl $(SYNTH_DIR) $(FUNC_SDC) $(RTL_FILES) \
  > $(SYNTH_DIR)/synth.log 2>&1
endef

# LAYOUT STAGES
# run_layout_stage NAME: runs flow/NAME.tcl on the files in $(LAYOUT_DIR); a constraint that names an object
# the design lacks only warns in the tool, so the stage fails on that warning
define run_layout_stage
FLOW_THREADS=$(THREADS) FLOW_NETLIST=$(SYNTH_DIR)/cortes_mc.v FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$(LAYOUT_DIR) \
  laypnr -threads $(THREADS) -no_splash -exit -log $(LAYOUT_DIR)/$(1).log flow/$(1).tcl > /dev/null
! grep -E '\[WARNING STA-[0-9]+\] .*not found' $(LAYOUT_DIR)/$(1).log
endef

# EQUIVALENCE, SYNTHESIZED NETLIST AGAINST THE RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with
# the reference, the netlist and the stages one folder below.
define run_eqcheck
rm -rf $(EQCHECK_DIR) && mkdir -p $(EQCHECK_DIR)/in
gatesyn ref --top cortes_mc --threads $(THREADS) $(addprefix --lib ,$(SLOW_LIBS)) \
  -o $(EQCHECK_DIR)/in/ref.v --findings $(EQCHECK_DIR)/in/findings.txt $(RTL_FILES) > $(EQCHECK_DIR)/ref.log 2>&1
cp $(SYNTH_DIR)/cortes_mc.v $(EQCHECK_DIR)/in/net.v
cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages
sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))|' tools/eqcheck.yaml > $(EQCHECK_DIR)/job.yaml
cd $(EQCHECK_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1
endef

# EQUIVALENCE, PLACED NETLIST AGAINST THE RTL
# The placed netlist carries the stitched chains, so scan_out leaves both designs and scan_en is held at 0.
define run_eqcheck_placed
rm -rf $(EQCHECK_PLACED_DIR) && mkdir -p $(EQCHECK_PLACED_DIR)/in
gatesyn ref --top cortes_mc --threads $(THREADS) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
  -o $(EQCHECK_PLACED_DIR)/in/ref.v --findings $(EQCHECK_PLACED_DIR)/in/findings.txt $(RTL_FILES) > $(EQCHECK_PLACED_DIR)/ref.log 2>&1
python3 scripts/drop_output_port.py $(LAYOUT_DIR)/placed.v scan_out $(EQCHECK_PLACED_DIR)/in/net.v
cp -r $(SYNTH_DIR)/stages $(EQCHECK_PLACED_DIR)/in/stages
sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))|' tools/eqcheck.yaml > $(EQCHECK_PLACED_DIR)/job.yaml
cd $(EQCHECK_PLACED_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1
endef

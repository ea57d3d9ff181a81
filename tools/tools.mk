# Commands of each stage, included by the Makefile at the repository root.
# The Makefile gives RTL_FILES, FUNC_SDC, SYNTH_DIR, LAYOUT_DIR and EQUIVALENCE_DIR.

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
# run_synthesis: writes $(SYNTH_DIR)/cortes_mc.v, its stages and gating hints for the equivalence check, and
# reports. A register that the gating exceptions name but the design lacks only warns (SEQ-012), so that
# warning fails the stage.
define run_synthesis
SYNTH_THREADS=$(THREADS) gatesyn --run-record $(SYNTH_DIR)/run_record.json tools/synth.tcl $(SYNTH_DIR) $(FUNC_SDC) $(RTL_FILES) \
  > $(SYNTH_DIR)/synth.log 2>&1
! grep 'SEQ-012' $(SYNTH_DIR)/synth.log
endef

# LAYOUT STAGES
# run_layout_stage NAME: runs flow/NAME.tcl on the files in $(LAYOUT_DIR); a constraint that names an object
# the design lacks only warns in the tool, so the stage fails on that warning
define run_layout_stage
FLOW_THREADS=$(THREADS) FLOW_NETLIST=$(SYNTH_DIR)/cortes_mc.v FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$(LAYOUT_DIR) \
  laypnr -threads $(THREADS) -no_splash -exit -log $(LAYOUT_DIR)/$(1).log flow/$(1).tcl > /dev/null
! grep -E '\[WARNING STA-[0-9]+\] .*not found' $(LAYOUT_DIR)/$(1).log
endef

# CLOCK SKEW
# run_clock_skew DATABASE SPEF: the skew script in the router, on a saved database with its parasitics
define run_clock_skew
CLOCK_SKEW_LAYOUT=$(1) CLOCK_SKEW_SPEF=$(2) FLOW_THREADS=$(THREADS) \
  laypnr -threads $(THREADS) -no_splash -exit scripts/clock_skew.tcl
endef

# ROUTE GUIDES
# run_route_guides LAYOUT GUIDES LOG: the global route of the clock tree stage in the folder LAYOUT, its guides
# and its congestion report
define run_route_guides
GUIDES_LAYOUT=$(1) GUIDES_FILE=$(2) FLOW_THREADS=$(THREADS) \
  laypnr -threads $(THREADS) -no_splash -exit -log $(3) scripts/route_guides.tcl > /dev/null
endef

# CELL CENSUS
# run_census DATABASE FOLDER: cells by kind and unit in the router, on a saved database
define run_census
mkdir -p $(2)
CENSUS_LAYOUT=$(1) CENSUS_SYNTH=$(SYNTH_DIR)/cortes_mc.v CENSUS_OUT=$(2)/census.txt CENSUS_CELLS=$(2)/cells.tsv \
  FLOW_THREADS=1 laypnr -threads 1 -no_splash -exit -log $(2)/census.log scripts/cell_census.tcl > /dev/null
endef

# EQUIVALENCE, SYNTHESIZED NETLIST AGAINST THE RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with
# the reference, the netlist and the stages one folder below.
define run_equivalence
rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
gatesyn ref --top cortes_mc --threads $(THREADS) $(addprefix --lib ,$(SLOW_LIBS)) \
  -o $(EQUIVALENCE_DIR)/in/ref.v --findings $(EQUIVALENCE_DIR)/in/findings.txt $(RTL_FILES) > $(EQUIVALENCE_DIR)/ref.log 2>&1
cp $(SYNTH_DIR)/cortes_mc.v $(EQUIVALENCE_DIR)/in/net.v
cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/in/stages
sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))|' tools/eqcheck.yaml > $(EQUIVALENCE_DIR)/job.yaml
cd $(EQUIVALENCE_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1
endef

# EQUIVALENCE, PLACED NETLIST AGAINST THE RTL
# The placed netlist carries the stitched chains, so scan_en and scan_mode are held at 0, where the
# scan outputs are 0 as in the RTL.
define run_equivalence_placed
rm -rf $(EQUIVALENCE_PLACED_DIR) && mkdir -p $(EQUIVALENCE_PLACED_DIR)/in
gatesyn ref --top cortes_mc --threads $(THREADS) $(addprefix --lib ,$(SLOW_LIBS)) \
  -o $(EQUIVALENCE_PLACED_DIR)/in/ref.v --findings $(EQUIVALENCE_PLACED_DIR)/in/findings.txt $(RTL_FILES) > $(EQUIVALENCE_PLACED_DIR)/ref.log 2>&1
cp $(LAYOUT_DIR)/placed.v $(EQUIVALENCE_PLACED_DIR)/in/net.v
cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_PLACED_DIR)/in/stages
sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))|' tools/eqcheck.yaml > $(EQUIVALENCE_PLACED_DIR)/job.yaml
cd $(EQUIVALENCE_PLACED_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1
endef

# KIT CELL MODELS FOR SIMULATION
# make_cell_models FOLDER writes the files that cell_models FOLDER lists. The platform models its RVT cells
# alone; the LVT and SLVT cells have the same functions, so their models are the RVT ones renamed at run time
ASAP7_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
cell_models = $(1)/cells_R.v $(1)/cells_L.v $(1)/cells_SL.v
define make_cell_models
rm -rf $(1) && mkdir -p $(1)
for vt in R L SL; do \
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$vt'/g' $(ASAP7_CELL_MODELS)/asap7sc7p5t_*_RVT_TT_*.v $(ASAP7_CELL_MODELS)/empty.v \
    > $(1)/cells_$$vt.v || exit 1; \
done
endef

# SCAN SHIFT SIMULATION
# run_scan_shift NETLIST CHAIN_REPORT FOLDER: a random pattern through every chain of the stitched netlist, in
# four states without delays, against the chain lengths of the stitching report
define run_scan_shift
$(call make_cell_models,$(3))
poppy sim -nospecify --top scan_shift_tb --seed 1 $(call cell_models,$(3)) \
  $(wildcard models/fakeram*.v) $(1) tests/scan/scan_shift_tb.sv \
  $$(awk '/^chain/ {printf "+length%d=%d ", $$2, $$5}' $(2)) > $(3)/scan_shift.log 2>&1; \
  status=$$?; grep -E '^chain|SCAN' $(3)/scan_shift.log; exit $$status
grep -q 'SCAN PASS' $(3)/scan_shift.log
endef

# FOUR-STATE RESET SIMULATION
# run_xprop SOURCES FOLDER: the RTL or a netlist from an unknown state through both resets, with idle inputs
define run_xprop
mkdir -p $(2)
poppy sim -nospecify --top xprop_tb --seed 1 $(1) tests/xprop/xprop_tb.sv > $(2)/xprop.log 2>&1; \
  status=$$?; grep -E 'XPROP| is [xz] |unknown in' $(2)/xprop.log; exit $$status
grep -q 'XPROP PASS' $(2)/xprop.log
endef

# RING RESET SIMULATION
# run_ring_reset SOURCES FOLDER: the RTL through ring resets released nominally, one edge early and one edge
# late, with a read in each header cycle; the early and late releases force the synchronizer's first flop
define run_ring_reset
mkdir -p $(2)
poppy sim --top ring_reset_tb --seed 1 $(1) tests/ring_reset/ring_reset_tb.sv > $(2)/ring_reset.log 2>&1; \
  status=$$?; grep -E '^(release|cycle|ERROR|RING RESET)|^ +[0-9]+  ' $(2)/ring_reset.log; exit $$status
grep -q 'RING RESET PASS' $(2)/ring_reset.log
endef

# CORE NOT READY SIMULATION
# run_core_not_ready SOURCES FOLDER: the RTL through repeated core resets at random phases at each grade's
# period, with every synchronizer taking a change of its input one edge late at random (CMC_SYNC_JITTER), and
# the ring's STATUS word checked in every ring cycle
define run_core_not_ready
mkdir -p $(2)
status=0; \
for period in 0.909 0.833; do \
  poppy sim --top core_not_ready_tb --seed 1 -D CMC_SYNC_JITTER tests/core_not_ready/cmc_sync_jitter.sv $(1) \
    tests/core_not_ready/core_not_ready_tb.sv \
    +period_ns=$$period > $(2)/core_not_ready_$$period.log 2>&1 || status=1; \
  grep -E '^(ERROR|CORE NOT READY|[0-9]+ releases)' $(2)/core_not_ready_$$period.log; \
  grep -q 'CORE NOT READY PASS' $(2)/core_not_ready_$$period.log || status=1; \
done; \
exit $$status
endef

# HAND-OFF VIEWS
# run_views FOLDER [LAYOUT]: timing models of each mode at each corner, one session each, then the abstract, the
# netlist and the integrator's constraints, of func mode at each grade and of shift mode, from the final
# layout in LAYOUT (default $(LAYOUT_DIR))
define run_views
rm -rf $(1) && mkdir -p $(1)/work
for mode in func shift; do \
  for process in SS TT FF; do \
    FLOW_THREADS=$(THREADS) FLOW_OUT=$(or $(2),$(LAYOUT_DIR)) FLOW_VIEWS=$(1) VIEW_PROCESS=$$process VIEW_MODE=$$mode \
      VIEW_SDC=constraints/cortes_mc_$$mode.sdc \
      laypnr -threads $(THREADS) -no_splash -exit -log $(1)/work/views_$${mode}_$$process.log flow/views.tcl > /dev/null \
      || exit 1; \
  done; \
done
endef

# run_view_check FOLDER GRADES [LAYOUT]: each timing model in a wrapper against the flat block at the same corner, in
# func mode at each grade and in shift mode, each compared in a report of its own (comparison_1g1.txt for func
# at 1.1 GHz, comparison_shift.txt). Both sides of a func case read the constraints of its grade. The flat
# block is timed in OpenROAD, which reads the DEF, and the wrapper in OpenSTA alone, as an integrator's timer
define run_view_check
mkdir -p $(1)/check
python3 scripts/compare_views.py wrapper $(1)/cortes_mc.v $(1)/check/cortes_mc_wrapper.v
for case in $(foreach grade,$(2),func_$(subst .,g,$(grade)):$(grade)) shift:$(CORE_GRADE); do \
  label=$${case%:*}; mode=$${label%%_*}; grade=$${case#*:}; \
  for process in SS TT FF; do \
    for side in flat model; do \
      timer=openroad; sdc=constraints/cortes_mc_$$mode.sdc; \
      [ $$side = flat ] || { timer="sta -no_init"; sdc=$(1)/cortes_mc_$$label.sdc; }; \
      CORE_GRADE=$$grade VIEW_CHECK_WORK=$(1)/check VIEW_CHECK_SIDE=$$side VIEW_CHECK_MODE=$$mode \
        VIEW_CHECK_PROCESS=$$process VIEW_CHECK_DEF=$(or $(3),$(LAYOUT_DIR))/final.def VIEW_CHECK_SPEF=$(1)/cortes_mc.spef \
        VIEW_CHECK_SDC=$$sdc VIEW_CHECK_MODEL=$(1)/cortes_mc_$${mode}_$$process.lib \
        VIEW_CHECK_TABLE=$(1)/check/$${side}_$${label}_$$process.txt \
        $$timer -threads $(THREADS) -no_splash -exit scripts/view_ports.tcl > $(1)/check/$${side}_$${label}_$$process.log 2>&1 \
        || { tail -5 $(1)/check/$${side}_$${label}_$$process.log; exit 1; }; \
    done; \
  done; \
done
status=0; \
for label in $(foreach grade,$(2),func_$(subst .,g,$(grade))) shift; do \
  python3 scripts/compare_views.py compare --views $(1) --case $$label \
    --report $(1)/check/comparison_$${label#func_}.txt || status=1; \
done; \
exit $$status
endef

# run_abstract_trial FOLDER: the abstract in a small top, with a grid onto its supply pins and a net across it,
# routed and then checked
define run_abstract_trial
TRIAL_WORK=$(1)/trial TRIAL_THREADS=$(THREADS) TRIAL_LEF=$(1)/cortes_mc.lef \
  openroad -threads $(THREADS) -no_splash -exit scripts/abstract_trial.tcl > $(1)/trial.log 2>&1 \
  || { tail -5 $(1)/trial.log; exit 1; }
python3 scripts/check_abstract.py $(1)/cortes_mc.lef $(1)/trial/trial.def $(1)/trial/trial_drc.rpt
endef

# METAL-ONLY CHANGE
# run_metal_stage NAME: runs flow/NAME.tcl with the change table on release 2.1's layout in $(LAYOUT_DIR),
# writing into $(ECO_LAYOUT)
define run_metal_stage
mkdir -p $(ECO_LAYOUT)
FLOW_THREADS=$(THREADS) FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$(ECO_LAYOUT) ECO_BASE=$(LAYOUT_DIR) \
  ECO_CHANGE=eco/metal_change.txt ECO_USED_SPARES=eco/spares_used.txt \
  laypnr -threads $(THREADS) -no_splash -exit -log $(ECO_LAYOUT)/$(1).log flow/$(1).tcl > /dev/null
! grep -E '\[WARNING STA-[0-9]+\] .*not found' $(ECO_LAYOUT)/$(1).log
endef

# run_equivalence_netlist NETLIST RTL_FILES STAGES FOLDER: a netlist with the stitched chains against the RTL,
# with scan_en and scan_mode at 0, and the stages of a synthesis of the same RTL as hints
define run_equivalence_netlist
rm -rf $(4) && mkdir -p $(4)/in
gatesyn ref --top cortes_mc --threads $(THREADS) $(addprefix --lib ,$(SLOW_LIBS)) \
  -o $(4)/in/ref.v --findings $(4)/in/findings.txt $(2) > $(4)/ref.log 2>&1
cp $(1) $(4)/in/net.v
cp -r $(3) $(4)/in/stages
sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))|' tools/eqcheck.yaml > $(4)/job.yaml
cd $(4) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
  status=$$?; grep -E 'Verdict' eqcheck.log; exit $$status
endef

BUILD := build/cortes_mc
SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
EQUIVALENCE_DIR = $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/equivalence
EQUIVALENCE_PLACED_DIR = $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/equivalence_placed
FUNC_SDC := constraints/cortes_mc_func.sdc
RTL_DIR := rtl
RTL_FILES := $(RTL_DIR)/cmc_pkg.sv $(sort $(filter-out $(RTL_DIR)/cmc_pkg.sv,$(wildcard $(RTL_DIR)/*.sv)))

include tools/tools.mk

.PHONY: synth floorplan place cts route eco gds early equivalence equivalence-placed check-floorplan clock-skew ci picture views signoff FORCE
.DELETE_ON_ERROR:

synth: $(SYNTH_DIR)/cortes_mc.v
floorplan: $(LAYOUT_DIR)/floorplan.odb
place: $(LAYOUT_DIR)/placed.def
cts: $(LAYOUT_DIR)/cts.def
route: $(LAYOUT_DIR)/routed.def
eco: $(LAYOUT_DIR)/final.def
gds: $(LAYOUT_DIR)/final.gds

# INPUT DIGESTS
# A digest file changes only when the content of its inputs does, so a stage reruns only then
define digest
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(SYNTH_DIR)/inputs.sha256: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(digest)

$(LAYOUT_DIR)/floorplan.sha256: $(SYNTH_DIR)/cortes_mc.v $(FUNC_SDC) flow/libraries.tcl flow/floorplan.tcl FORCE
	$(digest)

$(LAYOUT_DIR)/scan_swap.sha256: $(LAYOUT_DIR)/floorplan.odb flow/scan_swap.tcl FORCE
	$(digest)

$(LAYOUT_DIR)/place.sha256: $(LAYOUT_DIR)/scan_swap.odb flow/place.tcl flow/scan_stitch.tcl flow/place_checks.tcl FORCE
	$(digest)

$(LAYOUT_DIR)/cts.sha256: $(LAYOUT_DIR)/placed.def $(FUNC_SDC) flow/corners.tcl flow/timing_report.tcl flow/cts.tcl FORCE
	$(digest)

$(LAYOUT_DIR)/route.sha256: $(LAYOUT_DIR)/cts.def flow/corners.tcl flow/timing_report.tcl flow/route.tcl FORCE
	$(digest)

$(LAYOUT_DIR)/eco.sha256: $(LAYOUT_DIR)/routed.def constraints/cortes_mc_shift.sdc flow/corners.tcl flow/timing_report.tcl \
  flow/eco.tcl FORCE
	$(digest)

$(LAYOUT_DIR)/gds.sha256: $(LAYOUT_DIR)/final.def flow/merge_gds.py FORCE
	$(digest)

# STAGES
$(SYNTH_DIR)/cortes_mc.v: $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	$(run_synthesis)

$(LAYOUT_DIR)/floorplan.odb: $(LAYOUT_DIR)/floorplan.sha256
	$(call run_layout_stage,floorplan)

$(LAYOUT_DIR)/scan_swap.odb: $(LAYOUT_DIR)/scan_swap.sha256
	$(call run_layout_stage,scan_swap)

$(LAYOUT_DIR)/placed.def: $(LAYOUT_DIR)/place.sha256
	$(call run_layout_stage,place)

$(LAYOUT_DIR)/cts.def: $(LAYOUT_DIR)/cts.sha256
	$(call run_layout_stage,cts)

# Routing ends with the routed database (routed.odb, routed.def), without fill. The ECO stage repairs what
# fails on its extracted wires in both modes, fills, and writes the final views and eco.rpt
$(LAYOUT_DIR)/routed.def: $(LAYOUT_DIR)/route.sha256
	$(call run_layout_stage,route)

$(LAYOUT_DIR)/final.def: $(LAYOUT_DIR)/eco.sha256
	$(call run_layout_stage,eco)

# The GDS is streamed from the final DEF, so it holds the same cells, wires and vias as the database
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/gds.sha256
	$(PYTHON_EXE) flow/merge_gds.py $(LAYOUT_DIR)/final.def $@ > $(LAYOUT_DIR)/gds.log 2>&1

# CHECKS
check-floorplan: $(LAYOUT_DIR)/placed.def
	python3 scripts/check_floorplan.py $(LAYOUT_DIR)/floorplan.def $(LAYOUT_DIR)/placed.def

# Core skew and port register offsets on the routed, extracted layout; CLOCK_SKEW_LIMIT_PS and
# CLOCK_PORT_OFFSET_LIMIT_PS on the command line tighten the targets
clock-skew: $(LAYOUT_DIR)/final.def
	$(call run_clock_skew,$(LAYOUT_DIR)/final.odb,$(LAYOUT_DIR)/final.spef)

# Cells by kind and unit on the final layout, and power by group, kind and unit from the sign-off run's report
# of the same layout (SIGNOFF_OUT on the command line moves it)
.PHONY: census
SIGNOFF_OUT := build/signoff/cortes_mc
census: $(LAYOUT_DIR)/final.def
	$(call run_census,$(LAYOUT_DIR)/final.odb,$(BUILD)/census)
	cat $(BUILD)/census/census.txt
	python3 scripts/power_census.py $(SIGNOFF_OUT) $(BUILD)/census/cells.tsv

early: $(LAYOUT_DIR)/placed.def
	signoff run signoff/cortes_mc.toml --early $(LAYOUT_DIR)/placed.def

equivalence: $(SYNTH_DIR)/cortes_mc.v
	$(run_equivalence)

equivalence-placed: $(LAYOUT_DIR)/placed.def
	$(run_equivalence_placed)

# PICTURES
# Drawn large so that the cells show, then scaled down for the README
picture: $(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/final.def
	for stage in placed final; do \
	  PICTURE_DEF=$(LAYOUT_DIR)/$$stage.def PICTURE_PNG=$(LAYOUT_DIR)/$${stage}_full.png PICTURE_WIDTH=3000 \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl > $(LAYOUT_DIR)/picture_$$stage.log 2>&1 || exit 1; \
	done
	convert $(LAYOUT_DIR)/placed_full.png -resize 900x runs/placed.png
	convert $(LAYOUT_DIR)/final_full.png -resize 900x runs/routed.png

# HAND-OFF VIEWS
# GDS, abstract LEF, Liberty of both modes at SS, TT and FF, netlist, SPEF and the integrator's constraints
# of both modes, listed with their sizes in views.txt. VIEWS_DIR on the command line moves them.
VIEWS_DIR := $(BUILD)/views
views: $(LAYOUT_DIR)/final.gds
	$(call run_views,$(VIEWS_DIR))
	cp $(LAYOUT_DIR)/final.gds $(VIEWS_DIR)/cortes_mc.gds
	cp $(LAYOUT_DIR)/final.spef $(VIEWS_DIR)/cortes_mc.spef
	cd $(VIEWS_DIR) && ls -l --time-style=+ cortes_mc.* cortes_mc_*.lib cortes_mc_*.sdc \
	  | awk '{printf "%-26s %12d bytes\n", $$NF, $$5}' > views.txt
	cat $(VIEWS_DIR)/views.txt

# Each timing model read back in a wrapper under the integrator's constraints, against the flat block, and
# the abstract routed in a small top
.PHONY: check-views
check-views: views
	$(call run_view_check,$(VIEWS_DIR))
	$(call run_abstract_trial,$(VIEWS_DIR))

# SIGN-OFF
# Every level from the committed files to GDS and views, the sign-off command, then the project's own checks
signoff:
	scripts/signoff.sh

# CONTINUOUS INTEGRATION
ci:
	scripts/ci.sh

# RELEASE 1.2, ECO ON RELEASE 1.1
# The frozen RTL and bench stay as release 1.1 has them, so that the stages above rebuild its layout. The
# window framing check is a patch of each, applied to a copy, and goes into 1.1's routed layout as an ECO.
ECO := build/cortes_mc_eco
ECO_SRC := $(ECO)/src
ECO_SYNTH := $(ECO)/synth
ECO_LAYOUT := $(ECO)/layout
ECO_RTL_FILES = $(ECO_SRC)/rtl/cmc_pkg.sv $(sort $(filter-out $(ECO_SRC)/rtl/cmc_pkg.sv,$(wildcard $(ECO_SRC)/rtl/*.sv)))

.PHONY: eco-source eco-synth eco-base
eco-source: $(ECO_SRC)/patched
eco-synth: $(ECO_SYNTH)/cortes_mc.v
eco-base: $(ECO)/base.ok

$(ECO_SRC)/inputs.sha256: $(wildcard rtl/*.sv tb/*.sv) eco/rtl.patch eco/tb.patch FORCE
	$(digest)

$(ECO_SRC)/patched: $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)/
	cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/rtl.patch && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/tb.patch
	touch $@

$(ECO_SYNTH)/inputs.sha256: $(ECO_SRC)/patched $(FUNC_SDC) tools/synth.tcl tools/tools.mk FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SYNTH)/cortes_mc.v: SYNTH_DIR := $(ECO_SYNTH)
$(ECO_SYNTH)/cortes_mc.v: RTL_FILES = $(ECO_RTL_FILES)
$(ECO_SYNTH)/cortes_mc.v: $(ECO_SYNTH)/inputs.sha256
	rm -rf $(ECO_SYNTH)/stages
	$(run_synthesis)

# The ECO starts only from a layout whose final DEF is release 1.1's
$(ECO)/base.ok: $(LAYOUT_DIR)/final.def eco/release_1_1.txt
	@mkdir -p $(@D)
	scripts/base_digest.sh check $(LAYOUT_DIR)/final.def eco/release_1_1.txt
	touch $@

# ECO NETLIST
# The smallest change that brings release 1.1's routed netlist to the patched RTL, from a comparison with
# the patched RTL's synthesis, listed cell by cell and proved equivalent to the patched RTL
ECO_NETLIST_DIR := $(ECO)/netlist
ECO_NETLIST := $(ECO_NETLIST_DIR)/eco_netlist.v
EQUIVALENCE_ECO_DIR = $(shell mkdir -p $(ECO) && cd $(ECO) && pwd -P)/equivalence

.PHONY: eco-netlist eco-equivalence
eco-netlist: $(ECO_NETLIST_DIR)/changes.json

$(ECO_NETLIST_DIR)/inputs.sha256: $(ECO)/base.ok $(LAYOUT_DIR)/final.v $(ECO_SYNTH)/cortes_mc.v scripts/eco_netlist.py FORCE
	$(digest)

$(ECO_NETLIST_DIR)/changes.json: $(ECO_NETLIST_DIR)/inputs.sha256
	python3 scripts/eco_netlist.py --base $(LAYOUT_DIR)/final.v --revised $(ECO_SYNTH)/cortes_mc.v \
	  --liberty $(SLOW_LIBS) --out $@ --listing $(ECO_NETLIST_DIR)/eco_cells.txt --eco-netlist $(ECO_NETLIST) \
	  > $(ECO_NETLIST_DIR)/eco_netlist.log 2>&1 || { tail -20 $(ECO_NETLIST_DIR)/eco_netlist.log; exit 1; }

eco-equivalence: $(ECO_NETLIST_DIR)/changes.json
	$(run_equivalence_eco)

# LAYOUT ECO
# Release 1.1's final layout takes the change file in three stages, each saving a database: the cells go in
# beside the logic they serve with every other cell locked, the touched nets are routed with every other wire
# held, and the closing repair acts only where something fails, before the final views
ECO_BASE := $(LAYOUT_DIR)
ECO_CHANGES := $(ECO_NETLIST_DIR)/changes.json

.PHONY: eco-insert eco-route eco-layout eco-gds eco-compare
eco-insert: $(ECO_LAYOUT)/eco_insert.odb
eco-route: $(ECO_LAYOUT)/eco_route.odb
eco-layout: $(ECO_LAYOUT)/final.def
eco-gds: $(ECO_LAYOUT)/final.gds

$(ECO_LAYOUT)/eco_insert.sha256: $(ECO)/base.ok $(ECO_BASE)/final.odb $(ECO_BASE)/scan_chains.rpt $(ECO_CHANGES) \
  $(FUNC_SDC) flow/corners.tcl flow/eco_common.tcl flow/eco_insert.tcl FORCE
	$(digest)

$(ECO_LAYOUT)/eco_route.sha256: $(ECO_LAYOUT)/eco_insert.odb flow/eco_common.tcl flow/eco_route.tcl FORCE
	$(digest)

$(ECO_LAYOUT)/eco_close.sha256: $(ECO_LAYOUT)/eco_route.odb constraints/cortes_mc_shift.sdc flow/corners.tcl \
  flow/timing_report.tcl flow/eco_common.tcl flow/eco_close.tcl FORCE
	$(digest)

$(ECO_LAYOUT)/eco_insert.odb: $(ECO_LAYOUT)/eco_insert.sha256
	$(call run_eco_stage,eco_insert)

$(ECO_LAYOUT)/eco_route.odb: $(ECO_LAYOUT)/eco_route.sha256
	$(call run_eco_stage,eco_route)

$(ECO_LAYOUT)/final.def: $(ECO_LAYOUT)/eco_close.sha256
	$(call run_eco_stage,eco_close)

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.def flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py $(ECO_LAYOUT)/final.def $@ > $(ECO_LAYOUT)/gds.log 2>&1

# Every change against release 1.1's final layout must be listed by the change file or the closing repair
eco-compare: $(ECO_LAYOUT)/final.def
	python3 scripts/compare_layouts.py $(ECO_BASE)/final.def $(ECO_LAYOUT)/final.def --changes $(ECO_CHANGES) \
	  --closing $(ECO_LAYOUT)/eco_close_cells.txt --report $(ECO_LAYOUT)/compare.txt

# RELEASE 1.2 VIEWS AND OWN CHECKS
# The recipes of the flat flow, on the ECO's layout. Each runs in a make call of its own, without
# prerequisites, so that the layout folder it names reaches only its own recipe.
ECO_VIEWS := $(ECO)/views

.PHONY: eco-views eco-check-views eco-abstract eco-check-floorplan eco-clock-skew eco-scan-shift eco-xprop
eco-views: $(ECO_LAYOUT)/final.gds
	$(MAKE) --no-print-directory eco-views-write

.PHONY: eco-views-write eco-check-views-run
eco-views-write: LAYOUT_DIR := $(ECO_LAYOUT)
eco-views-write:
	$(call run_views,$(ECO_VIEWS))
	cp $(ECO_LAYOUT)/final.gds $(ECO_VIEWS)/cortes_mc.gds
	cp $(ECO_LAYOUT)/final.spef $(ECO_VIEWS)/cortes_mc.spef
	cd $(ECO_VIEWS) && ls -l --time-style=+ cortes_mc.* cortes_mc_*.lib cortes_mc_*.sdc \
	  | awk '{printf "%-26s %12d bytes\n", $$NF, $$5}' > views.txt
	cat $(ECO_VIEWS)/views.txt

eco-check-views: eco-views
	$(MAKE) --no-print-directory eco-check-views-run

eco-check-views-run: LAYOUT_DIR := $(ECO_LAYOUT)
eco-check-views-run:
	$(call run_view_check,$(ECO_VIEWS))
	$(call run_abstract_trial,$(ECO_VIEWS))

# The pins and the abstract are release 1.1's: the abstract LEF of both layouts, from make views and make
# eco-views, must be the same file
eco-abstract:
	cmp $(VIEWS_DIR)/cortes_mc.lef $(ECO_VIEWS)/cortes_mc.lef
	@echo "abstract: release 1.2's LEF is release 1.1's"

eco-check-floorplan: $(ECO_LAYOUT)/final.def
	python3 scripts/check_floorplan.py $(LAYOUT_DIR)/floorplan.def $(ECO_LAYOUT)/final.def

eco-clock-skew: $(ECO_LAYOUT)/final.def
	$(call run_clock_skew,$(ECO_LAYOUT)/final.odb,$(ECO_LAYOUT)/final.spef)

eco-scan-shift: $(ECO_LAYOUT)/final.def
	$(call run_scan_shift,$(ECO_LAYOUT)/final.v,$(ECO_LAYOUT)/scan_chains.rpt,$(ECO)/scan_shift)

eco-xprop: $(ECO_LAYOUT)/final.def
	$(call run_xprop,$(wildcard models/*.v) $(ECO_RTL_FILES),$(ECO)/xprop)
	$(call make_cell_models,$(ECO)/xprop_final)
	$(call run_xprop,$(call cell_models,$(ECO)/xprop_final) $(wildcard models/fakeram*.v) $(ECO_LAYOUT)/final.v,$(ECO)/xprop_final)

FORCE:

# FORMAL CHECKS OF TWO SURVIVING MUTANTS
# Proofs and bounded checks of the H side's close hold-off and the weighting's pass offset under the input
# rules that they rest on, outside continuous integration (about five minutes)
.PHONY: formal
formal:
	tests/formal/run_formal.sh

# SCAN AND RESET SIMULATIONS
.PHONY: scan-shift xprop xprop-placed

scan-shift: $(LAYOUT_DIR)/placed.def
	$(call run_scan_shift,$(LAYOUT_DIR)/placed.v,$(LAYOUT_DIR)/scan_chains.rpt,$(BUILD)/scan_shift)

xprop: $(RTL_FILES) tests/xprop/xprop_tb.sv
	$(call run_xprop,$(wildcard models/*.v) $(RTL_FILES),$(BUILD)/xprop)

xprop-placed: $(LAYOUT_DIR)/placed.def
	$(call make_cell_models,$(BUILD)/xprop_placed)
	$(call run_xprop,$(call cell_models,$(BUILD)/xprop_placed) $(wildcard models/fakeram*.v) $(LAYOUT_DIR)/placed.v,$(BUILD)/xprop_placed)

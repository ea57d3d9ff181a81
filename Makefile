# LAYOUTS
# One flow builds both parts from the same synthesized netlist: the 4.5:1 part (cortes_mc), signed off at both
# grades, and the 2:1 derivative (cortes_mc_2x1), signed off and offered at 1.1 GHz. Both layouts are built
# for the 1.2 GHz grade's constraints, so that the derivative keeps the 4.5:1 part's setup room at 1.1 GHz for
# a later metal-only change (a spare gate costs 75 to 80 ps at SS). LAYOUT=cortes_mc_2x1 on the command line names the derivative; each layout's outline, macro places,
# pins, grid, spare channels, scan stripes and clock tap targets are in flow/layouts/LAYOUT.tcl.
LAYOUTS := cortes_mc cortes_mc_2x1
LAYOUT ?= cortes_mc
ifeq ($(filter $(LAYOUT),$(LAYOUTS)),)
$(error LAYOUT is one of $(LAYOUTS), not $(LAYOUT))
endif
build_grade_cortes_mc := 1.2
build_grade_cortes_mc_2x1 := 1.2
grades_cortes_mc := 1.1 1.2
grades_cortes_mc_2x1 := 1.1
configs_cortes_mc := cortes_mc cortes_mc_1g2
configs_cortes_mc_2x1 := cortes_mc_2x1
released_digest_cortes_mc := eco/release_3_2.txt
released_digest_cortes_mc_2x1 := eco/release_3_2_2x1.txt

SYNTH_BUILD := build/cortes_mc
SYNTH_DIR := $(SYNTH_BUILD)/synth
BUILD := build/$(LAYOUT)
LAYOUT_DIR := $(BUILD)/layout
EQUIVALENCE_DIR = $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/equivalence
EQUIVALENCE_PLACED_DIR = $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/equivalence_placed
FUNC_SDC := constraints/cortes_mc_func.sdc
RTL_DIR := rtl
FLOW_SETTINGS := flow/layouts/$(LAYOUT).tcl
export FLOW_SETTINGS

# SPEED GRADE
# The netlist is synthesized for the faster grade; each layout is built for its grade (above), and the
# constraints read CORE_GRADE
SYNTH_GRADE := 1.2
CORE_GRADE ?= $(build_grade_$(LAYOUT))
export CORE_GRADE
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
gds: $(LAYOUT_DIR)/final.gds $(if $(filter cortes_mc,$(LAYOUT)),released)

# INPUT DIGESTS
# A digest file changes only when the content of its inputs does, so a stage reruns only then
# (the temporary file carries the shell's process number, since both layouts' builds refresh the shared
# synthesis digests when run side by side)
define digest
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.$$$$.new && \
  if cmp -s $@.$$$$.new $@; then rm -f $@.$$$$.new; else mv -f $@.$$$$.new $@; fi
endef

# The grade is an input of every stage that reads the functional constraints
$(BUILD)/core_grade.txt: FORCE
	@mkdir -p $(@D)
	@echo $(CORE_GRADE) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_BUILD)/synth_grade.txt: FORCE
	@mkdir -p $(@D)
	@echo $(SYNTH_GRADE) > $@.$$$$.new && \
	  if cmp -s $@.$$$$.new $@; then rm -f $@.$$$$.new; else mv -f $@.$$$$.new $@; fi

$(SYNTH_DIR)/inputs.sha256: $(RTL_FILES) $(FUNC_SDC) $(SYNTH_BUILD)/synth_grade.txt tools/synth.tcl tools/tools.mk FORCE
	$(digest)

$(LAYOUT_DIR)/floorplan.sha256: $(SYNTH_DIR)/cortes_mc.v $(FUNC_SDC) $(BUILD)/core_grade.txt flow/libraries.tcl flow/floorplan.tcl \
  $(FLOW_SETTINGS) flow/pins.tcl flow/pin_groups.tcl FORCE
	$(digest)

$(LAYOUT_DIR)/scan_swap.sha256: $(LAYOUT_DIR)/floorplan.odb $(FUNC_SDC) $(BUILD)/core_grade.txt flow/scan_swap.tcl FORCE
	$(digest)

$(LAYOUT_DIR)/place.sha256: $(LAYOUT_DIR)/scan_swap.odb $(FUNC_SDC) $(BUILD)/core_grade.txt $(LAYOUT_DIR)/spare_sites.txt \
  flow/place.tcl flow/spares.tcl \
  flow/spare_mix.txt flow/scan_stitch.tcl flow/place_checks.tcl $(FLOW_SETTINGS) FORCE
	$(digest)

$(LAYOUT_DIR)/cts.sha256: $(LAYOUT_DIR)/placed.def $(FUNC_SDC) $(BUILD)/core_grade.txt flow/corners.tcl flow/timing_report.tcl flow/cts.tcl \
  $(FLOW_SETTINGS) FORCE
	$(digest)

$(LAYOUT_DIR)/route.sha256: $(LAYOUT_DIR)/cts.def flow/corners.tcl flow/timing_report.tcl flow/route.tcl FORCE
	$(digest)

$(LAYOUT_DIR)/eco.sha256: $(LAYOUT_DIR)/routed.def constraints/cortes_mc_shift.sdc flow/corners.tcl flow/timing_report.tcl \
  flow/eco.tcl $(FLOW_SETTINGS) FORCE
	$(digest)

$(LAYOUT_DIR)/gds.sha256: $(LAYOUT_DIR)/final.def flow/merge_gds.py FORCE
	$(digest)

# STAGES
$(SYNTH_DIR)/cortes_mc.v: CORE_GRADE := $(SYNTH_GRADE)
$(SYNTH_DIR)/cortes_mc.v: $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	$(run_synthesis)

$(LAYOUT_DIR)/floorplan.odb: $(LAYOUT_DIR)/floorplan.sha256
	$(call run_layout_stage,floorplan)

$(LAYOUT_DIR)/scan_swap.odb: $(LAYOUT_DIR)/scan_swap.sha256
	$(call run_layout_stage,scan_swap)

# Spare cluster sites that reach every row of the floorplan
$(LAYOUT_DIR)/spare_sites.txt: $(LAYOUT_DIR)/floorplan.odb flow/spare_sites.py flow/layout_settings.py $(FLOW_SETTINGS)
	python3 flow/spare_sites.py $(LAYOUT_DIR)/floorplan.def $@ --settings $(FLOW_SETTINGS)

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

# RELEASED LAYOUT
# A part's final DEF must have the digest recorded at its release, since a later metal-only change needs the
# base layers that are in silicon. For the 4.5:1 part, make gds fails on a difference
.PHONY: released
released: $(LAYOUT_DIR)/final.def $(released_digest_$(LAYOUT)) scripts/base_digest.sh
	scripts/base_digest.sh check $(LAYOUT_DIR)/final.def $(released_digest_$(LAYOUT))

# CHECKS
# Worst setup slack into each unit's cells at SS and each grade, the room that a metal-only change works with
.PHONY: unit-slack
unit-slack: $(LAYOUT_DIR)/final.def
	for grade in $(CORE_GRADES); do \
	  CORE_GRADE=$$grade UNIT_SLACK_LAYOUT=$(LAYOUT_DIR) UNIT_SLACK_OUT=$(BUILD)/unit_slack_$$grade.txt \
	    openroad -threads 4 -no_splash -exit -log $(BUILD)/unit_slack_$$grade.log scripts/unit_slack.tcl > /dev/null || exit 1; \
	  cat $(BUILD)/unit_slack_$$grade.txt; \
	done

# Worst setup paths into and out of the issue loop's registers at SS and each grade that the part is offered at,
# on the placed layout with estimated wires and on the final layout with the router's extraction
.PHONY: loop-paths
loop-paths: $(LAYOUT_DIR)/final.def
	for grade in $(CORE_GRADES); do \
	  for stage in placed final; do \
	    CORE_GRADE=$$grade LOOP_PATHS_DEF=$(LAYOUT_DIR)/$$stage.def \
	      LOOP_PATHS_SPEF=$$([ $$stage = final ] && echo $(LAYOUT_DIR)/final.spef) \
	      LOOP_PATHS_OUT=$(BUILD)/loop_paths_$${stage}_$$grade.txt \
	      openroad -threads 4 -no_splash -exit -log $(BUILD)/loop_paths_$${stage}_$$grade.log scripts/loop_paths.tcl \
	      > /dev/null || exit 1; \
	    cat $(BUILD)/loop_paths_$${stage}_$$grade.txt; \
	  done; \
	done

# Shift-mode hold cells in front of scan inputs, by cause, on the final layout at FF
.PHONY: scan-hold
scan-hold: $(LAYOUT_DIR)/final.def
	SCAN_HOLD_LAYOUT=$(LAYOUT_DIR) SCAN_HOLD_OUT=$(BUILD)/scan_hold \
	  openroad -threads 4 -no_splash -exit -log $(BUILD)/scan_hold.log scripts/scan_hold_report.tcl > /dev/null
	cat $(BUILD)/scan_hold/scan_hold_summary.txt

# The layout's settings give its outline, macro places, pin rule and issue loop region; a derivative's pins are
# held to the pin script's result, written by the floorplan stage
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --settings $(FLOW_SETTINGS) \
  $(if $(filter groups,$(shell grep -E '^set pin_placement' $(FLOW_SETTINGS) | cut -d' ' -f3)),--pins $(LAYOUT_DIR)/pins.tcl)
check-floorplan: $(LAYOUT_DIR)/placed.def
	$(FLOORPLAN_CHECK) $(LAYOUT_DIR)/floorplan.def $(LAYOUT_DIR)/placed.def --spares $(LAYOUT_DIR)/spares.txt

# The same on the final layout, where the spare flops hang on leaves of the clock tree
.PHONY: check-floorplan-final
check-floorplan-final: $(LAYOUT_DIR)/final.def
	$(FLOORPLAN_CHECK) $(LAYOUT_DIR)/floorplan.def $(LAYOUT_DIR)/final.def --spares $(LAYOUT_DIR)/spares.txt

# Core skew, SRAM clock offsets and port register offsets on the routed, extracted layout; CLOCK_SKEW_LIMIT_PS
# and CLOCK_PORT_OFFSET_LIMIT_PS on the command line tighten the targets
clock-skew: $(LAYOUT_DIR)/final.def
	$(call run_clock_skew,$(LAYOUT_DIR)/final.odb,$(LAYOUT_DIR)/final.spef)

# The same on the clock tree stage's database, with placement wires
.PHONY: clock-skew-tree
clock-skew-tree: $(LAYOUT_DIR)/cts.def
	$(call run_clock_skew,$(LAYOUT_DIR)/cts.odb,)

# Cells by kind and unit on the final layout, and power by group, kind and unit from the sign-off run's report
# of the same layout (SIGNOFF_OUT on the command line moves it)
.PHONY: census
SIGNOFF_OUT := build/signoff/cortes_mc
census: $(LAYOUT_DIR)/final.def
	$(call run_census,$(LAYOUT_DIR)/final.odb,$(BUILD)/census)
	cat $(BUILD)/census/census.txt
	python3 scripts/power_census.py $(SIGNOFF_OUT) $(BUILD)/census/cells.tsv

early: $(LAYOUT_DIR)/placed.def
	for config in $(configs_$(LAYOUT)); do \
	  signoff run signoff/$$config.toml --early $(LAYOUT_DIR)/placed.def -D build=$(BUILD) --out build/signoff/early_$$config \
	    || exit 1; \
	done

equivalence: $(SYNTH_DIR)/cortes_mc.v
	$(run_equivalence)

equivalence-placed: $(LAYOUT_DIR)/placed.def
	$(run_equivalence_placed)

# PICTURES
# Drawn large so that the cells show, then scaled down for the README; the derivative's carry _2x1
tag_cortes_mc :=
tag_cortes_mc_2x1 := _2x1
TAG := $(tag_$(LAYOUT))
picture: $(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/final.def
	for stage in placed final; do \
	  PICTURE_DEF=$(LAYOUT_DIR)/$$stage.def PICTURE_PNG=$(LAYOUT_DIR)/$${stage}_full.png PICTURE_WIDTH=3000 \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl > $(LAYOUT_DIR)/picture_$$stage.log 2>&1 || exit 1; \
	done
	convert $(LAYOUT_DIR)/placed_full.png -resize 900x runs/placed$(TAG).png
	convert $(LAYOUT_DIR)/final_full.png -resize 900x runs/routed$(TAG).png
	python3 scripts/mark_spares.py $(LAYOUT_DIR)/spares.txt $(LAYOUT_DIR)/final_full.png runs/spares$(TAG).png \
	  --die $$(awk '/^die_um/ {print $$2, $$3}' $(LAYOUT_DIR)/floorplan.rpt)

# Both parts' routed pictures side by side at one scale (um per pixel), for the README
.PHONY: parts-picture
parts-picture: runs/routed.png runs/routed_2x1.png
	mkdir -p build
	convert runs/routed_2x1.png -resize $$((900 * 259254 / 397008))x build/parts_right.png
	convert runs/routed.png build/parts_right.png -background black -gravity south +append +repage -resize 900x runs/parts.png

# The global route's demand against track capacity at the start of the routing stage, beside the picture
.PHONY: congestion
channels_cortes_mc := --region window:50.9:58.9 --region window_east:92.4:100.4 --region transpose:228.5:238.5
channels_cortes_mc_2x1 := --region window:42.5:50.5 --region window_east:83.9:91.9 --region transpose_pins:168.3:176.3
CHANNELS := $(channels_$(LAYOUT))
congestion: $(LAYOUT_DIR)/cts.def
	$(call run_route_guides,$(LAYOUT_DIR),$(LAYOUT_DIR)/route_guides.txt,$(LAYOUT_DIR)/route_guides.log)
	python3 scripts/congestion_map.py $(LAYOUT_DIR)/route_guides.txt $(LAYOUT_DIR)/route_guides.log $(LAYOUT_DIR)/cts.def \
	  runs/congestion$(TAG).png --platform $(FLOW_HOME)/platforms/asap7 $(CHANNELS)

# HAND-OFF VIEWS
# GDS, abstract LEF, Liberty of both modes at SS, TT and FF, netlist, SPEF and the integrator's constraints
# of func mode at each grade (cortes_mc_func_1g1.sdc, cortes_mc_func_1g2.sdc) and of shift mode, listed with
# the spare listing, with their sizes in views.txt. VIEWS_DIR on the command line moves them.
# cortes_mc.spef is the router's extraction, from which the Liberty models are written, and
# cortes_mc_signoff.spef is OpenROAD's extraction of the same layout, the one that sign-off times.
VIEWS_DIR := $(BUILD)/views
views: $(LAYOUT_DIR)/final.gds
	$(call run_views,$(VIEWS_DIR))
	cp $(LAYOUT_DIR)/final.gds $(VIEWS_DIR)/cortes_mc.gds
	cp $(LAYOUT_DIR)/final.spef $(VIEWS_DIR)/cortes_mc.spef
	EXTRACT_DEF=$(LAYOUT_DIR)/final.def EXTRACT_SPEF=$(VIEWS_DIR)/cortes_mc_signoff.spef \
	  openroad -threads 4 -no_splash -exit scripts/extract_spef.tcl > $(VIEWS_DIR)/work/extract_spef.log 2>&1
	python3 scripts/spare_listing.py $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/spares.txt $(VIEWS_DIR)/cortes_mc_spares.txt
	cd $(VIEWS_DIR) && ls -l --time-style=+ cortes_mc.* cortes_mc_*.lib cortes_mc_*.sdc cortes_mc_*.spef cortes_mc_spares.txt \
	  | awk '{printf "%-26s %12d bytes\n", $$NF, $$5}' > views.txt
	cat $(VIEWS_DIR)/views.txt

# The listing of every spare that goes with the views, kept in the repository for the released layout
.PHONY: spare-listing
spare-listing: $(LAYOUT_DIR)/final.def
	python3 scripts/spare_listing.py $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/spares.txt runs/spares_listing$(TAG).txt

# Each timing model read back in a wrapper under the integrator's constraints, against the flat block, in
# func mode at every grade and in shift mode, and the abstract routed in a small top
CORE_GRADES := $(grades_$(LAYOUT))
.PHONY: check-views abstract-release
check-views: views
	$(call run_view_check,$(VIEWS_DIR),$(CORE_GRADES))
	$(call run_abstract_trial,$(VIEWS_DIR))

# The abstract must stay release 1.2's. Its LEF is not kept in the repository, so the new LEF is checked
# against the recorded digest, and compared section by section with the released file where that is at hand.
RELEASE_ABSTRACT := runs/release_1_2_abstract.sha256
RELEASE_LEF := build/cortes_mc_eco/views/cortes_mc.lef
abstract-release:
	python3 scripts/compare_views.py abstract --record $(RELEASE_ABSTRACT) --release $(RELEASE_LEF) \
	  --diff $(VIEWS_DIR)/abstract_release.diff $(VIEWS_DIR)/cortes_mc.lef

# SIGN-OFF
# Every level from the committed files to GDS and views, the sign-off command, then the project's own checks
signoff:
	scripts/signoff.sh

# CONTINUOUS INTEGRATION
ci:
	scripts/ci.sh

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

# The same on the final netlist, with its repair and hold cells
.PHONY: scan-shift-final xprop-final
scan-shift-final: $(LAYOUT_DIR)/final.def
	$(call run_scan_shift,$(LAYOUT_DIR)/final.v,$(LAYOUT_DIR)/scan_chains.rpt,$(BUILD)/scan_shift_final)

xprop-final: $(LAYOUT_DIR)/final.def
	$(call make_cell_models,$(BUILD)/xprop_final)
	$(call run_xprop,$(call cell_models,$(BUILD)/xprop_final) $(wildcard models/fakeram*.v) $(LAYOUT_DIR)/final.v,$(BUILD)/xprop_final)

# RING RESET RELEASES
# Reads in every header cycle after a nominal, an early and a late release of the ring reset, on the RTL
.PHONY: ring-reset
ring-reset: $(RTL_FILES) tests/ring_reset/ring_reset_tb.sv
	$(call run_ring_reset,$(wildcard models/*.v) $(RTL_FILES),$(BUILD)/ring_reset)

# CORE NOT READY
# Core resets at random phases, with the synchronizers resolving at random, and STATUS checked each ring cycle
.PHONY: core-not-ready
core-not-ready: $(RTL_FILES) $(wildcard tests/core_not_ready/*.sv)
	$(call run_core_not_ready,$(wildcard models/*.v) $(RTL_FILES),$(BUILD)/core_not_ready)

# METAL-ONLY CHANGE ON THE RELEASED LAYOUT
# A later change in metal and vias alone starts from the released layout, which the stages above rebuild and
# eco/release_3_2.txt checks by its final DEF digest. Its RTL and bench changes are patches in eco/ applied to
# a copy, and eco/metal_change.txt and eco/spares_used.txt give its spare connections (integration notes,
# section Metal-only changes). Release 2.2 made its change this way on release 2.1.
ECO := build/$(LAYOUT)_eco
ECO_SRC := $(ECO)/src
ECO_SYNTH := $(ECO)/synth
ECO_LAYOUT := $(ECO)/layout
ECO_RTL_FILES = $(ECO_SRC)/rtl/cmc_pkg.sv $(sort $(filter-out $(ECO_SRC)/rtl/cmc_pkg.sv,$(wildcard $(ECO_SRC)/rtl/*.sv)))
EQUIVALENCE_ECO_DIR = $(shell mkdir -p $(ECO) && cd $(ECO) && pwd -P)/equivalence
ECO_START := $(LAYOUT_DIR)

.PHONY: eco-source eco-synth eco-base eco-reference eco-layout eco-gds eco-equivalence eco-paths eco-masks \
  eco-views eco-check-views eco-abstract eco-check-floorplan eco-scan-shift eco-xprop eco-clock-skew \
  eco-spare-listing eco-picture
eco-source: $(ECO_SRC)/patched
eco-synth: $(ECO_SYNTH)/cortes_mc.v
eco-base: $(ECO)/base.ok
eco-reference: $(ECO_LAYOUT)/reference.v
eco-layout: $(ECO_LAYOUT)/final.def
eco-gds: $(ECO_LAYOUT)/final.gds

$(ECO_SRC)/inputs.sha256: $(wildcard rtl/*.sv tb/*.sv) eco/rtl.patch eco/tb.patch FORCE
	$(digest)

$(ECO_SRC)/patched: $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)/
	cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/rtl.patch \
	  && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/tb.patch
	touch $@

# The patched RTL's synthesis gives the equivalence check its hints; its netlist goes into no layout
$(ECO_SYNTH)/inputs.sha256: $(ECO_SRC)/patched $(FUNC_SDC) $(BUILD)/core_grade.txt tools/synth.tcl tools/tools.mk FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_RTL_FILES) $(FUNC_SDC) $(BUILD)/core_grade.txt tools/synth.tcl tools/tools.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SYNTH)/cortes_mc.v: SYNTH_DIR := $(ECO_SYNTH)
$(ECO_SYNTH)/cortes_mc.v: RTL_FILES = $(ECO_RTL_FILES)
$(ECO_SYNTH)/cortes_mc.v: $(ECO_SYNTH)/inputs.sha256
	rm -rf $(ECO_SYNTH)/stages
	$(run_synthesis)

# The change starts only from a layout whose final DEF is the released one
ECO_BASE_DIGEST := $(released_digest_$(LAYOUT))
$(ECO)/base.ok: $(LAYOUT_DIR)/final.def $(ECO_BASE_DIGEST) scripts/base_digest.sh
	@mkdir -p $(@D)
	scripts/base_digest.sh check $(LAYOUT_DIR)/final.def $(ECO_BASE_DIGEST)
	touch $@

# REFERENCE NETLIST AND LAYOUT
# The same spare connections go into the placed netlist, the reference that sign-off's equivalence reads,
# and into the final layout, whose changed nets are then routed with every other wire held
ECO_STAGE_INPUTS := $(ECO)/base.ok eco/metal_change.txt eco/spares_used.txt flow/metal_change.tcl

$(ECO_LAYOUT)/reference.sha256: $(ECO_STAGE_INPUTS) $(LAYOUT_DIR)/placed.def flow/metal_reference.tcl FORCE
	$(digest)

$(ECO_LAYOUT)/reference.v: $(ECO_LAYOUT)/reference.sha256
	$(call run_metal_stage,metal_reference)

$(ECO_LAYOUT)/eco.sha256: $(ECO_STAGE_INPUTS) $(LAYOUT_DIR)/final.def flow/metal_eco.tcl flow/corners.tcl \
  flow/timing_report.tcl FORCE
	$(digest)

$(ECO_LAYOUT)/final.def: $(ECO_LAYOUT)/eco.sha256
	$(call run_metal_stage,metal_eco)
	cat $(ECO_LAYOUT)/eco.rpt | grep -v '^pin '

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.def flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py $(ECO_LAYOUT)/final.def $@ > $(ECO_LAYOUT)/gds.log 2>&1

# CHECKS OF THE CHANGE
eco-equivalence: $(ECO_LAYOUT)/reference.v $(ECO_SYNTH)/cortes_mc.v
	$(call run_equivalence_netlist,$(ECO_LAYOUT)/reference.v,$(ECO_RTL_FILES),$(ECO_SYNTH)/stages,$(EQUIVALENCE_ECO_DIR))

# Setup at SS and hold at FF through every used spare, at each grade
eco-paths: $(ECO_LAYOUT)/final.def
	mkdir -p $(ECO)/paths
	for grade in $(CORE_GRADES); do \
	  for process in SS FF; do \
	    CORE_GRADE=$$grade ECO_PATHS_PROCESS=$$process ECO_PATHS_LAYOUT=$(ECO_LAYOUT) ECO_PATHS_SPARES=eco/spares_used.txt \
	      ECO_PATHS_OUT=$(ECO)/paths/paths_$${grade}_$$process.txt \
	      openroad -threads 4 -no_splash -exit -log $(ECO)/paths/paths_$${grade}_$$process.log scripts/eco_paths.tcl \
	      > /dev/null || exit 1; \
	    cat $(ECO)/paths/paths_$${grade}_$$process.txt; \
	  done; \
	done

# The masks that the change costs, from the two GDS files. Base layers and cell instances must not differ.
eco-masks: $(ECO_LAYOUT)/final.gds $(LAYOUT_DIR)/final.gds
	$(PYTHON_EXE) scripts/compare_gds_layers.py $(LAYOUT_DIR)/final.gds $(ECO_LAYOUT)/final.gds \
	  --report $(ECO)/masks.txt --expect-base-unchanged

eco-check-floorplan: $(ECO_LAYOUT)/final.def
	$(FLOORPLAN_CHECK) $(LAYOUT_DIR)/floorplan.def $(ECO_LAYOUT)/final.def --spares $(LAYOUT_DIR)/spares.txt \
	  --used-spares eco/spares_used.txt --start $(LAYOUT_DIR)/final.def

eco-clock-skew: $(ECO_LAYOUT)/final.def
	$(call run_clock_skew,$(ECO_LAYOUT)/final.odb,$(ECO_LAYOUT)/final.spef)

eco-scan-shift: $(ECO_LAYOUT)/final.def
	$(call run_scan_shift,$(ECO_LAYOUT)/final.v,$(LAYOUT_DIR)/scan_chains.rpt,$(ECO)/scan_shift)

eco-xprop: $(ECO_SRC)/patched $(ECO_LAYOUT)/final.def
	$(call run_xprop,$(wildcard models/*.v) $(ECO_RTL_FILES),$(ECO)/xprop)
	$(call make_cell_models,$(ECO)/xprop_final)
	$(call run_xprop,$(call cell_models,$(ECO)/xprop_final) $(wildcard models/fakeram*.v) $(ECO_LAYOUT)/final.v,$(ECO)/xprop_final)

# HAND-OFF VIEWS OF THE CHANGED LAYOUT
ECO_VIEWS := $(ECO)/views
eco-views: $(ECO_LAYOUT)/final.gds
	$(call run_views,$(ECO_VIEWS),$(ECO_LAYOUT))
	cp $(ECO_LAYOUT)/final.gds $(ECO_VIEWS)/cortes_mc.gds
	cp $(ECO_LAYOUT)/final.spef $(ECO_VIEWS)/cortes_mc.spef
	python3 scripts/spare_listing.py $(ECO_LAYOUT)/final.def $(ECO_START)/spares.txt $(ECO_VIEWS)/cortes_mc_spares.txt \
	  --used eco/spares_used.txt
	cd $(ECO_VIEWS) && ls -l --time-style=+ cortes_mc.* cortes_mc_*.lib cortes_mc_*.sdc cortes_mc_spares.txt \
	  | awk '{printf "%-26s %12d bytes\n", $$NF, $$5}' > views.txt
	cat $(ECO_VIEWS)/views.txt

eco-check-views: eco-views
	$(call run_view_check,$(ECO_VIEWS),$(CORE_GRADES),$(ECO_LAYOUT))
	$(call run_abstract_trial,$(ECO_VIEWS))

eco-abstract:
	python3 scripts/compare_views.py abstract --record $(RELEASE_ABSTRACT) --release $(RELEASE_LEF) \
	  --diff $(ECO_VIEWS)/abstract_release.diff $(ECO_VIEWS)/cortes_mc.lef

eco-spare-listing: $(ECO_LAYOUT)/final.def
	python3 scripts/spare_listing.py $(ECO_LAYOUT)/final.def $(LAYOUT_DIR)/spares.txt $(ECO)/spares_listing.txt \
	  --used eco/spares_used.txt

eco-picture: $(ECO_LAYOUT)/final.def
	PICTURE_DEF=$(ECO_LAYOUT)/final.def PICTURE_PNG=$(ECO_LAYOUT)/final_full.png PICTURE_WIDTH=3000 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl > $(ECO_LAYOUT)/picture.log 2>&1
	python3 scripts/mark_spares.py --used eco/spares_used.txt $(LAYOUT_DIR)/spares.txt $(ECO_LAYOUT)/final_full.png \
	  $(ECO)/spares.png

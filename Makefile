# Bignay-GCE build: synthesis and layout of the tile (gce_tile) and the top (gce_top)
#
#   make gce_tile-place        one level through a stage (synth floorplan scan_swap pdn
#   make gce_top-gds           global_place scan_stitch place cts global_route
#                              detailed_route eco fill final gds)
#   make gce_tile-views        the routed tile's abstract and timing models for the top
#   make gce_tile-check        the floorplan check of a placed level
#   make spares                the spare cells of both levels: list and picture
#   make signoff               every level to GDS, then the sign-off of each level
#
# A stage is redone when the content of its inputs or settings changes: each
# stage keeps a hash of them in build/LEVEL/STAGE.inputs.

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := help

BUILD ?= build
include tools/tools.mk

LEVELS := gce_tile gce_top
STAGES := synth floorplan scan_swap pdn global_place scan_stitch place \
  cts global_route detailed_route eco fill final gds

# Kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR  := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VTS      := L R SL

SC_LEFS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SS_LIBS := $(foreach vt,$(VTS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
FF_LIBS := $(subst _SS_,_FF_,$(SS_LIBS))
TT_LIBS := $(subst _SS_,_TT_,$(SS_LIBS))
SC_GDS  := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# The memories have a typical view only
SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
SRAM_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_128x64.lib

# Cells left out everywhere: the weakest sizes (routing), negative-edge flops,
# latches, and DFFHQx4, which has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL*
# Delay cells that hold repair alone may use (flow/setup.tcl, repair_hold):
# they give 1.4 to 1.9 times a BUFx2's delay for their area
HOLD_CELLS := HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*

# Speed grade that synthesis and layout are built for, as the core period in
# ps: the faster grade, 800 ps (1.25 GHz). Sign-off times the same layout at
# both grades, 889 ps (1.125 GHz) and 800 ps.
CORE_PERIOD ?= 800
export CORE_PERIOD

# Speed grades: the suffix of their sign-off configurations and their core
# period (ps), for the own checks and the hand-off
GRADES := 1125 1250
grade_suffix_1125 :=
grade_suffix_1250 := _1250
grade_period_1125 := 889
grade_period_1250 := 800
grade_name_1125 := 1.125 GHz
grade_name_1250 := 1.25 GHz

MAX_FANOUT := 24
SCAN_MAX_LENGTH := 256

# Spare cells for metal-only fixes: the kinds of one cluster, their threshold
# voltage and the tie cell that holds their inputs (doc/plan.rst, Spare cells)
SPARE_MIX := nand2 NAND2x1 nor2 NOR2x1 xor2 XOR2x1 ao22 AO22x1 inv INVx1 inv INVx1 buf BUFx2 flop SDFHx1
SPARE_VT := L
SPARE_TIE := TIELOx1

# gce_tile
gce_tile_RTL := rtl/gce_pkg.sv rtl/gce_clock_gate.sv rtl/gce_charge_shift.sv \
  rtl/gce_mac_column.sv rtl/gce_tile.sv
gce_tile_BLACKBOXES :=
gce_tile_MACRO_LIBS :=
gce_tile_MACRO_LIBS_FF :=
gce_tile_MACRO_LIBS_TT :=
gce_tile_MACRO_LEFS :=
gce_tile_MACRO_GDS :=
# Scan flops come in by the scan swap, and the tile has no asynchronous reset.
gce_tile_SYNTH_DONT_USE := $(DONT_USE_CELLS) SDF* DFFASRHQN*
gce_tile_MAX_ROUTING_LAYER := M6
gce_tile_PLACE_DENSITY := 0.70
gce_tile_SCAN_EXCLUDE :=
gce_tile_PICTURE_RESOLUTION := 0.05
gce_tile_SPARE_PITCH := 12
gce_tile_SPARES_RESOLUTION := 0.15
# Spares that metal fixes have taken, by instance name
gce_tile_SPARES_TAKEN :=
gce_tile_CAPTURE_SDC :=

# gce_top: the tile is a black box with the views of its routed database
gce_top_RTL := $(filter-out $(gce_tile_RTL),$(wildcard rtl/*.sv))
gce_top_RTL := rtl/gce_pkg.sv $(gce_top_RTL) $(filter-out rtl/gce_pkg.sv,$(gce_tile_RTL))
gce_top_BLACKBOXES := gce_tile
gce_top_MACRO_LIBS := $(SRAM_LIBS) $(BUILD)/gce_tile/gce_tile_ss.lib
gce_top_MACRO_LIBS_FF := $(SRAM_LIBS) $(BUILD)/gce_tile/gce_tile_ff.lib
gce_top_MACRO_LIBS_TT := $(SRAM_LIBS) $(BUILD)/gce_tile/gce_tile_tt.lib
gce_top_MACRO_LEFS := $(SRAM_LEFS) $(BUILD)/gce_tile/gce_tile.lef
# The memories have no layout of their own in the kit
gce_top_MACRO_GDS := $(BUILD)/gce_tile/final.gds
# The reset synchronizers and the handshake registers that either reset clears
# at once keep their asynchronous reset. The scan swap gives the handshake
# registers a scan mux and holds their clear off with scan_en.
gce_top_SYNTH_DONT_USE := $(DONT_USE_CELLS) SDF*
gce_top_MAX_ROUTING_LAYER := M7
gce_top_PLACE_DENSITY := 0.66
# The reset synchronizers stay out of the chains. The bypass takes every reset
# from its port in test mode, so their outputs reach nothing there, and a gate
# on their clear would sit in the reset's asynchronous path. The core-ready
# pair samples the core reset, which asserts at any time, and keeps its whole
# period for settling.
gce_top_SCAN_EXCLUDE := u_control.u_core_reset.* u_control.u_divider_reset.* \
  u_control.u_axil_reset.* u_control.u_core_ready.*
gce_top_PICTURE_RESOLUTION := 0.25
gce_top_SPARE_PITCH := 22
gce_top_SPARES_RESOLUTION := 0.36
gce_top_SPARES_TAKEN :=
# The ECO repairs hold in the capture mode too
gce_top_CAPTURE_SDC := constraints/gce_top_capture.sdc

# A level's timing libraries at a corner; $(1) level
lib_files_ss = $(SS_LIBS) $($(1)_MACRO_LIBS)
lib_files_ff = $(FF_LIBS) $($(1)_MACRO_LIBS_FF)
lib_files_tt = $(TT_LIBS) $($(1)_MACRO_LIBS_TT)

# Settings that the layout scripts read; $(1) level
flow_settings = DESIGN_NAME=$(1) \
  RESULTS_DIR=$(BUILD)/$(1) REPORTS_DIR=$(BUILD)/$(1)/reports \
  PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) \
  LEF_FILES='$(SC_LEFS) $($(1)_MACRO_LEFS)' \
  LIB_FILES='$(call lib_files_ss,$(1))' \
  LIB_FILES_FF='$(call lib_files_ff,$(1))' \
  LIB_FILES_TT='$(call lib_files_tt,$(1))' \
  RCX_RULES=$(RCX_RULES) \
  SDC_FILE=constraints/$(1)_func.sdc CORE_PERIOD=$(CORE_PERIOD) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' HOLD_CELLS='$(HOLD_CELLS)' \
  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=$($(1)_MAX_ROUTING_LAYER) MIN_CLK_ROUTING_LAYER=M4 \
  PLACE_DENSITY=$($(1)_PLACE_DENSITY) MAX_FANOUT=$(MAX_FANOUT) \
  SCAN_EXCLUDE='$($(1)_SCAN_EXCLUDE)' SCAN_MAX_LENGTH=$(SCAN_MAX_LENGTH) \
  SPARE_PITCH=$($(1)_SPARE_PITCH) SPARE_MIX='$(SPARE_MIX)' SPARE_VT=$(SPARE_VT) SPARE_TIE=$(SPARE_TIE)

sdc_files = constraints/$(1)_func.sdc constraints/$(1)_shift.sdc constraints/boundary.sdc

# Hash of the files $(1) and the words $(2); the file changes only with them
define content_hash
	$(shell mkdir -p $(@D)/reports $(@D)/logs)$(file >$@.settings,$(2))
	@sha256sum $(1) $@.settings | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# $(1) level
define level_rules
$(BUILD)/$(1)/synth.inputs: $($(1)_RTL) $($(1)_MACRO_LIBS) $(SYNTH_SCRIPT) $(call sdc_files,$(1)) FORCE
	$$(call content_hash,$$(filter-out FORCE,$$^),$(call synth_settings,$(1)) CORE_PERIOD=$(CORE_PERIOD))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.inputs
	@echo "== $(1) synth"
	@$$(call synth_command,$(1),$(BUILD)/$(1)/logs/synth.log) || { tail -20 $(BUILD)/$(1)/logs/synth.log; exit 1; }

$(1)-synth: $(BUILD)/$(1)/synth.v
endef

# $(1) level, $(2) stage, $(3) its script, $(4) its input, $(5) more settings
define stage_rules
$(BUILD)/$(1)/$(2).inputs: $(4) $(3) flow/setup.tcl $($(1)_MACRO_LEFS) $($(1)_MACRO_LIBS) $($(1)_MACRO_LIBS_FF) $(call sdc_files,$(1)) FORCE
	$$(call content_hash,$$(filter-out FORCE,$$^),$(call flow_settings,$(1)) $(5))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).inputs
	@echo "== $(1) $(2)"
	@env $(call flow_settings,$(1)) $(5) THREADS=$(THREADS) FLOW_INPUT=$(4) \
	  $$(call pnr_command,$(3),$(BUILD)/$(1)/logs/$(2).log) || { tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }

$(1)-$(2): $(BUILD)/$(1)/$(2).odb
endef

routed_settings = CORNERS='ss ff' CLOCK_TREE_BUILT=1
eco_settings = $(routed_settings)$(if $($(1)_CAPTURE_SDC), CAPTURE_SDC=$($(1)_CAPTURE_SDC))

# A run on layouts made elsewhere (the ECO's checks and hand-off) sets
# LAYOUT_MADE=1, so that no synthesis, layout or GDS rule can start there.
ifneq ($(LAYOUT_MADE),1)
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(LEVELS),\
  $(eval $(call stage_rules,$(level),floorplan,flow/$(level)_floorplan.tcl,$(BUILD)/$(level)/synth.v)) \
  $(eval $(call stage_rules,$(level),scan_swap,flow/scan_swap.tcl,$(BUILD)/$(level)/floorplan.odb)) \
  $(eval $(call stage_rules,$(level),pdn,flow/$(level)_pdn.tcl,$(BUILD)/$(level)/scan_swap.odb)) \
  $(eval $(call stage_rules,$(level),global_place,flow/global_place.tcl,$(BUILD)/$(level)/pdn.odb)) \
  $(eval $(call stage_rules,$(level),scan_stitch,flow/scan_stitch.tcl,$(BUILD)/$(level)/global_place.odb)) \
  $(eval $(call stage_rules,$(level),place,flow/place.tcl,$(BUILD)/$(level)/scan_stitch.odb)))
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/place.inputs: flow/spares.tcl))

# Stages after placement see the tree: both corners, hold repaired at the fast one
$(foreach level,$(LEVELS),\
  $(eval $(call stage_rules,$(level),cts,flow/$(level)_cts.tcl,$(BUILD)/$(level)/place.odb,CORNERS='ss ff')) \
  $(eval $(call stage_rules,$(level),global_route,flow/global_route.tcl,$(BUILD)/$(level)/cts.odb,$(routed_settings))) \
  $(eval $(call stage_rules,$(level),detailed_route,flow/detailed_route.tcl,$(BUILD)/$(level)/global_route.odb,$(routed_settings))) \
  $(eval $(call stage_rules,$(level),eco,flow/eco.tcl,$(BUILD)/$(level)/detailed_route.odb,$(call eco_settings,$(level)))) \
  $(eval $(call stage_rules,$(level),fill,flow/fill.tcl,$(BUILD)/$(level)/eco.odb,$(routed_settings))) \
  $(eval $(call stage_rules,$(level),final,flow/final.tcl,$(BUILD)/$(level)/fill.odb,$(routed_settings))) \
  $(eval $(BUILD)/$(level)/eco.inputs: $($(level)_CAPTURE_SDC)))

# GDS: the final DEF merged with the cells' layouts (and the tile's, at the top)
$(foreach level,$(LEVELS),$(eval $(level)-gds: $(BUILD)/$(level)/final.gds))
$(BUILD)/%/final.gds: $(BUILD)/%/final.odb flow/gds.py
	@echo "== $* gds"
	@env DESIGN_NAME=$* TECH_LEF=$(TECH_LEF) LEF_FILES='$(SC_LEFS) $($*_MACRO_LEFS)' \
	  GDS_FILES='$(SC_GDS) $($*_MACRO_GDS)' LAYER_MAP=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  GDS_DEF=$(BUILD)/$*/final.def GDS_OUT=$@ \
	  $(call gds_command,flow/gds.py,$(BUILD)/$*/logs/gds.log) || { tail -20 $(BUILD)/$*/logs/gds.log; exit 1; }
$(BUILD)/gce_top/final.gds: $(BUILD)/gce_tile/final.gds
endif

# Views of each routed level: the abstract, and a timing model for each
# corner, each written in a session of its own with that corner's libraries
# and the extracted wires. The models are written from the constraints
# without the driving cell, which would else count in every arc. The tile's
# views serve the top; both levels' views are handed off.
VIEW_CORNERS := ss ff tt
upper_corner = $(subst s,S,$(subst f,F,$(subst t,T,$(1))))
lower_corner = $(subst S,s,$(subst F,f,$(subst T,t,$(1))))

# The abstracts and the top's models are written with the flow's extraction
# (final.spef). The tile's models are written with the sign-off's extraction
# below, because the flow's has no via resistance and left their early
# clock-to-output arcs up to 10.6 ps optimistic at SS. The flow's set of the
# tile is still written, to flow_views/, for scripts/views_compare.mk.
gce_tile_FLOW_VIEWS := $(BUILD)/gce_tile/flow_views
gce_top_FLOW_VIEWS := $(BUILD)/gce_top
gce_tile_VIEW_PARASITICS = $(TILE_SPEFS)
gce_top_VIEW_PARASITICS := $(BUILD)/gce_top/final.spef
gce_tile_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(BUILD)/gce_tile/gce_tile_$(corner).lib) $(BUILD)/gce_tile/gce_tile.lef
gce_top_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(BUILD)/gce_top/gce_top_$(corner).lib) $(BUILD)/gce_top/gce_top.lef

# $(1) level
define view_rules
$(1)-views: $$($(1)_VIEWS)
$$($(1)_FLOW_VIEWS)/$(1)_%.lib: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef flow/views.tcl flow/setup.tcl $(call sdc_files,$(1))
	@echo "== $(1) view $$* (flow's extraction)"
	@mkdir -p $$(@D)
	@env $$(call flow_settings,$(1)) CORNERS=$$* CLOCK_TREE_BUILT=1 SDC_NO_DRIVERS=1 THREADS=$$(THREADS) \
	  FLOW_INPUT=$(BUILD)/$(1)/final.odb VIEW_CORNER=$$* VIEW_DIR=$$(@D) \
	  $$(call pnr_command,flow/views.tcl,$(BUILD)/$(1)/logs/views_$$*.log) || { tail -20 $(BUILD)/$(1)/logs/views_$$*.log; exit 1; }
$(BUILD)/$(1)/$(1).lef: $$($(1)_FLOW_VIEWS)/$(1)_ss.lib
endef
$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/final.spef $(BUILD)/$(level)/final.def: $(BUILD)/$(level)/final.odb ;))
gce_tile-views: $(foreach corner,$(VIEW_CORNERS),$(gce_tile_FLOW_VIEWS)/gce_tile_$(corner).lib)

# Sign-off extraction of the routed tile. It has a folder of its own,
# because a whole sign-off run empties build/signoff/gce_tile first. The
# sign-off configuration names build/gce_tile/final.def itself, so the step
# stops when BUILD is another folder.
TILE_EXTRACTION := $(BUILD)/gce_tile/signoff_extraction
tile_spef = $(TILE_EXTRACTION)/parasitics/$(call upper_corner,$(1)).spef
TILE_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(call tile_spef,$(corner)))

ifneq ($(LAYOUT_MADE),1)
$(BUILD)/gce_tile/signoff_extraction.inputs: $(BUILD)/gce_tile/final.def signoff/gce_tile.toml signoff/gce_tile.limits.toml \
  $(RCX_RULES) FORCE
	$(call content_hash,$(filter-out FORCE,$^),$(shell signoff --version))

$(call tile_spef,ss): $(BUILD)/gce_tile/signoff_extraction.inputs
	@echo "== gce_tile sign-off extraction"
	@test "$(realpath $(BUILD))" = "$(realpath build)" \
	  || { echo "FAIL signoff/gce_tile.toml reads build/gce_tile, not $(BUILD)/gce_tile"; exit 1; }
	@start=$$(date +%s); \
	signoff run signoff/gce_tile.toml --only parasitics --out $(TILE_EXTRACTION) -j $(THREADS) \
	  > $(BUILD)/gce_tile/logs/signoff_extraction.log 2>&1 \
	  && grep -Eq '^PASS +parasitics ' $(BUILD)/gce_tile/logs/signoff_extraction.log \
	  || { tail -20 $(BUILD)/gce_tile/logs/signoff_extraction.log; exit 1; }; \
	echo "signoff_extraction $$(( $$(date +%s) - start )) s" >> $(BUILD)/gce_tile/logs/signoff_extraction.log
	@for spef in $(TILE_SPEFS); do test -s $$spef || { echo "FAIL $$spef was not written"; exit 1; }; done
$(filter-out $(call tile_spef,ss),$(TILE_SPEFS)): $(call tile_spef,ss) ;
endif

# The tile's models from the sign-off's extraction, with the names that the
# top's flow and sign-off read
define tile_view_rule
$(BUILD)/gce_tile/gce_tile_$(1).lib: $(BUILD)/gce_tile/final.odb $(call tile_spef,$(1)) scripts/signoff_views.tcl \
  scripts/flat_timing.tcl flow/setup.tcl $(call sdc_files,gce_tile)
	@echo "== gce_tile view $(1) (sign-off extraction)"
	@env $$(call flow_settings,gce_tile) CORNERS=$(1) CLOCK_TREE_BUILT=1 SDC_NO_DRIVERS=1 THREADS=$$(THREADS) \
	  FLOW_INPUT=$(BUILD)/gce_tile/final.odb VIEW_CORNER=$(1) VIEW_SPEF=$(call tile_spef,$(1)) VIEW_DIR=$(BUILD)/gce_tile \
	  $$(call pnr_command,scripts/signoff_views.tcl,$(BUILD)/gce_tile/logs/signoff_views_$(1).log) \
	  || { tail -20 $(BUILD)/gce_tile/logs/signoff_views_$(1).log; exit 1; }
	@test -s $$@ || { echo "FAIL $$@ was not written"; exit 1; }
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call tile_view_rule,$(corner))))

# Picture of each placed level, drawn by OpenROAD from the DEF
$(foreach level,$(LEVELS),$(eval $(level)-picture: $(BUILD)/$(level)/reports/place.png))
$(BUILD)/%/reports/place.png: $(BUILD)/%/place.odb flow/picture.tcl
	@echo "== $* picture"
	@env $(call flow_settings,$*) THREADS=$(THREADS) PICTURE_DEF=$(BUILD)/$*/place.def PICTURE_NAME=place \
	  PICTURE_RESOLUTION=$($*_PICTURE_RESOLUTION) \
	  $(call open_command,flow/picture.tcl,$(BUILD)/$*/logs/picture.log)

# Picture of each routed level
$(foreach level,$(LEVELS),$(eval $(level)-final-picture: $(BUILD)/$(level)/reports/final.png))
$(BUILD)/%/reports/final.png: $(BUILD)/%/final.odb flow/picture.tcl
	@echo "== $* final picture"
	@env $(call flow_settings,$*) THREADS=$(THREADS) PICTURE_DEF=$(BUILD)/$*/final.def PICTURE_NAME=final \
	  PICTURE_RESOLUTION=$($*_PICTURE_RESOLUTION) \
	  $(call open_command,flow/picture.tcl,$(BUILD)/$*/logs/final_picture.log)

# Floorplan and scan check of a placed level; CHECK_STAGE may name any stage
# from scan_stitch on (CI: scan_stitch), and CHECK_DEF another DEF of the level
CHECK_STAGE ?= place
$(foreach level,$(LEVELS),$(eval $(level)-check: $(BUILD)/$(level)/$$(CHECK_STAGE).odb ; \
  @env $$(call flow_settings,$(level)) THREADS=1 \
    CHECK_DEF=$$(or $$(CHECK_DEF),$(BUILD)/$(level)/$$(CHECK_STAGE).def) \
    SCAN_EXCLUDE_CHECK='$$(or $$($(level)_SCAN_EXCLUDE),-)' SPARES_TAKEN='$$($(level)_SPARES_TAKEN)' \
    $$(call open_command,scripts/check_floorplan.tcl,$(BUILD)/$(level)/logs/check_floorplan.log) \
    && echo "== $(level) check passed" \
    || { grep FAIL $(BUILD)/$(level)/logs/check_floorplan.log; exit 1; }))

# Spare cells of each level at SPARES_STAGE, any stage from place on: a list
# by kind and place with counts by kind and region, and a picture with the
# spares highlighted. SPARES_DEF may name another DEF of the level.
SPARES_STAGE ?= final
spares: $(foreach level,$(LEVELS),$(level)-spares)
$(foreach level,$(LEVELS),$(eval $(level)-spares: $(BUILD)/$(level)/$$(SPARES_STAGE).odb ; \
  @env $$(call flow_settings,$(level)) THREADS=$$(THREADS) \
    SPARES_DEF=$$(or $$(SPARES_DEF),$(BUILD)/$(level)/$$(SPARES_STAGE).def) \
    SPARES_PLACED=$(BUILD)/$(level)/reports/spares_placed.txt SPARES_TAKEN='$$($(level)_SPARES_TAKEN)' \
    SPARES_REPORT=$(BUILD)/$(level)/reports/spares.txt SPARES_PICTURE=$(BUILD)/$(level)/reports/spares.png \
    PICTURE_RESOLUTION=$$($(level)_SPARES_RESOLUTION) \
    $$(call open_command,scripts/spares_report.tcl,$(BUILD)/$(level)/logs/spares.log) \
    && tail -1 $(BUILD)/$(level)/logs/spares.log \
    || { grep FAIL $(BUILD)/$(level)/logs/spares.log; exit 1; }))

# Sign-off: every level rebuilt to GDS, the tile's views included, then the
# sign-off command on each level at both speed grades, one run at a time for
# memory, the project's own checks and the hand-off. Every step runs; the
# target fails at the end if any of them failed.
SIGNOFF_CONFIGS := gce_tile gce_top gce_tile_1250 gce_top_1250
signoff: gce_tile-gds gce_tile-views gce_top-gds
	@failed=0; \
	for config in $(SIGNOFF_CONFIGS); do signoff run signoff/$$config.toml || failed=1; done; \
	$(MAKE) own-checks || failed=1; \
	$(MAKE) handoff || failed=1; \
	exit $$failed

.PHONY: FORCE help signoff spares gce_tile-views gce_top-views $(foreach level,$(LEVELS),$(addprefix $(level)-,$(STAGES) picture final-picture check spares))
FORCE:

help:
	@echo "targets: LEVEL-STAGE, LEVEL in $(LEVELS), STAGE in $(STAGES);"
	@echo "         LEVEL-views, LEVEL-picture, LEVEL-final-picture, LEVEL-check, LEVEL-spares, spares,"
	@echo "         handoff, signoff,"
	@echo "         own-checks, ci"

print-%:
	@echo '$($*)'

include scripts/checks.mk
include scripts/handoff.mk
include ci.mk
include scripts/eco.mk
include scripts/views_compare.mk

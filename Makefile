# Bignay-GCE build: synthesis and layout of the tile (gce_tile) and the top (gce_top)
#
#   make gce_tile-place        one level through a stage (synth floorplan scan_swap pdn
#   make gce_top-place         global_place scan_stitch place); gce_tile-abstract gives the
#   make gce_tile-check        tile's views for the top, LEVEL-check the floorplan check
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
STAGES := synth floorplan scan_swap pdn global_place scan_stitch place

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

# The memories have a typical view only
SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
SRAM_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_128x64.lib

# Cells left out everywhere: the weakest sizes (routing), negative-edge flops,
# latches, and DFFHQx4, which has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL*

MAX_FANOUT := 24
SCAN_MAX_LENGTH := 256

# gce_tile
gce_tile_RTL := rtl/gce_pkg.sv rtl/gce_clock_gate.sv rtl/gce_charge_shift.sv \
  rtl/gce_mac_column.sv rtl/gce_tile.sv
gce_tile_BLACKBOXES :=
gce_tile_MACRO_LIBS :=
gce_tile_MACRO_LEFS :=
# Scan flops come in by the scan swap, and the tile has no asynchronous reset.
gce_tile_SYNTH_DONT_USE := $(DONT_USE_CELLS) SDF* DFFASRHQN*
gce_tile_MAX_ROUTING_LAYER := M6
gce_tile_PLACE_DENSITY := 0.70
gce_tile_SCAN_EXCLUDE :=
gce_tile_PICTURE_RESOLUTION := 0.05

# gce_top: the tile is a black box with the views of its placed database
gce_top_RTL := $(filter-out $(gce_tile_RTL),$(wildcard rtl/*.sv))
gce_top_RTL := rtl/gce_pkg.sv $(gce_top_RTL) $(filter-out rtl/gce_pkg.sv,$(gce_tile_RTL))
gce_top_BLACKBOXES := gce_tile
gce_top_MACRO_LIBS := $(SRAM_LIBS) $(BUILD)/gce_tile/gce_tile.lib
gce_top_MACRO_LEFS := $(SRAM_LEFS) $(BUILD)/gce_tile/gce_tile.lef
# The reset synchronizers and the handshake registers that either reset clears
# at once keep their asynchronous reset (no scan twin, so out of the chains).
gce_top_SYNTH_DONT_USE := $(DONT_USE_CELLS) SDF*
gce_top_MAX_ROUTING_LAYER := M7
gce_top_PLACE_DENSITY := 0.66
# The core-ready synchronizer stays out of the chains too.
gce_top_SCAN_EXCLUDE := u_control.u_core_ready.*
gce_top_PICTURE_RESOLUTION := 0.25

# Settings that the layout scripts read; $(1) level
flow_settings = DESIGN_NAME=$(1) \
  RESULTS_DIR=$(BUILD)/$(1) REPORTS_DIR=$(BUILD)/$(1)/reports \
  PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) \
  LEF_FILES='$(SC_LEFS) $($(1)_MACRO_LEFS)' \
  LIB_FILES='$(SS_LIBS) $($(1)_MACRO_LIBS)' \
  SDC_FILE=constraints/$(1)_func.sdc \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=$($(1)_MAX_ROUTING_LAYER) MIN_CLK_ROUTING_LAYER=M4 \
  PLACE_DENSITY=$($(1)_PLACE_DENSITY) MAX_FANOUT=$(MAX_FANOUT) \
  SCAN_EXCLUDE='$($(1)_SCAN_EXCLUDE)' SCAN_MAX_LENGTH=$(SCAN_MAX_LENGTH)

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
	$$(call content_hash,$$(filter-out FORCE,$$^),$(call synth_settings,$(1)))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.inputs
	@echo "== $(1) synth"
	@$$(call synth_command,$(1),$(BUILD)/$(1)/logs/synth.log) || { tail -20 $(BUILD)/$(1)/logs/synth.log; exit 1; }

$(1)-synth: $(BUILD)/$(1)/synth.v
endef

# $(1) level, $(2) stage, $(3) its script, $(4) its input, $(5) more settings
define stage_rules
$(BUILD)/$(1)/$(2).inputs: $(4) $(3) flow/setup.tcl $($(1)_MACRO_LEFS) $($(1)_MACRO_LIBS) $(call sdc_files,$(1)) FORCE
	$$(call content_hash,$$(filter-out FORCE,$$^),$(call flow_settings,$(1)))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).inputs
	@echo "== $(1) $(2)"
	@env $(call flow_settings,$(1)) $(5) THREADS=$(THREADS) FLOW_INPUT=$(4) \
	  $$(call pnr_command,$(3),$(BUILD)/$(1)/logs/$(2).log) || { tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }

$(1)-$(2): $(BUILD)/$(1)/$(2).odb
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(LEVELS),\
  $(eval $(call stage_rules,$(level),floorplan,flow/$(level)_floorplan.tcl,$(BUILD)/$(level)/synth.v)) \
  $(eval $(call stage_rules,$(level),scan_swap,flow/scan_swap.tcl,$(BUILD)/$(level)/floorplan.odb)) \
  $(eval $(call stage_rules,$(level),pdn,flow/$(level)_pdn.tcl,$(BUILD)/$(level)/scan_swap.odb)) \
  $(eval $(call stage_rules,$(level),global_place,flow/global_place.tcl,$(BUILD)/$(level)/pdn.odb)) \
  $(eval $(call stage_rules,$(level),scan_stitch,flow/scan_stitch.tcl,$(BUILD)/$(level)/global_place.odb)) \
  $(eval $(call stage_rules,$(level),place,flow/place.tcl,$(BUILD)/$(level)/scan_stitch.odb)))

# Views of the placed tile for the top
# Their timing model is written from the constraints without the driving cell.
$(eval $(call stage_rules,gce_tile,abstract,flow/abstract.tcl,$(BUILD)/gce_tile/place.odb,SDC_NO_DRIVERS=1))
$(BUILD)/gce_tile/gce_tile.lef $(BUILD)/gce_tile/gce_tile.lib: $(BUILD)/gce_tile/abstract.odb

# Picture of each placed level, drawn by OpenROAD from the DEF
$(foreach level,$(LEVELS),$(eval $(level)-picture: $(BUILD)/$(level)/reports/place.png))
$(BUILD)/%/reports/place.png: $(BUILD)/%/place.odb flow/picture.tcl
	@echo "== $* picture"
	@env $(call flow_settings,$*) THREADS=$(THREADS) PICTURE_DEF=$(BUILD)/$*/place.def PICTURE_RESOLUTION=$($*_PICTURE_RESOLUTION) \
	  $(call open_command,flow/picture.tcl,$(BUILD)/$*/logs/picture.log)

# Floorplan and scan check of a placed level; CHECK_STAGE may name any stage
# from scan_stitch on (CI: scan_stitch)
CHECK_STAGE ?= place
$(foreach level,$(LEVELS),$(eval $(level)-check: $(BUILD)/$(level)/$$(CHECK_STAGE).odb ; \
  @env $$(call flow_settings,$(level)) THREADS=1 CHECK_DEF=$(BUILD)/$(level)/$$(CHECK_STAGE).def \
    SCAN_EXCLUDE_CHECK='$$(or $$($(level)_SCAN_EXCLUDE),-)' \
    $$(call open_command,scripts/check_floorplan.tcl,$(BUILD)/$(level)/logs/check_floorplan.log) \
    && echo "== $(level) check passed" \
    || { grep FAIL $(BUILD)/$(level)/logs/check_floorplan.log; exit 1; }))

.PHONY: FORCE help $(foreach level,$(LEVELS),$(addprefix $(level)-,$(STAGES) abstract picture check))
FORCE:

help:
	@echo "targets: LEVEL-STAGE, LEVEL in $(LEVELS), STAGE in $(STAGES);"
	@echo "         gce_tile-abstract, LEVEL-picture, LEVEL-check"

print-%:
	@echo '$($*)'

# Functional ECO on a routed top
#
# The frozen design stays as it is. A patch in eco/ changes a copy of the
# RTL, model, bench and cases in $(ECO)/src; the copy's RTL is synthesized,
# and a scripted stage puts the changed registers' cones into the routed top
# that ECO_START holds (final.odb, final.v, final.def, the abstract and the
# scan chain report). ECO_CONFIG is the ECO's sign-off configuration.
#
#   make eco-signoff ECO_PATCH=eco/NAME.patch ECO_CONFIG=signoff/gce_top_NAME.toml
#
# The head holds no ECO: release 2.1's metal-only change is built at its own
# commit (README), and a new change brings its patch, configuration and, for
# a metal-only one, its change script and spares.

ECO_PATCH ?=
ECO_CONFIG ?=
ECO_START ?= $(BUILD)/gce_top

# A metal-only ECO (ECO_MODE = metal) joins spare cells by wiring alone, as
# the change script ECO_CHANGE says, taking the spares that
# gce_top_SPARES_TAKEN names; a functional one adds the patch's gates
ECO_MODE ?= metal
ECO_CHANGE ?=
ECO_STAGE := $(if $(filter metal,$(ECO_MODE)),metal_eco,functional_eco)

ifneq ($(filter eco-%,$(MAKECMDGOALS)),)
ifeq ($(and $(ECO_PATCH),$(ECO_CONFIG)),)
$(error an ECO target needs ECO_PATCH (a patch in eco/) and ECO_CONFIG (its sign-off configuration))
endif
ifeq ($(ECO_STAGE)$(ECO_CHANGE),metal_eco)
$(error a metal-only ECO needs ECO_CHANGE (its change script in eco/) and gce_top_SPARES_TAKEN)
endif
endif

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_COPIED := Makefile ci.mk tools constraints flow scripts rtl tb model tests design.json
ECO_RTL = $(addprefix $(ECO_SRC)/,$(gce_top_RTL))

# Patched copy, made again whenever the patch or a copied file changes
$(ECO)/src.inputs: $(ECO_PATCH) $(shell find $(ECO_COPIED) -type f -not -name '*.pyc') FORCE
	$(call content_hash,$(filter-out FORCE,$^),$(ECO_COPIED))

$(ECO_SRC)/applied: $(ECO)/src.inputs
	@echo "== eco patched copy"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $(ECO_PATCH)
	@touch $@

eco-src: $(ECO_SRC)/applied

# Synthesis of the patched RTL, with the top's settings
$(ECO)/synth.inputs: $(ECO_SRC)/applied $(gce_top_MACRO_LIBS) $(SYNTH_SCRIPT) $(call sdc_files,gce_top) FORCE
	$(call content_hash,$(ECO_RTL) $(filter-out FORCE $(ECO_SRC)/applied,$^),$(call synth_settings,gce_top,,,$(ECO_RTL)))

$(ECO)/synth.v: $(ECO)/synth.inputs
	@echo "== eco synth"
	@$(call synth_command,gce_top,$(ECO)/logs/synth.log,$(ECO),$(ECO_RTL)) || { tail -20 $(ECO)/logs/synth.log; exit 1; }

eco-synth: $(ECO)/synth.v

.PHONY: eco-src eco-synth

# The patch: registers added and changed, and the gates of their cones that
# the routed top lacks
ECO_LEVELS := $(ECO)/levels
ECO_TOP := $(ECO_LEVELS)/gce_top

$(ECO)/patch.inputs: $(ECO)/synth.v $(ECO_START)/final.odb scripts/eco_patch.py FORCE
	$(call content_hash,$(ECO)/synth.v $(ECO_START)/final.v scripts/eco_patch.py $(SC_LEFS) $(gce_top_MACRO_LEFS) $(SS_LIBS),)

$(ECO)/patch.tcl: $(ECO)/patch.inputs
	@echo "== eco patch"
	@$(PYTHON) scripts/eco_patch.py --new $(ECO)/synth.v --routed $(ECO_START)/final.v \
	  $(addprefix --lef ,$(SC_LEFS) $(gce_top_MACRO_LEFS)) $(addprefix --lib ,$(SS_LIBS)) \
	  --tcl $@ --report $(ECO)/reports/patch.txt > $(ECO)/logs/patch.log 2>&1 || { tail -5 $(ECO)/logs/patch.log; exit 1; }

eco-patch: $(ECO)/patch.tcl

# Layout: the patch in the routed top, then the final views. The tile is the
# build's, linked in so that the checks find both levels.
eco_layout_settings = $(call flow_settings,gce_top) $(routed_settings) \
  RESULTS_DIR=$(ECO_TOP) REPORTS_DIR=$(ECO_TOP)/reports

$(ECO_LEVELS)/gce_tile:
	@mkdir -p $(ECO_LEVELS)
	@ln -sfn ../../gce_tile $@

$(ECO_TOP)/functional_eco.inputs: $(ECO)/patch.tcl flow/functional_eco.tcl flow/setup.tcl $(ECO_START)/final.odb \
  $(gce_top_MACRO_LEFS) $(gce_top_MACRO_LIBS) $(gce_top_MACRO_LIBS_FF) $(call sdc_files,gce_top) FORCE
	$(call content_hash,$(filter-out FORCE,$^) $(ECO_START)/reports/scan_chains.txt,$(eco_layout_settings))

$(ECO_TOP)/functional_eco.odb: $(ECO_TOP)/functional_eco.inputs | $(ECO_LEVELS)/gce_tile
	@echo "== eco layout"
	@env $(eco_layout_settings) THREADS=$(THREADS) FLOW_INPUT=$(ECO_START)/final.odb \
	  ECO_PATCH_TCL=$(ECO)/patch.tcl SCAN_CHAINS_IN=$(ECO_START)/reports/scan_chains.txt \
	  $(call pnr_command,flow/functional_eco.tcl,$(ECO_TOP)/logs/functional_eco.log) \
	  || { tail -20 $(ECO_TOP)/logs/functional_eco.log; exit 1; }

$(ECO_TOP)/final.inputs: $(ECO_TOP)/$(ECO_STAGE).odb flow/final.tcl flow/setup.tcl FORCE
	$(call content_hash,$(filter-out FORCE,$^),$(eco_layout_settings))

$(ECO_TOP)/final.odb: $(ECO_TOP)/final.inputs
	@echo "== eco final"
	@env $(eco_layout_settings) THREADS=$(THREADS) FLOW_INPUT=$(ECO_TOP)/$(ECO_STAGE).odb \
	  $(call pnr_command,flow/final.tcl,$(ECO_TOP)/logs/final.log) || { tail -20 $(ECO_TOP)/logs/final.log; exit 1; }
$(ECO_TOP)/final.spef $(ECO_TOP)/final.def $(ECO_TOP)/final.v: $(ECO_TOP)/final.odb ;

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.odb flow/gds.py $(BUILD)/gce_tile/final.gds
	@echo "== eco gds"
	@env DESIGN_NAME=gce_top TECH_LEF=$(TECH_LEF) LEF_FILES='$(SC_LEFS) $(gce_top_MACRO_LEFS)' \
	  GDS_FILES='$(SC_GDS) $(gce_top_MACRO_GDS)' LAYER_MAP=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  GDS_DEF=$(ECO_TOP)/final.def GDS_OUT=$@ \
	  $(call gds_command,flow/gds.py,$(ECO_TOP)/logs/gds.log) || { tail -20 $(ECO_TOP)/logs/gds.log; exit 1; }

# Metal-only: the change's spares wired in, the touched nets routed again
$(ECO_TOP)/metal_eco.inputs: $(ECO_CHANGE) flow/metal_eco.tcl flow/setup.tcl $(ECO_START)/final.odb \
  $(gce_top_MACRO_LEFS) $(gce_top_MACRO_LIBS) $(gce_top_MACRO_LIBS_FF) $(call sdc_files,gce_top) FORCE
	$(call content_hash,$(filter-out FORCE,$^) $(ECO_START)/reports/scan_chains.txt,$(eco_layout_settings) SPARES_TAKEN='$(gce_top_SPARES_TAKEN)')

$(ECO_TOP)/metal_eco.odb: $(ECO_TOP)/metal_eco.inputs | $(ECO_LEVELS)/gce_tile
	@echo "== eco layout (metal)"
	@env $(eco_layout_settings) THREADS=$(THREADS) FLOW_INPUT=$(ECO_START)/final.odb \
	  ECO_CHANGE_TCL=$(ECO_CHANGE) SCAN_CHAINS_IN=$(ECO_START)/reports/scan_chains.txt \
	  SPARES_TAKEN='$(gce_top_SPARES_TAKEN)' \
	  $(call pnr_command,flow/metal_eco.tcl,$(ECO_TOP)/logs/metal_eco.log) \
	  || { tail -20 $(ECO_TOP)/logs/metal_eco.log; exit 1; }

eco-layout: $(ECO_TOP)/$(ECO_STAGE).odb
eco-gds: $(ECO_TOP)/final.gds

.PHONY: eco-patch eco-layout eco-gds

# The copy's design description, its paths from the root
$(ECO)/design.json: $(ECO_SRC)/applied scripts/eco_design.py
	@$(PYTHON) scripts/eco_design.py --copy $(ECO_SRC) --output $@

eco-design: $(ECO)/design.json
.PHONY: eco-design

# Views of the ECO's top, one corner a session as for the base levels
ECO_VIEWS := $(foreach corner,ss ff tt,$(ECO_TOP)/gce_top_$(corner).lib) $(ECO_TOP)/gce_top.lef
$(ECO_TOP)/gce_top_%.lib: $(ECO_TOP)/final.odb flow/views.tcl flow/setup.tcl $(call sdc_files,gce_top)
	@echo "== eco view $*"
	@env $(eco_layout_settings) CORNERS=$* CLOCK_TREE_BUILT=1 SDC_NO_DRIVERS=1 THREADS=$(THREADS) \
	  FLOW_INPUT=$(ECO_TOP)/final.odb VIEW_CORNER=$* \
	  $(call pnr_command,flow/views.tcl,$(ECO_TOP)/logs/views_$*.log) || { tail -20 $(ECO_TOP)/logs/views_$*.log; exit 1; }
$(ECO_TOP)/gce_top.lef: $(ECO_TOP)/gce_top_ss.lib
eco-views: $(ECO_VIEWS)

# The project's checks run in the patched copy, so that the simulations take
# its RTL and bench, on the ECO's top and the build's tile. LAYOUT_MADE=1
# leaves the copy no rule that could make a layout there.
ECO_SIGNOFF_DIR := $(ECO)/signoff
eco_copy_make = $(MAKE) --no-print-directory -C $(ECO_SRC) BUILD=$(abspath $(ECO_LEVELS)) \
  SIGNOFF_DIR=$(abspath $(ECO_SIGNOFF_DIR)) THREADS=$(THREADS) LAYOUT_MADE=1

$(ECO_SIGNOFF_DIR):
	@mkdir -p $@
	@ln -sfn ../../signoff/gce_tile $@/gce_tile
	@ln -sfn ../../signoff/$(basename $(notdir $(ECO_CONFIG))) $@/gce_top

eco-own-checks: $(ECO_TOP)/final.gds | $(ECO_LEVELS)/gce_tile
	@$(eco_copy_make) own-checks

# The hand-off runs here, so that its summary names this commit and finds
# the sign-off's inputs, and takes the copy's checks of the ECO's layout
eco-handoff: $(ECO_VIEWS) | $(ECO_LEVELS)/gce_tile $(ECO_SIGNOFF_DIR)
	@$(MAKE) --no-print-directory handoff BUILD=$(ECO_LEVELS) SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) LAYOUT_MADE=1 \
	  $(if $(filter metal_eco,$(ECO_STAGE)),HANDOFF_SPARES=$(abspath $(ECO_TOP))/reports/spares_taken.txt \
	  HANDOFF_MASKS=$(abspath $(ECO))/masks.txt)

# The abstract's pins and size against the start's
eco-lef-pins: $(ECO_TOP)/gce_top.lef $(ECO_START)/gce_top.lef
	@$(PYTHON) scripts/lef_pins_equal.py --before $(ECO_START)/gce_top.lef --after $(ECO_TOP)/gce_top.lef \
	  --macro gce_top > $(ECO)/lef_pins.txt 2>&1 || true
	$(call report_passes,$(ECO)/lef_pins.txt)

# Nets whose wiring changed against the routed start, and their layers
eco-layers: $(ECO_TOP)/final.def $(ECO_START)/final.def
	@$(PYTHON) scripts/eco_layers.py --before $(ECO_START)/final.def --after $(ECO_TOP)/final.def \
	  > $(ECO)/layers.txt 2>&1 || true
	$(call report_passes,$(ECO)/layers.txt)

# GDS layers whose shapes differ from the start's: the masks to renew, which
# must be metal and via layers of the routing range alone
ECO_MASKS_ALLOWED := (M[1-7]|V[1-6])
eco-masks: $(ECO_TOP)/final.gds $(ECO_START)/final.gds scripts/gds_masks.py
	@timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/gds_masks.py --before $(ECO_START)/final.gds --after $(ECO_TOP)/final.gds \
	  --layers $(PLATFORM_DIR)/KLayout/asap7.lyp --allowed '$(ECO_MASKS_ALLOWED)' > $(ECO)/masks.txt 2>&1 \
	  || grep -q '^GDS MASKS FAIL' $(ECO)/masks.txt || echo "GDS MASKS FAIL (ended without a verdict)" >> $(ECO)/masks.txt
	$(call report_passes,$(ECO)/masks.txt)

# Spares of the ECO's top, taken and free, with their picture
eco-spares: $(ECO_TOP)/final.def
	@$(MAKE) --no-print-directory gce_top-spares SPARES_DEF=$(ECO_TOP)/final.def

# Sign-off of the ECO's top: for a functional ECO the removed gates against
# the configuration's except list; the whole run, the abstract's pins, the
# layers touched, for a metal-only one the masks and spares, and the project's
# checks
eco-signoff: $(ECO_TOP)/final.gds $(ECO)/design.json $(ECO)/synth.v
	@failed=0; \
	$(if $(filter functional_eco,$(ECO_STAGE)),$(PYTHON) scripts/eco_except.py --removed $(ECO_TOP)/reports/eco_removed.txt \
	  --config $(ECO_CONFIG) --check || failed=1;) \
	signoff run $(ECO_CONFIG) || failed=1; \
	$(MAKE) --no-print-directory eco-lef-pins || failed=1; \
	$(MAKE) --no-print-directory eco-layers || failed=1; \
	$(if $(filter metal_eco,$(ECO_STAGE)),$(MAKE) --no-print-directory eco-masks || failed=1; \
	$(MAKE) --no-print-directory eco-spares || failed=1;) \
	$(MAKE) --no-print-directory eco-own-checks || failed=1; \
	exit $$failed

.PHONY: eco-views eco-own-checks eco-handoff eco-lef-pins eco-layers eco-masks eco-spares eco-signoff

# Picture of the ECO's top with the patch's cells alone among the macros, and
# a close-up of the west end where they stand (um)
ECO_PICTURE_AREA ?= 8 22 70 72
eco-picture: $(ECO_TOP)/final.def flow/eco_picture.tcl
	@mkdir -p $(ECO_TOP)/reports
	@env TECH_LEF=$(TECH_LEF) LEF_FILES='$(SC_LEFS) $(gce_top_MACRO_LEFS)' PICTURE_DEF=$(ECO_TOP)/final.def \
	  PICTURE_RESOLUTION=$(gce_top_PICTURE_RESOLUTION) PICTURE_OUT=$(ECO_TOP)/reports/eco.png \
	  PICTURE_AREA='$(ECO_PICTURE_AREA)' PICTURE_ZOOM=$(ECO_TOP)/reports/eco_zoom.png THREADS=$(THREADS) \
	  $(call open_command,flow/eco_picture.tcl,$(ECO_TOP)/logs/eco_picture.log)
.PHONY: eco-picture

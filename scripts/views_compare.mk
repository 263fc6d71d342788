# The tile's views from the sign-off's extraction, compared with the flow's

# The Makefile includes this file and writes both sets of the tile's models
# (make gce_tile-views). Nothing here rebuilds a layout or a view: the
# targets read both sets, the routed top's netlist and the last sign-off
# run's parasitics of the top as they are, and fail if one is missing.
# Reports go to build/views_compare/.
#
#   make tile-views-compare       the arc table, flow's set against the sign-off set
#   make tile-views-top-timing    the top's setup and hold slack with either set

ifndef VIEWS_COMPARE_MK
VIEWS_COMPARE_MK := 1

VIEWS_COMPARE := $(BUILD)/views_compare
VIEWS_COMPARE_THREADS ?= 4
VIEWS_COMPARE_TIMEOUT ?= 3600
VIEWS_COMPARE_LIMIT ?= 3
TOP_SIGNOFF_PARASITICS ?= $(BUILD)/signoff/gce_top/parasitics
VIEW_SETS := flow signoff

flow_view = $(gce_tile_FLOW_VIEWS)/gce_tile_$(1).lib
signoff_view = $(BUILD)/gce_tile/gce_tile_$(1).lib

# $(1) file, $(2) the files and settings that it stands for. The file is
# rewritten only when their content changes. The views are hashed rather
# than named as prerequisites, which would start the flow.
define inputs_hash
	$(shell mkdir -p $(@D)/logs)$(file >$@.settings,$(2))
	@sha256sum $(1) $@.settings > $@.files
	@sha256sum < $@.files > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# Each of the files $(1) waits for the one before it, so that the sessions
# run one after another, also under make -j
serial = $(if $(word 2,$(1)),$(eval $(word 2,$(1)): | $(word 1,$(1)))$(call serial,$(wordlist 2,$(words $(1)),$(1))))

# The top with either set at every corner, in both modes, one session each
VIEW_MODES := func shift
top_timing_libs_ss = $(SS_LIBS) $(SRAM_LIBS)
top_timing_libs_ff = $(FF_LIBS) $(SRAM_LIBS)
top_timing_libs_tt = $(TT_LIBS) $(SRAM_LIBS)
top_spef = $(TOP_SIGNOFF_PARASITICS)/$(call upper_corner,$(1)).spef
top_lefs = $(TECH_LEF) $(SC_LEFS) $(gce_top_MACRO_LEFS)

top_inputs = $(BUILD)/gce_top/final.v \
  $(foreach corner,$(VIEW_CORNERS),$(call top_spef,$(corner)) $(call flow_view,$(corner)) $(call signoff_view,$(corner))) \
  scripts/views_top_timing.tcl scripts/flat_timing.tcl rtl/gce_pkg.sv $(call sdc_files,gce_top) \
  $(SS_LIBS) $(FF_LIBS) $(TT_LIBS) $(top_lefs)

$(VIEWS_COMPARE)/top.inputs: FORCE
	$(call inputs_hash,$(top_inputs),$(OPENROAD_EXE))

top_report = $(VIEWS_COMPARE)/top_$(1)_$(2)_$(3).txt

# $(1) set (flow or signoff), $(2) corner, $(3) mode
define top_timing_rule
$(call top_report,$(1),$(2),$(3)): $(VIEWS_COMPARE)/top.inputs
	@echo "== gce_top at $(2) in $(3) mode with the $(1) views"
	@start=$$$$(date +%s); \
	env TOP_LIBS='$$(top_timing_libs_$(2))' TOP_LEFS='$$(top_lefs)' \
	  TOP_TILE_LIB=$(call $(1)_view,$(2)) TOP_CORNER=$(2) \
	  TOP_NETLIST=$(BUILD)/gce_top/final.v TOP_SPEF=$(call top_spef,$(2)) \
	  TOP_SDC=constraints/gce_top_$(3).sdc TOP_REPORT=$$@ \
	  timeout $(VIEWS_COMPARE_TIMEOUT) $(OPENROAD_EXE) -exit -no_splash -threads $(VIEWS_COMPARE_THREADS) \
	  -log $(VIEWS_COMPARE)/logs/top_$(1)_$(2)_$(3).log scripts/views_top_timing.tcl > /dev/null \
	  || { tail -20 $(VIEWS_COMPARE)/logs/top_$(1)_$(2)_$(3).log; exit 1; }; \
	echo "top_$(1)_$(2)_$(3) $$$$(( $$$$(date +%s) - start )) s" > $(VIEWS_COMPARE)/logs/top_$(1)_$(2)_$(3).time
endef
$(foreach set,$(VIEW_SETS),$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),\
  $(eval $(call top_timing_rule,$(set),$(corner),$(mode))))))

top_reports = $(foreach set,$(VIEW_SETS),$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),\
  $(call top_report,$(set),$(corner),$(mode)))))
$(call serial,$(top_reports))

# Arc by arc, the flow's set against the sign-off set, in the box of slews
# and loads that the top with the flow's views gives the tiles' pins
tile-views-compare: $(foreach corner,$(VIEW_CORNERS),$(call top_report,flow,$(corner),func))
	@python3 scripts/compare_views.py --limit $(VIEWS_COMPARE_LIMIT) \
	  --flow $(gce_tile_FLOW_VIEWS) --signoff $(BUILD)/gce_tile --corners $(VIEW_CORNERS) \
	  $(foreach corner,$(VIEW_CORNERS),--operating $(corner)=$(call top_report,flow,$(corner),func)) \
	  > $(VIEWS_COMPARE)/compare.txt; \
	status=$$?; cat $(VIEWS_COMPARE)/compare.txt; exit $$status

# The top's slack with either set, side by side
tile-views-top-timing: $(top_reports)
	@python3 scripts/compare_views.py --top \
	  $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),\
	    $(corner)-$(mode)=$(call top_report,flow,$(corner),$(mode)),$(call top_report,signoff,$(corner),$(mode)))) \
	  > $(VIEWS_COMPARE)/top_timing.txt; \
	status=$$?; cat $(VIEWS_COMPARE)/top_timing.txt; exit $$status

.PHONY: tile-views-compare tile-views-top-timing

endif

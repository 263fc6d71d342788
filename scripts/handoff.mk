# Hand-off of both levels: views that work outside the repository, and the reports

# The Makefile includes this file after scripts/checks.mk. Nothing here
# rebuilds a layout that is up to date: the hand-off takes the routed levels,
# their views and the last whole sign-off, and fails if they disagree.

ifndef HANDOFF_MK
HANDOFF_MK := 1

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work
HANDOFF_WORK_PATH = $(abspath $(HANDOFF_WORK))
HANDOFF_THREADS ?= 4
SIGNOFF_DIR ?= $(BUILD)/signoff
STALL_SUMMARY ?= $(CHECKS)/stall_run/summary.txt
MODES := func shift

# Resolved constraints: one file a level, mode, grade and corner, the SS file
# without a suffix and the FF file with _ff (scripts/resolve_sdc.tcl says why)
SDC_CORNERS := ss ff
sdc_corner_suffix_ss :=
sdc_corner_suffix_ff := _ff
sdc_corner_note_ss := , for SS and TT
sdc_corner_note_ff := , for FF
# $(1) level, $(2) mode, $(3) grade, $(4) corner
resolved_sdc_name = $(1)$(grade_suffix_$(3))$(sdc_corner_suffix_$(4))_$(2)

# Files of the hand-off folder, with the line the README gives each
HANDOFF_FILES :=
define handoff_file
HANDOFF_FILES += $(1)
handoff_note_$(1) := $(2)
endef
$(foreach level,$(LEVELS),\
  $(eval $(call handoff_file,$(level).gds,layout of $(level) (GDS)$(if $($(level)_BLACKBOXES), with the layout of $($(level)_BLACKBOXES)))) \
  $(eval $(call handoff_file,$(level).lef,abstract of $(level) (pins and obstructions))) \
  $(foreach corner,ss ff tt,$(eval $(call handoff_file,$(level)_$(corner).lib,timing model of $(level) at $(corner)))) \
  $(eval $(call handoff_file,$(level).v,routed netlist of $(level) without tap and filler cells)) \
  $(eval $(call handoff_file,$(level).spef,parasitics of $(level) as extracted by the sign-off run)) \
  $(foreach grade,$(GRADES),$(foreach mode,$(MODES),$(foreach corner,$(SDC_CORNERS),\
    $(eval $(call handoff_file,$(call resolved_sdc_name,$(level),$(mode),$(grade),$(corner)).sdc,\
    constraints of $(level) in $(mode) mode at $(grade_name_$(grade)) with every value resolved$(sdc_corner_note_$(corner))))))))
$(eval $(call handoff_file,sdc_check.txt,worst slack of each level and mode read from this folder alone against the sign-off figures))
$(eval $(call handoff_file,lef_check.txt,check of both abstracts against the routed DEF))
$(eval $(call handoff_file,flat_timing_ss.txt,flat setup timing at SS and 1.25 GHz of every feed path from the top into the tiles and of the whole design))
$(eval $(call handoff_file,flat_timing_ff.txt,flat hold timing at FF and 1.25 GHz of the same paths and of the whole design))
$(eval $(call handoff_file,flat_timing_ss_paths.txt,worst path into each tile at SS and 1.25 GHz in full))
$(eval $(call handoff_file,flat_timing_ff_paths.txt,worst path into each tile at FF and 1.25 GHz in full))
$(eval $(call handoff_file,flat_timing_1125_ss.txt,the same flat setup timing at 1.125 GHz))
$(eval $(call handoff_file,flat_timing_1125_ff.txt,the same flat hold timing at 1.125 GHz))
$(eval $(call handoff_file,flat_timing_1125_ss_paths.txt,worst path into each tile at SS and 1.125 GHz in full))
$(eval $(call handoff_file,flat_timing_1125_ff_paths.txt,worst path into each tile at FF and 1.125 GHz in full))
$(eval $(call handoff_file,stall_run_summary.txt,summary of the random-stall run))
$(eval $(call handoff_file,summary.txt,sign-off verdicts and the last line of each project check with the commit of the hand-off))
$(eval $(call handoff_file,README,this list))

# Views
# Each level's views are made first; make redoes a layout stage only when the
# content of its inputs changed. A view older than the layout or the
# parasitics it models is stale, and the sign-off run's hashes in summary.txt
# cover the tile's views, which the top was signed off with.
define views_fresh_rule
handoff-views-$(1): $(1)-views
	@for view in $$($(1)_VIEWS); do \
	  test -e $$$$view || { echo "FAIL hand-off: $$$$view is missing; run make $(1)-views"; exit 1; }; \
	  sources=$(BUILD)/$(1)/final.odb; \
	  case $$$$view in *.lib) sources="$$$$sources $$($(1)_VIEW_PARASITICS)";; esac; \
	  for source in $$$$sources; do \
	    test $$$$view -nt $$$$source || { echo "FAIL hand-off: $$$$view is older than $$$$source; run make $(1)-views"; exit 1; }; \
	  done; \
	done
endef
$(foreach level,$(LEVELS),$(eval $(call views_fresh_rule,$(level))))

# The parasitics are the sign-off run's, whose extraction counts via
# resistance as the flow's own final.spef does not. ASAP7 has one set, so
# the run's three corners must be the same file. The tile's models were
# written from the extraction step's copy, which must equal the run's but
# for the date line.
handoff-views: $(addprefix handoff-views-,$(LEVELS))
	@mkdir -p $(HANDOFF)
	@for spef in $(call tile_spef,ss) $(SIGNOFF_DIR)/gce_tile/parasitics/SS.spef; do \
	  test -s $$spef || { echo "FAIL hand-off: $$spef is missing"; exit 1; }; \
	done; \
	cmp -s <(grep -v '^\*DATE' $(call tile_spef,ss)) <(grep -v '^\*DATE' $(SIGNOFF_DIR)/gce_tile/parasitics/SS.spef) \
	  || { echo "FAIL hand-off: the tile's models come from $(call tile_spef,ss), which differs from the sign-off run's SS.spef; run make gce_tile-views and the tile's sign-off again"; exit 1; }
	@for level in $(LEVELS); do \
	  parasitics=$(SIGNOFF_DIR)/$$level/parasitics; \
	  for corner in FF TT; do \
	    cmp -s $$parasitics/SS.spef $$parasitics/$$corner.spef \
	      || { echo "FAIL hand-off: $$parasitics/$$corner.spef differs from SS.spef or is missing"; exit 1; }; \
	  done; \
	  cp -p $$parasitics/SS.spef $(HANDOFF)/$$level.spef; \
	  cp -p $(BUILD)/$$level/final.gds $(HANDOFF)/$$level.gds; \
	  cp -p $(BUILD)/$$level/final.v $(HANDOFF)/$$level.v; \
	  cp -p $(BUILD)/$$level/$$level.lef $(BUILD)/$$level/$${level}_ss.lib $(BUILD)/$$level/$${level}_ff.lib \
	    $(BUILD)/$$level/$${level}_tt.lib $(HANDOFF)/; \
	done

# Constraints with every value resolved, one file a mode, grade and corner,
# each written with its corner's libraries alone. The session is OpenROAD's
# own, reading the routed DEF, as the sign-off run reads it
# (scripts/resolve_sdc.tcl says why).
# $(1) level, $(2) mode, $(3) grade; $(4) the file's name without .sdc; $(5) corner
define resolved_sdc_rule
$(HANDOFF)/$(4).sdc: $(HANDOFF)/$(1).spef $(BUILD)/$(1)/final.def scripts/resolve_sdc.tcl scripts/clock_gate_libs.tcl $(call sdc_files,$(1))
	@echo "== $(1) resolved constraints $(2) at $(grade_name_$(3)), $(5)"
	@mkdir -p $(HANDOFF_WORK)/logs
	@test -s $(BUILD)/$(1)/final.def || { echo "FAIL hand-off: $(BUILD)/$(1)/final.def is missing"; exit 1; }
	@env DESIGN_NAME=$(1) LIB_FILES='$(call lib_files_$(5),$(1))' SDC_CORNER=$(5) \
	  LEF_FILES='$(TECH_LEF) $(SC_LEFS) $($(1)_MACRO_LEFS)' SDC_DEF=$(BUILD)/$(1)/final.def \
	  SDC_FILE=constraints/$(1)_$(2).sdc SDC_SPEF=$(HANDOFF)/$(1).spef SDC_OUT=$$@ THREADS=$(HANDOFF_THREADS) \
	  SDC_WORK=$(HANDOFF_WORK)/resolve_libs_$(4) CORE_PERIOD=$(grade_period_$(3)) \
	  timeout $(CHECK_TIMEOUT) env $$(call open_command,scripts/resolve_sdc.tcl,$(HANDOFF_WORK)/logs/resolve_sdc_$(4).log) \
	  || { tail -5 $(HANDOFF_WORK)/logs/resolve_sdc_$(4).log; rm -f $$@; exit 1; }
endef
HANDOFF_SDCS := $(foreach level,$(LEVELS),$(foreach grade,$(GRADES),$(foreach mode,$(MODES),$(foreach corner,$(SDC_CORNERS),\
  $(HANDOFF)/$(call resolved_sdc_name,$(level),$(mode),$(grade),$(corner)).sdc))))
$(foreach level,$(LEVELS),$(foreach grade,$(GRADES),$(foreach mode,$(MODES),$(foreach corner,$(SDC_CORNERS),\
  $(eval $(call resolved_sdc_rule,$(level),$(mode),$(grade),$(call resolved_sdc_name,$(level),$(mode),$(grade),$(corner)),$(corner)))))))
$(HANDOFF)/%.sdc: THREADS = $(HANDOFF_THREADS)

$(HANDOFF)/%.spef:
	@echo "FAIL hand-off: $@ is missing; make handoff-views copies it from the sign-off run"; exit 1

handoff-sdc: $(HANDOFF_SDCS)
	@echo "== resolved constraints in $(HANDOFF)"

# Clean-session check of the resolved constraints: setup at SS and hold at
# FF of each level and mode, from the hand-off folder and the kit's Liberty
# alone, against the sign-off figures. HANDOFF_DIR may name a copy.
HANDOFF_DIR ?= $(HANDOFF)
HANDOFF_LIBS_SS := $(SS_LIBS) $(SRAM_LIBS)
HANDOFF_LIBS_FF := $(FF_LIBS) $(SRAM_LIBS)
SDC_CHECK_RUNS := $(foreach level,$(LEVELS),$(foreach grade,$(GRADES),$(foreach mode,$(MODES),$(foreach corner,SS FF,\
  $(level)/$(mode)/$(corner)/$(grade)))))
SDC_CHECK_REPORT = $(HANDOFF_DIR)/sdc_check.txt

# $(1) level, $(2) mode, $(3) corner, $(4) grade; the session runs in the work folder, away from the repository
sdc_check_name = $(1)$(grade_suffix_$(4))_$(2)_$(3)
define sdc_check_session
	@cd $(HANDOFF_WORK_PATH) && env CHECK_HANDOFF=$(abspath $(HANDOFF_DIR)) CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) \
	  CHECK_SDC_NAME=$(call resolved_sdc_name,$(1),$(2),$(4),$(call lower_corner,$(3))).sdc CHECK_LIBS='$(HANDOFF_LIBS_$(3))' CHECK_BLOCKS='$($(1)_BLACKBOXES)' \
	  CHECK_REPORT_JSON=$(abspath $(SIGNOFF_DIR))/$(1)$(grade_suffix_$(4))/report.json CHECK_WORK=$(HANDOFF_WORK_PATH)/clock_gate_libs \
	  CHECK_RESULT=$(HANDOFF_WORK_PATH)/sdc_check/$(call sdc_check_name,$(1),$(2),$(3),$(4)).txt \
	  timeout $(CHECK_TIMEOUT) $(STA_EXE) -no_splash -exit -threads $(HANDOFF_THREADS) $(abspath scripts/check_handoff_sdc.tcl) \
	  > $(HANDOFF_WORK_PATH)/logs/sdc_check_$(call sdc_check_name,$(1),$(2),$(3),$(4)).log 2>&1; \
	  test -s $(HANDOFF_WORK_PATH)/sdc_check/$(call sdc_check_name,$(1),$(2),$(3),$(4)).txt \
	  || echo "$(call sdc_check_name,$(1),$(2),$(3),$(4)) FAIL no result, see $(HANDOFF_WORK)/logs/sdc_check_$(call sdc_check_name,$(1),$(2),$(3),$(4)).log" \
	    > $(HANDOFF_WORK_PATH)/sdc_check/$(call sdc_check_name,$(1),$(2),$(3),$(4)).txt

endef

check-handoff-sdc:
	@mkdir -p $(HANDOFF_WORK)/logs $(HANDOFF_WORK)/sdc_check
	@rm -f $(HANDOFF_WORK)/sdc_check/*.txt $(SDC_CHECK_REPORT)
	$(foreach run,$(SDC_CHECK_RUNS),$(call sdc_check_session,$(word 1,$(subst /, ,$(run))),$(word 2,$(subst /, ,$(run))),$(word 3,$(subst /, ,$(run))),$(word 4,$(subst /, ,$(run)))))
	@{ echo "Worst slack read from $(HANDOFF_DIR) alone, against $(SIGNOFF_DIR)/CONFIGURATION/report.json (limit 1 ps)"; \
	  cat $(foreach run,$(SDC_CHECK_RUNS),$(HANDOFF_WORK)/sdc_check/$(call sdc_check_name,$(word 1,$(subst /, ,$(run))),$(word 2,$(subst /, ,$(run))),$(word 3,$(subst /, ,$(run))),$(word 4,$(subst /, ,$(run)))).txt); \
	  passed=$$(cat $(HANDOFF_WORK)/sdc_check/*.txt | grep -c ' PASS$$'); \
	  if [ "$$passed" -eq $(words $(SDC_CHECK_RUNS)) ]; then \
	    echo "HANDOFF SDC PASS ($$passed figures within 1 ps of sign-off)"; \
	  else \
	    echo "HANDOFF SDC FAIL ($$passed of $(words $(SDC_CHECK_RUNS)) figures within 1 ps of sign-off)"; \
	  fi; } > $(SDC_CHECK_REPORT)
	$(call report_passes,$(SDC_CHECK_REPORT))

# Abstracts against the routed DEF: the top's supply pins must be on M9
LEF_CHECK_REPORT = $(HANDOFF_DIR)/lef_check.txt
gce_top_SUPPLY_LAYERS := M9

check-handoff-lef:
	@rm -f $(LEF_CHECK_REPORT)
	@failed=0; \
	{ $(foreach level,$(LEVELS),timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/check_lef.py --lef $(HANDOFF_DIR)/$(level).lef \
	    --def $(BUILD)/$(level)/final.def --macro $(level) --max-layer $($(level)_MAX_ROUTING_LAYER) \
	    $(foreach layer,$($(level)_SUPPLY_LAYERS),--supply-layer $(layer)) || failed=1;) \
	  if [ $$failed -eq 0 ]; then echo "HANDOFF LEF PASS ($(words $(LEVELS)) levels)"; \
	  else echo "HANDOFF LEF FAIL"; fi; } > $(LEF_CHECK_REPORT) 2>&1
	$(call report_passes,$(LEF_CHECK_REPORT))

# Flat timing of the feeds into the tiles, run again when its inputs are newer
FLAT_TIMING_INPUTS := $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.v) $(BUILD)/gce_top/final.spef \
  $(foreach corner,ss ff,$(call tile_spef,$(corner))) \
  scripts/flat_timing.tcl $(FLAT_SDC) constraints/boundary.sdc

# at both grades (check-flat-timing at 1.25 GHz, check-flat-timing-1125)
FLAT_REPORTS := flat_timing flat_timing_1125

handoff-flat-timing:
	@rm -f $(foreach report,$(FLAT_REPORTS),$(foreach corner,ss ff,$(HANDOFF)/$(report)_$(corner).txt $(HANDOFF)/$(report)_$(corner)_paths.txt))
	@for report in $(FLAT_REPORTS); do \
	  fresh=1; \
	  for corner in ss ff; do \
	    for input in $(FLAT_TIMING_INPUTS); do \
	      test $(CHECKS)/$${report}_$$corner.txt -nt $$input || fresh=0; \
	    done; \
	  done; \
	  if [ $$fresh -eq 0 ]; then \
	    echo "== $$report"; \
	    $(MAKE) --no-print-directory $(CHECK_MAKEFILES) check-$$(echo $$report | tr _ -) OWN_CHECK_STAGE=final \
	      CHECK_THREADS=$(HANDOFF_THREADS) || exit 1; \
	  fi; \
	done
	$(foreach report,$(FLAT_REPORTS),$(foreach corner,ss ff,$(call report_passes,$(CHECKS)/$(report)_$(corner).txt)))
	@cp -p $(foreach report,$(FLAT_REPORTS),$(foreach corner,ss ff,$(CHECKS)/$(report)_$(corner).txt $(CHECKS)/$(report)_$(corner)_paths.txt)) $(HANDOFF)/

# Random-stall run, written by its own check
handoff-stall-run:
	@rm -f $(HANDOFF)/stall_run_summary.txt
	@test -s $(STALL_SUMMARY) || { echo "FAIL hand-off: $(STALL_SUMMARY) is missing. The random-stall run writes it (make check-stall-run), and the hand-off carries it: run that first."; exit 1; }
	@cp -p $(STALL_SUMMARY) $(HANDOFF)/stall_run_summary.txt

handoff-summary:
	@mkdir -p $(HANDOFF)
	@rm -f $(HANDOFF)/summary.txt
	@timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/handoff_summary.py --signoff $(SIGNOFF_DIR) --checks $(CHECKS) \
	  --handoff $(HANDOFF) $(foreach level,$(LEVELS),--level $(level)) \
	  $(foreach level,$(LEVELS),$(foreach grade,$(filter-out 1125,$(GRADES)),--config $(level)$(grade_suffix_$(grade)))) \
	  > $(HANDOFF)/summary.txt 2>&1 \
	  || tail -n 1 $(HANDOFF)/summary.txt | grep -q '^HANDOFF SUMMARY FAIL' \
	  || echo "HANDOFF SUMMARY FAIL (the summary script ended without a verdict)" >> $(HANDOFF)/summary.txt
	$(call report_passes,$(HANDOFF)/summary.txt)

# README, listing exactly the files of the folder
handoff-readme:
	@{ echo "Bignay-GCE hand-off"; \
	  echo; \
	  echo "gce_top is the engine, and gce_tile is its MAC tile, hardened once and placed eight times"; \
	  echo "in the top. Both levels were routed on ASAP7 and signed off, and summary.txt gives the"; \
	  echo "verdicts with the commit. The memories fakeram_256x64 and fakeram7_128x64 are referenced in"; \
	  echo "gce_top.gds but have no layout in the kit, so the chip must merge its own. Their Liberty and"; \
	  echo "LEF are the kit's."; \
	  echo; \
	  $(if $(HANDOFF_MASKS),$(handoff_eco_note)) \
	  echo "The engine has two speed grades on the same layout, 1.25 GHz (800 ps) and 1.125 GHz (889 ps)."; \
	  echo "The SDC files of the faster grade carry _1250 in their names, and the slower grade's do not."; \
	  echo; \
	  echo "The SDC files are in ps and fF and source nothing. Port budgets count from a register inside"; \
	  echo "the level (-reference_pin), the one nearest that corner's mean clock arrival, as sign-off"; \
	  echo "picks it: files without a corner in their names are for SS (and TT), those with _ff for FF."; \
	  echo "A timer reproduces the sign-off figures with these"; \
	  echo "files, the netlist and SPEF of the level, the kit's Liberty, recovery, removal and clock-gating"; \
	  echo "checks turned on, and one change to the kit's clock-gate cells: their CLK to GCLK fall arc must"; \
	  echo "lose its when condition, or the registers behind them go unclocked in shift mode."; \
	  echo; \
	  echo "Files"; \
	  echo; \
	  $(foreach file,$(HANDOFF_FILES),printf '%-26s %s\n' '$(file)' '$(handoff_note_$(file))';) \
	} > $(HANDOFF)/README
	@cd $(HANDOFF) && for file in $(HANDOFF_FILES); do \
	  test -e $$file || { echo "FAIL hand-off: $$file is listed in the README but missing"; exit 1; }; \
	done
	@cd $(HANDOFF) && for file in *; do \
	  case " $(HANDOFF_FILES) " in *" $$file "*) ;; \
	  *) echo "FAIL hand-off: $$file is in $(HANDOFF) but not in the README"; exit 1;; esac; \
	done

# A metal-only ECO's hand-off also carries the spares it took and the masks
# that differ from the base release, from its own checks
HANDOFF_SPARES ?=
HANDOFF_MASKS ?=
ifneq ($(HANDOFF_MASKS),)
$(eval $(call handoff_file,spares_taken.txt,spare cells of the top that the metal-only ECO took))
$(eval $(call handoff_file,masks.txt,GDS layers of the top whose shapes differ from the base release: the masks to renew))
endif

handoff_eco_note = echo "The top was made by a metal-only change on the base release's routed top, with the spares"; \
  echo "that spares_taken.txt names. Its cells and their places are the base release's, and masks.txt"; \
  echo "lists the GDS layers whose shapes differ from the base top's, which are the masks to renew."; \
  echo;

handoff-eco:
	@for file in $(HANDOFF_SPARES) $(HANDOFF_MASKS); do \
	  test -s $$file || { echo "FAIL hand-off: $$file is missing"; exit 1; }; \
	done
	$(call report_passes,$(HANDOFF_MASKS))
	@cp -p $(HANDOFF_SPARES) $(HANDOFF)/spares_taken.txt
	@cp -p $(HANDOFF_MASKS) $(HANDOFF)/masks.txt

# Every step runs, whatever an earlier one gave; the hand-off fails at the
# end if any of them failed
HANDOFF_STEPS := handoff-views handoff-sdc check-handoff-sdc check-handoff-lef handoff-flat-timing \
  handoff-stall-run $(if $(HANDOFF_MASKS),handoff-eco) handoff-summary handoff-readme

handoff:
	@mkdir -p $(HANDOFF)
	@cd $(HANDOFF) && for file in *; do \
	  case $$file in *_func.sdc|*_shift.sdc) ;; *) if [ -e "$$file" ]; then rm -rf "$$file"; fi;; esac; \
	done
	@failed=""; \
	for step in $(HANDOFF_STEPS); do \
	  $(MAKE) --no-print-directory $(CHECK_MAKEFILES) $$step HANDOFF_DIR=$(HANDOFF) || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "HANDOFF FAIL:$$failed"; exit 1; fi; \
	echo "HANDOFF PASS ($(HANDOFF), README lists the files)"

.PHONY: handoff handoff-eco $(HANDOFF_STEPS) $(addprefix handoff-views-,$(LEVELS))

endif

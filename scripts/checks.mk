# Project checks beyond the sign-off command, run by "make own-checks"

# The Makefile includes this file. Reports go to build/checks/.
# OWN_CHECK_STAGE=place runs the checks on the placed levels, with parasitics
# estimated from the placement and ideal clocks for the flat timing.

ifndef CHECKS_MK
CHECKS_MK := 1

OWN_CHECK_STAGE ?= final
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 1800
CHECKS := $(BUILD)/checks
STA_EXE ?= sta
PYTHON ?= python3

OWN_CHECKS := flat-timing flat-timing-1125 capture-timing clock-report targets clock-slew scan-shift stall-probe stall-run reset-x \
  saturation-mutants input-stall-mutants lef-pins

# Limits of the specification
LATENCY_LIMITS ?= clk 595 clk_axil 714
SKEW_LIMIT ?= 100
SLVT_LIMIT ?= 25

# Timing libraries by corner; the memories have a typical view only
TIMING_LIBS_ss := $(SS_LIBS) $(SRAM_LIBS)
TIMING_LIBS_ff := $(subst _SS_,_FF_,$(SS_LIBS)) $(SRAM_LIBS)
CHECK_CORNERS := ss ff

check_netlist = $(BUILD)/$(1)/$(OWN_CHECK_STAGE).v
ifeq ($(OWN_CHECK_STAGE),final)
check_spef = $(BUILD)/$(1)/final.spef
# The routed tile takes the sign-off's extraction, as its views do; $(1) corner
check_tile_spef = $(call tile_spef,$(1))
CHECK_PARASITICS :=
FLAT_CLOCKS ?= propagated
else
check_spef = $(CHECKS)/parasitics/$(1)_$(OWN_CHECK_STAGE).spef
check_tile_spef = $(call check_spef,gce_tile)
CHECK_PARASITICS := $(call check_spef,gce_tile) $(call check_spef,gce_top)
FLAT_CLOCKS ?= ideal
endif

# $(1) corner
flat_settings = CHECK_THREADS=$(CHECK_THREADS) CHECK_CORNER=$(1) CHECK_LIBS='$(TIMING_LIBS_$(1))' \
  CHECK_LEFS='$(TECH_LEF) $(SC_LEFS) $(SRAM_LEFS)' \
  CHECK_TOP_NETLIST=$(call check_netlist,gce_top) CHECK_TILE_NETLIST=$(call check_netlist,gce_tile) \
  CHECK_TOP_SPEF=$(call check_spef,gce_top) CHECK_TILE_SPEF=$(call check_tile_spef,$(1))

# $(1) script, $(2) log
sta_command = timeout $(CHECK_TIMEOUT) $(STA_EXE) -no_splash -exit -threads $(CHECK_THREADS) $(1) > $(2) 2>&1

# $(1) report: its last line must be a pass line of the check
define report_passes
	@test -s $(1) || { echo "FAIL $(1) missing"; exit 1; }
	@tail -n 1 $(1) | grep -Eq '^[A-Z][A-Z ]* PASS( \(.*\))?$$' || { echo "FAIL $(1):"; tail -n 3 $(1); exit 1; }
	@tail -n 1 $(1)

endef

# Parasitics estimated from a placed level
$(CHECKS)/parasitics/%_$(OWN_CHECK_STAGE).spef: $(BUILD)/%/$(OWN_CHECK_STAGE).def
	@mkdir -p $(@D) $(CHECKS)/logs
	@env CHECK_THREADS=$(CHECK_THREADS) CHECK_LIBS='$(TIMING_LIBS_ss) $(filter-out $(SRAM_LIBS),$($*_MACRO_LIBS))' \
	  CHECK_LEFS='$(TECH_LEF) $(SC_LEFS) $($*_MACRO_LEFS)' PLATFORM_DIR=$(PLATFORM_DIR) \
	  CHECK_ESTIMATE_DEF=$< CHECK_ESTIMATE_SPEF=$@ CHECK_SDC=constraints/$*_func.sdc \
	  timeout $(CHECK_TIMEOUT) $(OPENROAD_EXE) -exit -no_splash -threads $(CHECK_THREADS) \
	  -log $(CHECKS)/logs/parasitics_$*.log scripts/flat_timing.tcl > /dev/null \
	  || { tail -5 $(CHECKS)/logs/parasitics_$*.log; exit 1; }

# $(1) script, $(2) report name, $(3) corner, $(4) more settings
FLAT_SDC ?= constraints/gce_top_func.sdc

define flat_session
	@env $(call flat_settings,$(3)) CHECK_SDC=$(FLAT_SDC) $(4) \
	  CHECK_REPORT=$(CHECKS)/$(2)_$(3).txt \
	  $(call sta_command,$(1),$(CHECKS)/logs/$(2)_$(3).log) \
	  || echo "FAIL $(2) at $(3) ended with $$?" >> $(CHECKS)/$(2)_$(3).txt

endef

# Flat timing into the tiles: setup at SS, hold at FF
check-flat-timing: $(CHECK_PARASITICS)
	@mkdir -p $(CHECKS)/logs
	@rm -f $(CHECKS)/flat_timing_*.txt
	$(foreach corner,$(CHECK_CORNERS),$(call flat_session,scripts/flat_timing.tcl,flat_timing,$(corner),CHECK_CLOCKS=$(FLAT_CLOCKS)))
	$(foreach corner,$(CHECK_CORNERS),$(call report_passes,$(CHECKS)/flat_timing_$(corner).txt))

# Flat timing at the 1.125 GHz grade on the same layouts, whose own checks
# run at 1.25 GHz
check-flat-timing-1125: $(CHECK_PARASITICS)
	@mkdir -p $(CHECKS)/logs
	@rm -f $(CHECKS)/flat_timing_1125_*.txt
	$(foreach corner,$(CHECK_CORNERS),$(call flat_session,scripts/flat_timing.tcl,flat_timing_1125,$(corner),\
	  CHECK_CLOCKS=$(FLAT_CLOCKS) CORE_PERIOD=$(grade_period_1125)))
	$(foreach corner,$(CHECK_CORNERS),$(call report_passes,$(CHECKS)/flat_timing_1125_$(corner).txt))

# Worst paths by class, flat, setup at SS and hold at FF: a report for the
# run records, not a check, so it is written apart from the checks' reports.
# CLASS_TOP_SPEF may name other parasitics of the top, with % for the corner
# in capitals (the sign-off's: SS.spef, FF.spef).
CLASS_DIR := $(BUILD)/class_timing
CLASS_WINDOW ?= 150
CLASS_TOP_SPEF ?=
class_top_spef = $(if $(CLASS_TOP_SPEF),CHECK_TOP_SPEF=$(subst %,$(call upper_corner,$(1)),$(CLASS_TOP_SPEF)))

# $(1) corner
define class_session
	@env $(call flat_settings,$(1)) $(call class_top_spef,$(1)) CHECK_SDC=$(FLAT_SDC) CHECK_CLOCKS=$(FLAT_CLOCKS) \
	  CHECK_WINDOW=$(CLASS_WINDOW) CHECK_REPORT=$(CLASS_DIR)/class_timing_$(1).txt \
	  $(call sta_command,scripts/class_timing.tcl,$(CLASS_DIR)/class_timing_$(1).log) \
	  || echo "FAIL class timing at $(1) ended with $$?" >> $(CLASS_DIR)/class_timing_$(1).txt
	@tail -n 1 $(CLASS_DIR)/class_timing_$(1).txt | grep -q '^CLASS TIMING DONE$$' \
	  || { echo "FAIL $(CLASS_DIR)/class_timing_$(1).txt:"; tail -n 3 $(CLASS_DIR)/class_timing_$(1).txt; exit 1; }

endef

class-timing: $(CHECK_PARASITICS)
	@mkdir -p $(CLASS_DIR)
	@rm -f $(CLASS_DIR)/class_timing_*.txt
	$(foreach corner,$(CHECK_CORNERS),$(call class_session,$(corner)))
	@echo "class timing in $(CLASS_DIR)/class_timing_ss.txt and _ff.txt"

# Capture mode, flat: scan_en and the resets as timed inputs, setup and
# recovery at SS, hold and removal at FF. Every handshake register with a
# clear has a scan mux and a clear gate on scan_en.
CAPTURE_SDC ?= constraints/gce_top_capture.sdc
CAPTURE_CLEAR_GATES ?= 8

check-capture-timing: FLAT_SDC = $(CAPTURE_SDC)
check-capture-timing: $(CHECK_PARASITICS)
	@mkdir -p $(CHECKS)/logs
	@rm -f $(CHECKS)/capture_timing_*.txt
	$(foreach corner,$(CHECK_CORNERS),$(call flat_session,scripts/capture_timing.tcl,capture_timing,$(corner),\
	  CHECK_CLOCKS=$(FLAT_CLOCKS) CHECK_CLEAR_GATES=$(CAPTURE_CLEAR_GATES)))
	$(foreach corner,$(CHECK_CORNERS),$(call report_passes,$(CHECKS)/capture_timing_$(corner).txt))

# Clock insertion delay and skew, flat, at SS and FF
check-clock-report: $(CHECK_PARASITICS)
	@mkdir -p $(CHECKS)/logs
	@rm -f $(CHECKS)/clock_report_*.txt
	$(foreach corner,$(CHECK_CORNERS),$(call flat_session,scripts/clock_report.tcl,clock_report,$(corner),\
	  CHECK_LATENCY_LIMITS='$(LATENCY_LIMITS)' CHECK_SKEW_LIMIT=$(SKEW_LIMIT)))
	$(foreach corner,$(CHECK_CORNERS),$(call report_passes,$(CHECKS)/clock_report_$(corner).txt))

# Threshold mix, outlines, utilization and channels from both levels
check-targets:
	@mkdir -p $(CHECKS)
	@timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/check_targets.py --stage $(OWN_CHECK_STAGE) --build $(BUILD) \
	  --slvt-limit $(SLVT_LIMIT) $(foreach lef,$(TECH_LEF) $(SC_LEFS) $(gce_top_MACRO_LEFS),--lef $(lef)) \
	  > $(CHECKS)/targets.txt 2>&1 || echo "FAIL targets ended with $$?" >> $(CHECKS)/targets.txt
	$(call report_passes,$(CHECKS)/targets.txt)

# The top's abstract against release 1.2's: size, and every pin's name,
# direction, use and shapes, in order, so that the engine drops into the
# chip's floorplan unchanged
LEF_PINS_REFERENCE ?= tests/fixtures/gce_top_release_1_2.lef
check-lef-pins: $(BUILD)/gce_top/gce_top.lef
	@mkdir -p $(CHECKS)
	@$(PYTHON) scripts/lef_pins_equal.py --before $(LEF_PINS_REFERENCE) --after $(BUILD)/gce_top/gce_top.lef \
	  --macro gce_top > $(CHECKS)/lef_pins.txt 2>&1 || echo "FAIL lef pins ended with $$?" >> $(CHECKS)/lef_pins.txt
	$(call report_passes,$(CHECKS)/lef_pins.txt)

# Clock-path slew at each corner and mode, for the flat top and the tile alone
CLOCK_SLEW_SDC_DIR ?= constraints
CLOCK_SLEW_RUNS := $(foreach level,gce_tile gce_top,$(foreach mode,func shift,$(foreach corner,$(CHECK_CORNERS),$(level)_$(mode)_$(corner))))

# $(1) level_mode_corner
define clock_slew_session
	@env $(call flat_settings,$(word 3,$(subst _, ,$(1:gce_%=%)))) CHECK_LEVEL=gce_$(word 1,$(subst _, ,$(1:gce_%=%))) \
	  CHECK_MODE=$(word 2,$(subst _, ,$(1:gce_%=%))) \
	  CHECK_SDC=$(CLOCK_SLEW_SDC_DIR)/gce_$(word 1,$(subst _, ,$(1:gce_%=%)))_$(word 2,$(subst _, ,$(1:gce_%=%))).sdc \
	  CHECK_REPORT=$(CHECKS)/clock_slew_$(1).txt \
	  $(call sta_command,scripts/clock_slew.tcl,$(CHECKS)/logs/clock_slew_$(1).log) \
	  || echo "FAIL clock slew $(1) ended with $$?" >> $(CHECKS)/clock_slew_$(1).txt

endef

check-clock-slew: $(CHECK_PARASITICS)
	@mkdir -p $(CHECKS)/logs
	@rm -f $(CHECKS)/clock_slew_*.txt
	$(foreach run,$(CLOCK_SLEW_RUNS),$(call clock_slew_session,$(run)))
	$(foreach run,$(CLOCK_SLEW_RUNS),$(call report_passes,$(CHECKS)/clock_slew_$(run).txt))

# Scan shift through every chain of both netlists
check-scan-shift:
	@mkdir -p $(CHECKS)
	@timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/scan_shift.py --stage $(OWN_CHECK_STAGE) --build $(BUILD) \
	  --work $(CHECKS)/scan_shift --jobs $(CHECK_THREADS) $(foreach lib,$(SS_LIBS),--lib $(lib)) \
	  > $(CHECKS)/scan_shift.txt 2>&1 || echo "FAIL scan shift ended with $$?" >> $(CHECKS)/scan_shift.txt
	$(call report_passes,$(CHECKS)/scan_shift.txt)

# Freeze and operand latency, and the four-state reset simulation
check-stall-probe:
	@mkdir -p $(CHECKS)
	@timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/stall_probe.py --build $(CHECKS)/stall_probe --jobs $(CHECK_THREADS) \
	  > $(CHECKS)/stall_probe.txt 2>&1 || echo "FAIL stall probe ended with $$?" >> $(CHECKS)/stall_probe.txt
	$(call report_passes,$(CHECKS)/stall_probe.txt)

# Random stalls from both sources, potentials against the model, freeze latency per source and tile
check-stall-run:
	@mkdir -p $(CHECKS)
	@timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/stall_run.py --build $(CHECKS)/stall_run --work $(BUILD)/stall_run_work \
	  --jobs $(CHECK_THREADS) > $(CHECKS)/stall_run.txt 2>&1 || echo "FAIL stall run ended with $$?" >> $(CHECKS)/stall_run.txt
	$(call report_passes,$(CHECKS)/stall_run.txt)

# Mutants of the saturation report's RTL against the bench's saturation run
check-saturation-mutants:
	@mkdir -p $(CHECKS)
	@timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/saturation_mutants.py --work $(BUILD)/saturation_mutants \
	  --jobs $(CHECK_THREADS) > $(CHECKS)/saturation_mutants.txt 2>&1 \
	  || echo "FAIL saturation mutants ended with $$?" >> $(CHECKS)/saturation_mutants.txt
	$(call report_passes,$(CHECKS)/saturation_mutants.txt)

# Mutants of the input stall count's RTL against the bench's runs, and against the random-stall
# run for those that the ports cannot show
check-input-stall-mutants:
	@mkdir -p $(CHECKS)
	@timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/input_stall_mutants.py --work $(BUILD)/input_stall_mutants \
	  --jobs $(CHECK_THREADS) > $(CHECKS)/input_stall_mutants.txt 2>&1 \
	  || echo "FAIL input stall mutants ended with $$?" >> $(CHECKS)/input_stall_mutants.txt
	$(call report_passes,$(CHECKS)/input_stall_mutants.txt)

# SATURATED counted to 2^32 - 1 and past it in the register file alone; not part of own-checks
# (2^32 cycles, about 13 minutes)
check-saturated-limit:
	@mkdir -p $(CHECKS)
	@timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/saturated_limit.py --work $(BUILD)/saturated_limit --jobs $(CHECK_THREADS) \
	  > $(CHECKS)/saturated_limit.txt 2>&1 || echo "FAIL saturated limit ended with $$?" >> $(CHECKS)/saturated_limit.txt
	$(call report_passes,$(CHECKS)/saturated_limit.txt)

# Side-by-side proofs of the tile's mutant survivors; not part of own-checks (about 15 minutes)
mutant-proofs:
	@mkdir -p $(CHECKS)
	@timeout 3600 $(PYTHON) scripts/mutant_proofs.py --work $(BUILD)/mutant_proofs --jobs $(CHECK_THREADS) \
	  > $(CHECKS)/mutant_proofs.txt 2>&1 || echo "FAIL mutant proofs ended with $$?" >> $(CHECKS)/mutant_proofs.txt
	$(call report_passes,$(CHECKS)/mutant_proofs.txt)

# Static IR drop of the top by the sign-off's ir check at nine offsets of the
# chip's bump grid; not part of own-checks (about 20 minutes). It is judged
# at the 1.25 GHz grade's power, which bounds the 1.125 GHz grade's.
IR_CONFIG ?= signoff/gce_top_1250.toml
IR_TILE_REPORT ?= build/signoff/gce_tile_1250/report.json
ir_grade = --config $(IR_CONFIG) --tile-report $(IR_TILE_REPORT)

ir-offsets:
	@mkdir -p $(CHECKS)
	@timeout 7200 $(PYTHON) scripts/ir_offsets.py --work $(BUILD)/ir_offsets --jobs 2 $(ir_grade) \
	  > $(CHECKS)/ir_offsets.txt 2>&1 || echo "FAIL ir offsets ended with $$?" >> $(CHECKS)/ir_offsets.txt
	$(call report_passes,$(CHECKS)/ir_offsets.txt)

# The same at 12.5 um steps, 32 offsets with the rule's among them, then the
# eight points 6.25 um around the worst and the eight 3.125 um around the
# worst of those (about two hours with three runs side by side)
IR_FINE_JOBS ?= 3
ir-offsets-fine:
	@mkdir -p $(CHECKS)
	@timeout 14400 $(PYTHON) scripts/ir_offsets.py --work $(BUILD)/ir_offsets_fine --jobs $(IR_FINE_JOBS) --step 12.5 --reuse $(ir_grade) \
	  --fine 6.25 --fine 3.125 \
	  > $(CHECKS)/ir_offsets_fine.txt 2>&1 || echo "FAIL ir offsets ended with $$?" >> $(CHECKS)/ir_offsets_fine.txt
	$(call report_passes,$(CHECKS)/ir_offsets_fine.txt)

check-reset-x:
	@mkdir -p $(CHECKS)
	@timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/reset_x.py --build $(CHECKS)/reset_x --threads $(CHECK_THREADS) \
	  > $(CHECKS)/reset_x.txt 2>&1 || echo "FAIL reset check ended with $$?" >> $(CHECKS)/reset_x.txt
	$(call report_passes,$(CHECKS)/reset_x.txt)

# Every check runs, whatever an earlier one gave; the target fails if any failed
CHECK_MAKEFILES := $(addprefix -f ,$(filter-out tools/%,$(MAKEFILE_LIST)))

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== check $$check ($(OWN_CHECK_STAGE))"; \
	  $(MAKE) --no-print-directory $(CHECK_MAKEFILES) check-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"

.PHONY: own-checks class-timing mutant-proofs ir-offsets ir-offsets-fine check-saturated-limit $(addprefix check-,$(OWN_CHECKS))

endif

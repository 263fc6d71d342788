# Programs that run the flow, and their options

THREADS ?= 8

# Synthesis
SYNTH_EXE    = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_EFFORT ?= high

# $(1) level, $(4) RTL files in place of the level's (a patched copy)
synth_settings = SYNTH_TOP=$(1) \
  SYNTH_RTL_FILES='$(or $(4),$($(1)_RTL))' \
  SYNTH_BLACKBOXES='$($(1)_BLACKBOXES)' \
  SYNTH_SDC=constraints/$(1)_func.sdc \
  SYNTH_LIB_FILES='$(SS_LIBS)' \
  SYNTH_MACRO_LIB_FILES='$($(1)_MACRO_LIBS)' \
  TECH_LEF=$(TECH_LEF) \
  SYNTH_LEF_FILES='$(SC_LEFS) $($(1)_MACRO_LEFS)' \
  SYNTH_DONT_USE='$($(1)_SYNTH_DONT_USE)' \
  SYNTH_EFFORT=$(SYNTH_EFFORT) \
  PLATFORM_DIR=$(PLATFORM_DIR)

# $(1) level, $(2) log, $(3) results folder (default $(BUILD)/LEVEL), $(4) RTL files
synth_command = env $(call synth_settings,$(1),,,$(4)) RESULTS_DIR=$(or $(3),$(BUILD)/$(1)) THREADS=$(THREADS) \
  $(SYNTH_EXE) --run-record $(or $(3),$(BUILD)/$(1))/synth.run.json $(SYNTH_SCRIPT) > $(2) 2>&1

# Place and route: each stage is one Tcl script of OpenROAD commands
PNR_EXE = laypnr

# $(1) script, $(2) log
pnr_command = $(PNR_EXE) -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null

# Pictures and checks that read a DEF
OPENROAD_EXE = openroad

# $(1) script, $(2) log
open_command = QT_QPA_PLATFORM=offscreen $(OPENROAD_EXE) -exit -no_splash -threads $(THREADS) \
  -log $(2) $(1) > /dev/null

# GDS merge: a KLayout script, run by the Python that has the klayout module
GDS_EXE = $(PYTHON_EXE)

# $(1) script, $(2) log
gds_command = $(GDS_EXE) $(1) > $(2) 2>&1

# ============================================================================
# Makefile
# Imatra-UORA implementation flow
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD        ?= build
THREADS      ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

OPENROAD     ?= openroad
YOSYS        ?= yosys
STA          ?= sta
PYTHON_EXE   ?= python3

export TMPDIR := /tmp

.PHONY: all tech synth synth-ant synth-top FORCE
all: synth

# ----------------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, not their dates.
# Each stage has a stamp (build/uora_ant/synth.sha, for example) holding one
# hash over its input files and the settings that shape its result.
# flow/stamp.sh runs on every make and rewrites the stamp only when that
# hash changes, and the stage's outputs depend on the stamp alone. make -n
# runs no stamp, so it lists every stage as out of date.
STAMP = flow/stamp.sh

FORCE:

# ----------------------------------------------------------------------------
# Technology set-up
# ----------------------------------------------------------------------------

TECH_DIR  := $(BUILD)/tech
TECH_TCL  := $(TECH_DIR)/tech.tcl
KIT_FILES := $(sort $(wildcard \
  $(PLATFORM_DIR)/lef/asap7_tech_*.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_[LRS]*_1x_*.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_[LR]_220121a.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
  $(PLATFORM_DIR)/KLayout/asap7.lyt \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_[SF][SF]_nldm_*.lib* \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
  $(PLATFORM_DIR)/setRC.tcl \
  $(PLATFORM_DIR)/rcx_patterns.rules \
  $(PLATFORM_DIR)/openRoad/tapcell.tcl \
  $(PLATFORM_DIR)/openRoad/make_tracks.tcl))

tech: $(TECH_TCL)

$(TECH_DIR).sha: FORCE
	@$(STAMP) $@ PLATFORM_DIR=$(PLATFORM_DIR) -- flow/tech/generate.tcl $(KIT_FILES)

$(TECH_TCL) $(TECH_DIR)/tech.mk &: $(TECH_DIR).sha
	rm -rf $(TECH_DIR) && mkdir -p $(TECH_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) TECH_DIR=$(TECH_DIR) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/tech/generate.tcl \
	  > $(BUILD)/tech.log 2>&1 || { tail -20 $(BUILD)/tech.log; exit 1; }
	@tail -1 $(BUILD)/tech.log

-include $(TECH_DIR)/tech.mk

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# CYCLES_PER_TONE, when set, replaces the package's value in a copy of the
# package, and the run goes to its own folder (synth-cpt2 for 2).
CYCLES_PER_TONE ?=
SYNTH_NAME := synth$(if $(CYCLES_PER_TONE),-cpt$(CYCLES_PER_TONE))

RTL_DIR     ?= rtl
RTL_PACKAGE := $(RTL_DIR)/uora_pkg.sv
RTL_FILES   := $(RTL_PACKAGE) $(sort $(filter-out $(RTL_PACKAGE) $(RTL_DIR)/clock_gate.sv,$(wildcard $(RTL_DIR)/*.sv)))
SYNTH_FILES := $(wildcard flow/synth/*) $(TECH_TCL)

synth: synth-ant synth-top
synth-ant: $(BUILD)/uora_ant/$(SYNTH_NAME)/synth.v
synth-top: $(BUILD)/uora_top/$(SYNTH_NAME)/synth.v

define synth_rules
$(BUILD)/$(1)/$(SYNTH_NAME).sha: FORCE | $(TECH_TCL)
	@$(STAMP) $$@ BLOCK=$(1) CYCLES_PER_TONE=$(CYCLES_PER_TONE) -- $(SYNTH_FILES) $(RTL_FILES)

$(BUILD)/$(1)/$(SYNTH_NAME)/synth.v: $(BUILD)/$(1)/$(SYNTH_NAME).sha
	rm -rf $$(@D) && mkdir -p $$(@D)
	BLOCK=$(1) OUT=$$(@D) TECH_TCL=$(TECH_TCL) RTL_FILES="$(RTL_FILES)" \
	  CYCLES_PER_TONE=$(CYCLES_PER_TONE) \
	  $(YOSYS) -q -l $$(@D)/yosys.log -c flow/synth/synth.tcl \
	  || { tail -20 $$(@D)/yosys.log; exit 1; }
	BLOCK=$(1) OUT=$$(@D) TECH_TCL=$(TECH_TCL) \
	  $(STA) -no_init -no_splash -threads $(THREADS) -exit flow/synth/report.tcl > $$(@D)/sta.log 2>&1 \
	  || { tail -20 $$(@D)/sta.log; exit 1; }
	@cat $$(@D)/summary.txt
endef

$(eval $(call synth_rules,uora_ant))
$(eval $(call synth_rules,uora_top))

# Worst delay into each top register group at SS with ideal clocks. It reads
# the synthesized netlist unless STAGE_NETLIST names another, with its SPEF
# and the partition's slow Liberty view.
STAGE_NETLIST ?= $(BUILD)/uora_top/$(SYNTH_NAME)/synth.v
STAGE_SPEF    ?= none
STAGE_LIB     ?= none
STAGE_REPORT  ?= $(BUILD)/uora_top/stages.rpt

.PHONY: stage-delays-top
stage-delays-top: $(STAGE_NETLIST) $(TECH_TCL)
	TECH_TCL=$(TECH_TCL) NETLIST=$(STAGE_NETLIST) SPEF=$(STAGE_SPEF) PARTITION_LIB=$(STAGE_LIB) REPORT=$(STAGE_REPORT) \
	  $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/stage_delays.tcl

# ----------------------------------------------------------------------------
# Physical stages and checks
# ----------------------------------------------------------------------------

-include flow/stages.mk
-include flow/checks.mk
-include flow/xprop.mk
-include flow/correlation.mk
-include flow/final_checks.mk
-include flow/scan_sim.mk
-include flow/scan_proof.mk
-include flow/formal.mk
-include flow/handoff.mk
-include flow/signoff.mk

# ============================================================================
# final_checks.mk
# Layout targets and correction turnaround at sign-off
# ============================================================================

FINAL_CHECK_DIR    ?= $(BUILD)/checks_final
FINAL_ANT          ?= $(BUILD)/uora_ant/6_final.odb
FINAL_TOP          ?= $(BUILD)/uora_top/6_final.odb
FINAL_BAD_ANT      ?= $(FINAL_ANT)
FINAL_BAD_TOP      ?= $(FINAL_TOP)
FINAL_FAULTS       ?= tests/cases/final_layout_faults.py
FINAL_CHECKS_ANT   ?= utilization,slvt,pins,macros,layers
FINAL_CHECKS_TOP   ?= slvt,keepout,channels,pins,macros,layers

TURNAROUND_DIR     ?= $(FINAL_CHECK_DIR)/turnaround
TURNAROUND_BAD     ?= tests/cases/turnaround_broadcast_retimed.patch
TURNAROUND_TIMEOUT ?= 120
VERILATOR          ?= verilator
PYTHON             ?= python3

TURNAROUND_TB      := tests/turnaround/uora_turnaround_tb.sv
TURNAROUND_MODELS  := models/fakeram_256x64.sv models/fakeram7_128x64.sv
TURNAROUND_FILES   := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

KEEPOUT_KINDS := "cells in the square" "routing wires on" "vias on" "special wires on" \
                 "block pins on" "cell pins on" "cell obstructions on"

.PHONY: check-final check-final-ant check-final-top check-final-bad turnaround turnaround-bad

OWN_CHECKS += check-final-ant check-final-top check-final-bad turnaround turnaround-bad

check-final: check-final-ant check-final-top turnaround

# ----------------------------------------------------------------------------
# Layout targets
# ----------------------------------------------------------------------------

check-final-ant:
	@mkdir -p $(FINAL_CHECK_DIR)
	$(OPENROAD) -python -exit scripts/check_floorplan.py --level uora_ant --odb $(FINAL_ANT) \
	  --tech-tcl $(TECH_TCL) --only $(FINAL_CHECKS_ANT) 2>&1 | tee $(FINAL_CHECK_DIR)/uora_ant.log

check-final-top:
	@mkdir -p $(FINAL_CHECK_DIR)
	$(OPENROAD) -python -exit scripts/check_floorplan.py --level uora_top --odb $(FINAL_TOP) \
	  --tech-tcl $(TECH_TCL) --only $(FINAL_CHECKS_TOP) 2>&1 | tee $(FINAL_CHECK_DIR)/uora_top.log

# The checks must reject copies of both levels with SLVT swapped in, cells
# removed, a channel widened and every kind of shape in the keep-out.
check-final-bad:
	rm -rf $(FINAL_CHECK_DIR)/bad && mkdir -p $(FINAL_CHECK_DIR)/bad
	$(OPENROAD) -python -exit $(FINAL_FAULTS) --level uora_ant --odb $(FINAL_BAD_ANT) \
	  --out $(FINAL_CHECK_DIR)/bad/uora_ant.odb > $(FINAL_CHECK_DIR)/bad/faults_ant.log 2>&1 \
	  || { tail -5 $(FINAL_CHECK_DIR)/bad/faults_ant.log; exit 1; }
	$(OPENROAD) -python -exit $(FINAL_FAULTS) --level uora_top --odb $(FINAL_BAD_TOP) \
	  --out $(FINAL_CHECK_DIR)/bad/uora_top.odb > $(FINAL_CHECK_DIR)/bad/faults_top.log 2>&1 \
	  || { tail -5 $(FINAL_CHECK_DIR)/bad/faults_top.log; exit 1; }
	@if $(OPENROAD) -python -exit scripts/check_floorplan.py --level uora_ant --odb $(FINAL_CHECK_DIR)/bad/uora_ant.odb \
	    --tech-tcl $(TECH_TCL) --only $(FINAL_CHECKS_ANT) > $(FINAL_CHECK_DIR)/bad/uora_ant.log 2>&1; then \
	  echo "check_floorplan.py passed the faulty partition"; exit 1; \
	fi
	@if $(OPENROAD) -python -exit scripts/check_floorplan.py --level uora_top --odb $(FINAL_CHECK_DIR)/bad/uora_top.odb \
	    --tech-tcl $(TECH_TCL) --only $(FINAL_CHECKS_TOP) > $(FINAL_CHECK_DIR)/bad/uora_top.log 2>&1; then \
	  echo "check_floorplan.py passed the faulty top"; exit 1; \
	fi
	grep -A 1 -e "^FAIL utilization" -e "^FAIL slvt" $(FINAL_CHECK_DIR)/bad/uora_ant.log
	@test $$(grep -c -e "^FAIL utilization" -e "^FAIL slvt" $(FINAL_CHECK_DIR)/bad/uora_ant.log) -eq 2
	grep -A 1 -e "^FAIL slvt" -e "^FAIL channels" $(FINAL_CHECK_DIR)/bad/uora_top.log
	@test $$(grep -c -e "^FAIL slvt" -e "^FAIL channels" -e "^FAIL keepout" $(FINAL_CHECK_DIR)/bad/uora_top.log) -eq 3
	@for kind in $(KEEPOUT_KINDS); do \
	  grep "^     $$kind" $(FINAL_CHECK_DIR)/bad/uora_top.log || { echo "the keep-out check missed $$kind"; exit 1; }; \
	done
	@echo "check_floorplan.py rejected both faulty levels as it should"

# ----------------------------------------------------------------------------
# Correction turnaround
# ----------------------------------------------------------------------------

# $(1) is the run folder, $(2) the RTL folder and $(3) extra run options.
# The RTL carries no timescale, so the bench's is given on the command line.
# An RTL assertion stops the run, which fails the check.
define turnaround_sim
	rm -rf $(1) && mkdir -p $(1)
	@test -n "$(TURNAROUND_FILES)" || { echo "no RTL files read from design.json"; exit 1; }
	@printf '%s\n' $(patsubst rtl/%,$(2)/%,$(TURNAROUND_FILES)) $(addprefix $(2)/,$(TURNAROUND_MODELS)) \
	  $(TURNAROUND_TB) > $(1)/files.f
	$(VERILATOR) --binary --timing -O2 -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module uora_turnaround_tb -Mdir $(1)/obj -o uora_turnaround_tb -f $(1)/files.f \
	  > $(1)/compile.log 2>&1 || { grep -m 20 "%Error" $(1)/compile.log; exit 1; }
	timeout $(TURNAROUND_TIMEOUT) $(1)/obj/uora_turnaround_tb $(3) > $(1)/sim.log 2>&1 \
	  || { tail -20 $(1)/sim.log; echo "simulation failed or ran past $(TURNAROUND_TIMEOUT) s"; exit 1; }
endef

turnaround:
	$(call turnaround_sim,$(TURNAROUND_DIR)/good,$(RTL_DIR))
	@grep -E "^(case|turnarounds|FIGURE|ERROR|TURNAROUND)" $(TURNAROUND_DIR)/good/sim.log
	@grep -qx "TURNAROUND PASS" $(TURNAROUND_DIR)/good/sim.log

# The bench must measure more than the bound once the broadcast is retimed
# through one more register. The run goes on past the RTL's own
# turnaround assertion, so that the bench's measurement is what is judged.
# A run that crashes or times out does not count as a rejection.
turnaround-bad:
	rm -rf $(TURNAROUND_DIR)/bad && mkdir -p $(TURNAROUND_DIR)/bad
	cp -r $(RTL_DIR) $(TURNAROUND_DIR)/bad/rtl
	patch --quiet -d $(TURNAROUND_DIR)/bad -p1 < $(TURNAROUND_BAD)
	$(call turnaround_sim,$(TURNAROUND_DIR)/bad/run,$(TURNAROUND_DIR)/bad/rtl,+verilator+error+limit+100000)
	@grep -E "^(turnarounds|FIGURE|TURNAROUND)" $(TURNAROUND_DIR)/bad/run/sim.log
	@if ! grep -q "^TURNAROUND FAIL" $(TURNAROUND_DIR)/bad/run/sim.log; then \
	  echo "uora_turnaround_tb passed $(TURNAROUND_BAD)"; exit 1; \
	fi
	grep -m 3 "^ERROR .* turnaround [0-9]* cycles" $(TURNAROUND_DIR)/bad/run/sim.log
	@echo "uora_turnaround_tb rejected $(TURNAROUND_BAD) as it should"

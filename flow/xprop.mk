# ============================================================================
# xprop.mk
# Four-state reset check in Icarus
# ============================================================================

XPROP_DIR     ?= $(BUILD)/xprop
XPROP_BAD     ?= tests/cases/xprop_report_count_no_reset.patch
XPROP_TIMEOUT ?= 90
IVERILOG      ?= iverilog
VVP           ?= vvp
PYTHON        ?= python3

XPROP_TB     := tests/xprop/uora_xprop_tb.sv
XPROP_MODELS := models/fakeram_256x64.sv models/fakeram7_128x64.sv
XPROP_FILES  := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: xprop xprop-bad

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# $(1) is the run folder and $(2) the RTL folder. The RTL carries no
# timescale, so the command file gives it the testbench's.
define xprop_sim
	rm -rf $(1) && mkdir -p $(1)
	@test -n "$(XPROP_FILES)" || { echo "no RTL files read from design.json"; exit 1; }
	echo "+timescale+1ns/1ps" > $(1)/files.f
	@printf '%s\n' $(patsubst rtl/%,$(2)/%,$(XPROP_FILES)) $(addprefix $(2)/,$(XPROP_MODELS)) $(XPROP_TB) >> $(1)/files.f
	$(IVERILOG) -g2012 -s uora_xprop_tb -o $(1)/xprop.vvp -c $(1)/files.f > $(1)/compile.log 2>&1 \
	  || { grep -v -e "sorry: constant selects" -e "cannot be synthesized" $(1)/compile.log | head -20; exit 1; }
	timeout $(XPROP_TIMEOUT) $(VVP) -n $(1)/xprop.vvp > $(1)/sim.log 2>&1 \
	  || { tail -20 $(1)/sim.log; echo "vvp failed or ran past $(XPROP_TIMEOUT) s"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# An RTL assertion that fires is a failure, even with every output known.
xprop:
	$(call xprop_sim,$(XPROP_DIR)/good,$(RTL_DIR))
	@grep -E "^(PASS|FAIL|XPROP) " $(XPROP_DIR)/good/sim.log || true
	@if grep -q "^ERROR" $(XPROP_DIR)/good/sim.log; then \
	  grep -m 5 -A 1 "^ERROR" $(XPROP_DIR)/good/sim.log; echo "RTL assertion failed"; exit 1; \
	fi
	@grep -qx "XPROP PASS" $(XPROP_DIR)/good/sim.log

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------

# The check must report rpt_valid unknown once the report FIFO count has no
# reset. A run that crashes or times out does not count as a rejection.
xprop-bad:
	rm -rf $(XPROP_DIR)/bad && mkdir -p $(XPROP_DIR)/bad
	cp -r $(RTL_DIR) $(XPROP_DIR)/bad/rtl
	patch --quiet -d $(XPROP_DIR)/bad -p1 < $(XPROP_BAD)
	$(call xprop_sim,$(XPROP_DIR)/bad/run,$(XPROP_DIR)/bad/rtl)
	@if ! grep -qx "XPROP FAIL.*" $(XPROP_DIR)/bad/run/sim.log; then \
	  tail -5 $(XPROP_DIR)/bad/run/sim.log; echo "uora_xprop_tb passed $(XPROP_BAD)"; exit 1; \
	fi
	grep "^FAIL rpt_valid" $(XPROP_DIR)/bad/run/sim.log
	@echo "uora_xprop_tb rejected $(XPROP_BAD) as it should"

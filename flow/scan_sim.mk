# ============================================================================
# scan_sim.mk
# Scan shift simulation of both levels
# ============================================================================

SCAN_SIM_DIR      ?= $(BUILD)/scan_sim
SCAN_ANT_NETLIST  ?= $(BUILD)/uora_ant/6_final.v
SCAN_ANT_CHAINS   ?= $(BUILD)/uora_ant/scan/chains.txt
SCAN_TOP_NETLIST  ?= $(BUILD)/uora_top/6_final.v
SCAN_TOP_CHAINS   ?= $(BUILD)/uora_top/scan/chains.txt
SCAN_BAD_NETLIST  ?= tests/cases/scan_shift_bad.v
SCAN_BAD_CHAINS   ?= tests/cases/scan_shift_bad.chains.txt
SCAN_SRAM_MODELS  ?= $(wildcard rtl/models/*.sv)
SCAN_CELL_MODELS  ?= $(PLATFORM_DIR)/verilog/stdcell
SCAN_SIM_TIMEOUT  ?= 900
PYTHON            ?= python3

SCAN_SHIFT := $(PYTHON) scripts/scan_shift.py --cell-models $(SCAN_CELL_MODELS) \
  --macro-models $(SCAN_SRAM_MODELS) --timeout $(SCAN_SIM_TIMEOUT)

OWN_CHECKS += scan-sim-ant scan-sim-top scan-sim-bad

.PHONY: scan-sim scan-sim-ant scan-sim-top scan-sim-bad

scan-sim: scan-sim-ant scan-sim-top

# ----------------------------------------------------------------------------
# Final netlists
# ----------------------------------------------------------------------------

scan-sim-ant:
	@mkdir -p $(SCAN_SIM_DIR)
	$(SCAN_SHIFT) --netlist $(SCAN_ANT_NETLIST) --chains $(SCAN_ANT_CHAINS) \
	  --out $(SCAN_SIM_DIR)/uora_ant | tee $(SCAN_SIM_DIR)/uora_ant.log

# The top's netlist holds u_ant0 to u_ant7 as instances, so the partition's
# netlist and chains come along and its 48 chains are shifted from the top.
scan-sim-top:
	@mkdir -p $(SCAN_SIM_DIR)
	$(SCAN_SHIFT) --netlist $(SCAN_TOP_NETLIST) --chains $(SCAN_TOP_CHAINS) \
	  --partition-netlist $(SCAN_ANT_NETLIST) --partition-chains $(SCAN_ANT_CHAINS) \
	  --out $(SCAN_SIM_DIR)/uora_top | tee $(SCAN_SIM_DIR)/uora_top.log

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------

# The sound chain must pass and the two broken ones fail, each for its own
# fault. A run that cannot compile or simulate does not count as a rejection.
scan-sim-bad:
	@mkdir -p $(SCAN_SIM_DIR)
	@if $(SCAN_SHIFT) --netlist $(SCAN_BAD_NETLIST) --chains $(SCAN_BAD_CHAINS) \
	    --out $(SCAN_SIM_DIR)/bad > $(SCAN_SIM_DIR)/bad.log 2>&1; then \
	  cat $(SCAN_SIM_DIR)/bad.log; echo "scan_shift.py passed $(SCAN_BAD_NETLIST)"; exit 1; \
	fi
	grep -E "^chain 0 .* PASS" $(SCAN_SIM_DIR)/bad.log
	grep -E "^chain 1 .* FAIL .* behaves as 3 stages, inverting" $(SCAN_SIM_DIR)/bad.log
	grep -E "^chain 2 .* FAIL .* behaves as 4 stages, inverting" $(SCAN_SIM_DIR)/bad.log
	grep -qx "SCAN SHIFT FAIL" $(SCAN_SIM_DIR)/bad.log
	@echo "scan_shift.py rejected $(SCAN_BAD_NETLIST) as it should"

# ============================================================================
# scan_proof.mk
# Proofs that the scan ports are quiet in function
# ============================================================================

SCAN_PROOF_DIR      ?= $(BUILD)/scan_proof
SCAN_PROOF_ANT      ?= $(BUILD)/uora_ant/6_final.v
SCAN_PROOF_TOP      ?= $(BUILD)/uora_top/6_final.v
SCAN_PROOF_BAD      ?= tests/cases/scan_port_bad.v
SCAN_PROOF_TIMEOUT  ?= 1800

SCAN_PROOF = LIBERTY="$(TECH_LIBERTY_SS)" MACROS="$(TECH_MACRO_LIBS)" \
  timeout --kill-after=30 $(SCAN_PROOF_TIMEOUT) $(YOSYS) -q -c scripts/scan_port_proof.tcl

OWN_CHECKS += scan-port-proof-ant scan-port-proof-top scan-port-proof-bad

.PHONY: scan-port-proof scan-port-proof-ant scan-port-proof-top scan-port-proof-bad

scan-port-proof: scan-port-proof-ant scan-port-proof-top

# ----------------------------------------------------------------------------
# Final netlists
# ----------------------------------------------------------------------------

scan-port-proof-ant: $(TECH_TCL)
	@mkdir -p $(SCAN_PROOF_DIR)
	NETLIST=$(SCAN_PROOF_ANT) TOP=uora_ant WORK=$(SCAN_PROOF_DIR)/uora_ant CUT=scan_in \
	  $(SCAN_PROOF) -l $(SCAN_PROOF_DIR)/uora_ant.log

# The partitions are black boxes here, covered by the proof above. Their
# scan_out pins are cut as well, and their scan_in pins are not compared.
scan-port-proof-top: $(TECH_TCL)
	@mkdir -p $(SCAN_PROOF_DIR)
	NETLIST=$(SCAN_PROOF_TOP) TOP=uora_top WORK=$(SCAN_PROOF_DIR)/uora_top ABSTRACTS=$(SCAN_PROOF_ANT) \
	  CUT="scan_in u_ant*.scan_out" IGNORED="scan_out u_ant*.scan_in" ENABLES="u_ant*.scan_en" \
	  $(SCAN_PROOF) -l $(SCAN_PROOF_DIR)/uora_top.log

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------

# The proof must fail on the flop whose SE is tied high, and on nothing
# else. A run that cannot read or prove does not count as a rejection.
scan-port-proof-bad: $(TECH_TCL)
	@mkdir -p $(SCAN_PROOF_DIR)
	@if NETLIST=$(SCAN_PROOF_BAD) TOP=scan_port_bad WORK=$(SCAN_PROOF_DIR)/bad CUT=scan_in \
	    $(SCAN_PROOF) -l $(SCAN_PROOF_DIR)/bad.log > $(SCAN_PROOF_DIR)/bad.out 2>&1; then \
	  cat $(SCAN_PROOF_DIR)/bad.out; echo "scan_port_proof.tcl passed $(SCAN_PROOF_BAD)"; exit 1; \
	fi
	grep -E "^FAIL scan_port_bad: with scan_en low, [0-9]+ signals differ in a counterexample through scan_in" $(SCAN_PROOF_DIR)/bad.out
	grep -qE "^  f1_0\.QN\.d$$" $(SCAN_PROOF_DIR)/bad.out
	@if grep -E "^  (f0_|q0_|f1_1\.QN|q1_1)" $(SCAN_PROOF_DIR)/bad.out; then \
	  echo "the sound chain or the second flop of chain 1 was reported"; exit 1; \
	fi
	@echo "scan_port_proof.tcl rejected $(SCAN_PROOF_BAD) as it should"

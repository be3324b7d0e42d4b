# ============================================================================
# formal.mk
# Equivalence proofs of the top's surviving mutants
# ============================================================================

FORMAL_DIR     ?= $(BUILD)/formal
FORMAL_TIMEOUT ?= 300
SBY            ?= sby
PYTHON         ?= python3

# Mutant 28 inverts bit 3324 of the RU table constant, last1[2] of RU 81.
# Sign-off reports it at the lookup (line 156), and the copy inverts the
# same bit where the constant is set.
MUTANT28_FIND    ?= TABLE = build();
MUTANT28_REPLACE ?= TABLE = build() ^ ((128*ENTRY_BITS)'(1) << 3324);
MUTANT28_RU      := 81

# Mutant 92 loads u_desc.a_count in every cycle. The load under taken is
# left in place and then has no effect.
MUTANT92_FIND    ?= if (taken) begin
MUTANT92_REPLACE ?= a_count <= intake[12:7];\n    if (taken) begin
MUTANT92_STEP    := 3

MUTANT_ITEMS := mutant28-proof mutant28-control mutant92-proof mutant92-control

.PHONY: mutant-proofs $(MUTANT_ITEMS)

# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------

# Every item runs, whatever the ones before it gave. An item passes when a
# proof is proved or a control fails as it should.
mutant-proofs:
	@rm -rf $(FORMAL_DIR)/results && mkdir -p $(FORMAL_DIR)/results
	@for item in $(MUTANT_ITEMS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$item > $(FORMAL_DIR)/$$item.log 2>&1; then result=PASS; else result=FAIL; fi; \
	  echo "$$result $$item, $$(( $$(date +%s) - start )) s: $$(grep -v '^make' $(FORMAL_DIR)/$$item.log | tail -n 1)" \
	    | tee $(FORMAL_DIR)/results/$$item; \
	done
	@failed=0; \
	for item in $(MUTANT_ITEMS); do \
	  if ! grep -q '^PASS' $(FORMAL_DIR)/results/$$item; then \
	    failed=$$((failed + 1)); \
	    echo "---- $$item"; tail -n 15 $(FORMAL_DIR)/$$item.log | sed 's/^/    /'; \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "MUTANT PROOFS PASS"; else echo "MUTANT PROOFS FAIL: $$failed of $(words $(MUTANT_ITEMS)) items"; exit 1; fi

# ----------------------------------------------------------------------------
# Mutant generation
# ----------------------------------------------------------------------------

# $(1) is the item folder, $(2) the RTL file and $(3) the variable prefix of
# the change. The copy is named <module>_mutant.
define make_mutant
	rm -rf $(1) && mkdir -p $(1)
	$(PYTHON) tests/formal/mutate.py --source $(RTL_DIR)/$(2) \
	  --find "$($(3)_FIND)" --replace "$($(3)_REPLACE)" --out $(1)/$(basename $(2))_mutant.sv
endef

# ----------------------------------------------------------------------------
# Mutant 28, RU table
# ----------------------------------------------------------------------------

# $(1) is the item folder and $(2) the output of the pair that must hold.
define mutant28_sat
	$(call make_mutant,$(1),top_ru_table.sv,MUTANT28)
	RTL_DIR=$(RTL_DIR) MUTANT=$(1)/top_ru_table_mutant.sv PROPERTY=$(2) \
	  timeout $(FORMAL_TIMEOUT) $(YOSYS) -q -l $(1)/yosys.log -c tests/formal/mutant28/check.tcl \
	  || { tail -20 $(1)/yosys.log; echo "yosys failed or ran past $(FORMAL_TIMEOUT) s"; exit 1; }
endef

mutant28-proof:
	$(call mutant28_sat,$(FORMAL_DIR)/$@,same_used)
	@if ! grep -q "SAT proof finished - no model found: SUCCESS" $(FORMAL_DIR)/$@/yosys.log; then \
	  grep -E "SAT proof finished|^ +\\\\ru " $(FORMAL_DIR)/$@/yosys.log || true; \
	  echo "not proved: a value that the sequencer reads differs"; exit 1; \
	fi
	@echo "proved: every value that the sequencer reads is unchanged for all 128 RU indices"

# last1 alone must differ, and only at the RU of the inverted bit.
mutant28-control:
	$(call mutant28_sat,$(FORMAL_DIR)/$@,same_last1)
	@if ! grep -q "SAT proof finished - model found: FAIL" $(FORMAL_DIR)/$@/yosys.log; then \
	  echo "last1 is unchanged for every RU index, so the mutant changes nothing"; exit 1; \
	fi
	@ru=$$(awk '$$1 == "\\ru" { print $$2 }' $(FORMAL_DIR)/$@/yosys.log); \
	if [ "$$ru" != "$(MUTANT28_RU)" ]; then \
	  echo "last1 differs at ru = $$ru, wanted $(MUTANT28_RU)"; exit 1; \
	fi; \
	echo "failed as it should: last1 differs at ru = $$ru"

# ----------------------------------------------------------------------------
# Mutant 92, descriptor intake
# ----------------------------------------------------------------------------

# $(1) is the item folder and $(2) the task. SBY exits 0 on PASS and 2 on
# FAIL, and any other code (error, unknown, time-out) fails both items.
# MAKEFLAGS is cleared because SBY parses it for a jobserver and stops on a
# command-line override that holds a quote.
define mutant92_pdr
	$(call make_mutant,$(1),top_desc.sv,MUTANT92)
	rc=0; MAKEFLAGS= RTL_DIR=$(RTL_DIR) MUTANT=$(1)/top_desc_mutant.sv \
	  timeout --kill-after=30 $(FORMAL_TIMEOUT) $(SBY) -f -d $(1)/sby tests/formal/mutant92/top_desc_pair.sby $(2) \
	  > $(1)/sby.log 2>&1 || rc=$$?; \
	grep -E "summary:|DONE" $(1)/sby.log | sed 's/^SBY *[0-9:]* //' || true; \
	echo "sby exit code $$rc" > $(1)/rc
endef

mutant92-proof:
	$(call mutant92_pdr,$(FORMAL_DIR)/$@,proof)
	@grep -qx "sby exit code 0" $(FORMAL_DIR)/$@/rc && grep -q "DONE (PASS, rc=0)" $(FORMAL_DIR)/$@/sby.log \
	  || { cat $(FORMAL_DIR)/$@/rc; echo "not proved: SBY ended $$(grep -o 'DONE (.*)' $(FORMAL_DIR)/$@/sby.log || echo 'without a verdict')"; exit 1; }
	@echo "proved: every output of u_desc is equal at every step from a zero start, with reset_sync"

# The shortest trace releases the early reset while the logic's reset still
# holds taken clear, takes a descriptor, and shows the mutant's a_count at
# step 3.
mutant92-control:
	$(call mutant92_pdr,$(FORMAL_DIR)/$@,control)
	@grep -qx "sby exit code 2" $(FORMAL_DIR)/$@/rc && grep -q "DONE (FAIL, rc=2)" $(FORMAL_DIR)/$@/sby.log \
	  || { cat $(FORMAL_DIR)/$@/rc; echo "no counterexample: SBY ended $$(grep -o 'DONE (.*)' $(FORMAL_DIR)/$@/sby.log || echo 'without a verdict')"; exit 1; }
	@step=$$(sed -n 's/.*summary: *failed assertion .* step \([0-9]*\)$$/\1/p' $(FORMAL_DIR)/$@/sby.log | head -n 1); \
	if [ "$$step" != "$(MUTANT92_STEP)" ]; then \
	  echo "counterexample at step '$$step', wanted $(MUTANT92_STEP)"; exit 1; \
	fi; \
	echo "failed as it should: with free resets the outputs differ at step $$step"

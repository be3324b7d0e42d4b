# ============================================================================
# checks.mk
# Continuous integration checks
# ============================================================================

CHECK_DIR     ?= $(BUILD)/checks
SIGNOFF       ?= signoff
PYTHON        ?= python3

SIGNOFF_ONLY  ?= lock,design,bench,coverage,mutants

PLACE_ANT     ?= place-ant
PLACED_ANT    ?= $(BUILD)/uora_ant/3_place.odb
ANT_LOGS      ?= $(BUILD)/uora_ant/logs/2_floorplan.log $(BUILD)/uora_ant/logs/3_place.log
CHAINS_ANT    ?= $(BUILD)/uora_ant/scan/chains.txt
SYNTH_TOP     ?= $(BUILD)/uora_top/synth/synth.v

# Two lanes run side by side: the partition's flow with the checks on its
# placed database, and the checks that need only the sources or a netlist.
CI_PLACE_LANE  := ci-place-ant ci-check-place ci-check-place-bad ci-floorplan ci-early-ant
CI_SOURCE_LANE := ci-model ci-xprop ci-xprop-bad ci-mutant-proofs ci-scan-sim-bad ci-scan-port-proof-bad ci-floorplan-bad ci-signoff-ant ci-signoff-top ci-synth-top ci-early-top
CI_STEPS       := $(CI_PLACE_LANE) $(CI_SOURCE_LANE)

.PHONY: ci ci-lane $(CI_STEPS) check-place-bad check-floorplan-bad

# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------

# Every step runs, whatever the ones before it gave, and leaves its log under
# $(CHECK_DIR). A step whose inputs failed to build fails too. The kit set-up
# is built first, since both lanes need it.
ci:
	@rm -rf $(CHECK_DIR)/results && mkdir -p $(CHECK_DIR)/results
	@$(MAKE) --no-print-directory tech > $(CHECK_DIR)/tech.log 2>&1 || tail -n 25 $(CHECK_DIR)/tech.log
	@$(MAKE) --no-print-directory ci-lane STEPS="$(CI_PLACE_LANE)" & \
	$(MAKE) --no-print-directory ci-lane STEPS="$(CI_SOURCE_LANE)" & \
	wait
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if grep -q '^PASS' $(CHECK_DIR)/results/$$step 2> /dev/null; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "---- $$step"; tail -n 25 $(CHECK_DIR)/$$step.log 2> /dev/null | sed 's/^/    /'; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-lane:
	@for step in $(STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(CHECK_DIR)/$$step.log 2>&1; then result=PASS; else result=FAIL; fi; \
	  echo "$$result $$step, $$(( $$(date +%s) - start )) s" | tee $(CHECK_DIR)/results/$$step; \
	done

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

ci-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

ci-xprop:
	$(MAKE) --no-print-directory xprop

ci-xprop-bad:
	$(MAKE) --no-print-directory xprop-bad

ci-mutant-proofs:
	$(MAKE) --no-print-directory mutant-proofs

ci-scan-sim-bad:
	$(MAKE) --no-print-directory scan-sim-bad

ci-scan-port-proof-bad:
	$(MAKE) --no-print-directory scan-port-proof-bad

# ----------------------------------------------------------------------------
# Sign-off on the sources
# ----------------------------------------------------------------------------

ci-signoff-ant:
	$(SIGNOFF) run signoff/uora_ant.toml --only $(SIGNOFF_ONLY) -j $(THREADS) --out $(CHECK_DIR)/signoff_ant

ci-signoff-top:
	$(SIGNOFF) run signoff/uora_top.toml --only $(SIGNOFF_ONLY) -j $(THREADS) --out $(CHECK_DIR)/signoff_top

# ----------------------------------------------------------------------------
# Partition through global placement
# ----------------------------------------------------------------------------

# CI judges the flow through global placement, so the placement's timing
# repair, which took most of its 35 minutes, is left out.
ci-place-ant:
	$(MAKE) --no-print-directory $(PLACE_ANT) PLACE_REPAIR=0

ci-check-place:
	BLOCK=uora_ant DATABASE=$(PLACED_ANT) CHECK_DIR=$(CHECK_DIR) FLOW_LOGS="$(ANT_LOGS)" \
	  TECH_DIR=$(TECH_DIR) $(OPENROAD) -no_splash -exit -threads $(THREADS) scripts/check_place.tcl

# The placement check must reject constraints that name a missing port and
# leave the outputs unconstrained.
ci-check-place-bad: check-place-bad

check-place-bad:
	@mkdir -p $(CHECK_DIR)/bad
	@if BLOCK=uora_ant DATABASE=$(PLACED_ANT) CHECK_DIR=$(CHECK_DIR)/bad FLOW_LOGS= TECH_DIR=$(TECH_DIR) \
	    SDC=tests/cases/uora_ant_unmatched.sdc $(OPENROAD) -no_splash -exit -threads $(THREADS) \
	    scripts/check_place.tcl > $(CHECK_DIR)/place_bad.log 2>&1; then \
	  echo "check_place.tcl passed constraints that match nothing"; exit 1; \
	fi
	grep -q "^FAIL sdc" $(CHECK_DIR)/place_bad.log
	grep -q "^FAIL constrained" $(CHECK_DIR)/place_bad.log
	@echo "check_place.tcl rejected tests/cases/uora_ant_unmatched.sdc as it should"

ci-floorplan:
	$(OPENROAD) -python -exit scripts/check_floorplan.py --level uora_ant --odb $(PLACED_ANT) \
	  --tech-tcl $(TECH_TCL) --chains $(CHAINS_ANT)

# The floorplan check must reject a partition with a pin on its south edge.
ci-floorplan-bad: check-floorplan-bad

check-floorplan-bad:
	@mkdir -p $(CHECK_DIR)
	@if $(OPENROAD) -python -exit scripts/check_floorplan.py --level uora_ant \
	    --def tests/cases/floorplan_pin_south.def --only pins > $(CHECK_DIR)/floorplan_bad.log 2>&1; then \
	  echo "check_floorplan.py passed a pin on the wrong edge"; exit 1; \
	fi
	grep -q "^FAIL pins" $(CHECK_DIR)/floorplan_bad.log
	grep -q "sum_valid on south, wanted north" $(CHECK_DIR)/floorplan_bad.log
	@echo "check_floorplan.py rejected tests/cases/floorplan_pin_south.def as it should"

# ----------------------------------------------------------------------------
# Early sign-off
# ----------------------------------------------------------------------------

ci-early-ant:
	$(SIGNOFF) run signoff/uora_ant.toml --early $(PLACED_ANT) -j $(THREADS) --out $(CHECK_DIR)/early_ant

ci-synth-top:
	$(MAKE) --no-print-directory synth-top

ci-early-top:
	$(SIGNOFF) run signoff/uora_top.toml --early $(SYNTH_TOP) -j $(THREADS) --out $(CHECK_DIR)/early_top

# ============================================================================
# signoff.mk
# Full rebuild to GDS, sign-off and own checks
# ============================================================================

SIGNOFF_DIR ?= $(BUILD)/signoff
RESULT_DIR  := $(SIGNOFF_DIR)/results

# The top's run reads the partition's verdict from its default folder, so
# both levels run there and in this order.
SIGNOFF_STEPS = signoff-ant signoff-top $(OWN_CHECKS) views

.PHONY: signoff signoff-ant signoff-top signoff-steps

# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------

# Every step runs, whatever the ones before it gave, so that one make
# signoff lists every miss. A step whose inputs fail to build fails too.
signoff:
	@rm -rf $(RESULT_DIR) && mkdir -p $(RESULT_DIR)
	@for step in $(SIGNOFF_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(RESULT_DIR)/$$step.log 2>&1; then result=PASS; else result=FAIL; fi; \
	  echo "$$result $$step, $$(( $$(date +%s) - start )) s" | tee $(RESULT_DIR)/$$step; \
	done
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if grep -q '^PASS' $(RESULT_DIR)/$$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	grep -h 'SIGNOFF ' $(RESULT_DIR)/signoff-*.log || true; \
	echo "make signoff: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------

# An OPEN verdict exits 0 with every miss on the pending list, and FAIL
# exits 1, so the step's result is the command's own.
signoff-ant: $(BUILD)/uora_ant/6_final.gds views-ant
	$(SIGNOFF) run signoff/uora_ant.toml -j $(THREADS) --out $(SIGNOFF_DIR)/uora_ant

signoff-top: $(BUILD)/uora_top/6_final.gds views-ant
	$(SIGNOFF) run signoff/uora_top.toml -j $(THREADS) --out $(SIGNOFF_DIR)/uora_top

# ============================================================================
# correlation.mk
# Flat timing and correlation checks after sign-off
# ============================================================================

SIGNOFF_OUT     ?= $(BUILD)/signoff
ANT_OUT         ?= $(SIGNOFF_OUT)/uora_ant
TOP_OUT         ?= $(SIGNOFF_OUT)/uora_top
FLAT_DIR        ?= $(BUILD)/flat
CORRELATION_DIR ?= $(BUILD)/correlation
PYTHON          ?= python3

FLAT_MODES      ?= func shift
FLAT_CORNERS    ?= SS FF
ANT_INSTANCES   ?= u_ant0 u_ant1 u_ant2 u_ant3 u_ant4 u_ant5 u_ant6 u_ant7
ANT_NETLIST     ?= $(ANT_OUT)/layout/final.v
TOP_NETLIST     ?= $(TOP_OUT)/layout/final.v

# A SPEF path holds CORNER where the corner's name goes
ANT_SPEF        ?= $(ANT_OUT)/parasitics/CORNER.spef
TOP_SPEF        ?= $(TOP_OUT)/parasitics/CORNER.spef

ANT_ROUTED      ?= $(BUILD)/uora_ant/6_final.odb
TOP_ROUTED      ?= $(BUILD)/uora_top/6_final.odb
MARGIN_STAGES   ?= 3_place margin_place 4_cts margin_cts 5_1_grt margin_grt
MARGIN_COUNT    ?= 1000
SETUP_uora_ant  ?= flow/uora_ant/setup.tcl
SETUP_uora_top  ?= flow/uora_top/setup.tcl

OWN_CHECKS += flat-timing flat-timing-bad correlate-ant correlate-top correlate-bad

.PHONY: flat-timing flat-timing-bad correlate-ant correlate-top correlate-bad \
        correlate-rc-bad correlate-margins-bad layer-rc-fit-ant layer-rc-fit-top

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# $(1) corner, $(2) partition SPEF, $(3) output folder
define flat_stitch
$(PYTHON) scripts/stitch_spef.py --top $(subst CORNER,$(1),$(TOP_SPEF)) --partition $(2) \
  --instances $(ANT_INSTANCES) --out $(3)/$(1).spef
endef

# $(1) mode, $(2) corner, $(3) output folder
define flat_run
MODE=$(1) CORNER=$(2) OUT_DIR=$(3) TECH_TCL=$(TECH_TCL) TOP=uora_top PARTITION=uora_ant \
  INSTANCES="$(ANT_INSTANCES)" PARTITION_NETLIST=$(ANT_NETLIST) TOP_NETLIST=$(TOP_NETLIST) \
  SPEF=$(3)/$(2).spef SDC=$(TOP_VIEWS)/uora_top.$(1).sdc PARTITION_SDC=constraints/uora_ant.$(1).sdc \
  $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl
endef

# Every mode and corner runs, and the target fails after the last if any
# of them failed. The joined SPEF of a corner serves both modes.
# The top's constraints come with their port budgets resolved on the top
# alone, because in the flat netlist the partitions' registers would move
# the mean clock arrival that the budgets count from (by 15.1 ps at SS in
# r11).
flat-timing: $(TECH_TCL) $(foreach mode,$(FLAT_MODES),$(TOP_VIEWS)/uora_top.$(mode).sdc)
	@mkdir -p $(FLAT_DIR)
	@failed=0; \
	for corner in $(FLAT_CORNERS); do \
	  spef=$$(echo $(ANT_SPEF) | sed "s/CORNER/$$corner/"); \
	  if ! $(call flat_stitch,$$corner,$$spef,$(FLAT_DIR)) > $(FLAT_DIR)/$$corner.stitch.log 2>&1; then \
	    failed=1; tail -n 3 $(FLAT_DIR)/$$corner.stitch.log; continue; \
	  fi; \
	  for mode in $(FLAT_MODES); do \
	    if ! $(call flat_run,$$mode,$$corner,$(FLAT_DIR)) > $(FLAT_DIR)/$$mode.$$corner.log 2>&1; then \
	      failed=1; \
	      grep -q '^FAIL' $(FLAT_DIR)/$$mode.$$corner.log || tail -n 5 $(FLAT_DIR)/$$mode.$$corner.log; \
	    fi; \
	    grep -h '^flat \|^FAIL\|^PASS' $(FLAT_DIR)/$$mode.$$corner.log || true; \
	  done; \
	done; \
	exit $$failed

# A partition SPEF that annotates one net must be refused.
flat-timing-bad: $(TECH_TCL) $(TOP_VIEWS)/uora_top.func.sdc
	@mkdir -p $(FLAT_DIR)/bad
	$(call flat_stitch,SS,tests/cases/uora_ant_partial.spef,$(FLAT_DIR)/bad) > $(FLAT_DIR)/bad/SS.stitch.log
	@if $(call flat_run,func,SS,$(FLAT_DIR)/bad) > $(FLAT_DIR)/bad/func.SS.log 2>&1; then \
	  echo "flat_timing.tcl passed a partition SPEF with one net"; exit 1; \
	fi
	grep -q "^FAIL flat func SS: [0-9]* drivers without parasitics" $(FLAT_DIR)/bad/func.SS.log
	@echo "flat_timing.tcl rejected tests/cases/uora_ant_partial.spef as it should"

# ----------------------------------------------------------------------------
# Correlation
# ----------------------------------------------------------------------------

# $(1) level, $(2) routed database, $(3) layer table, $(4) output folder
define rc_run
$(OPENROAD) -python -exit -threads $(THREADS) scripts/correlate_rc.py --level $(1) --odb $(2) \
  --tech-tcl $(TECH_TCL) $(if $(3),--table $(3)) --spef $(4)/extracted.spef --report $(4)/rc.rpt
endef

# $(1) level, $(2) signoff output, $(3) stage reports, $(4) stages, $(5) count, $(6) Liberty
# views of the hardened blocks at SS, $(7) output folder
define margin_run
BLOCK=$(1) CORNER=SS OUT_DIR=$(7) TECH_TCL=$(TECH_TCL) STAGES="$(4)" COUNT=$(5) \
  REPORTS=$(3) SETUP=$(SETUP_$(1)) BLOCK_LIBS="$(6)" \
  NETLIST=$(2)/layout/final.v SPEF=$(2)/parasitics/SS.spef SDC=constraints/$(1).func.sdc \
  $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/correlate_margins.tcl
endef

# $(1) level, $(2) routed database, $(3) signoff output, $(4) Liberty views of the
# hardened blocks at SS
define correlate_rules
correlate-$(patsubst uora_%,%,$(1)): $(TECH_TCL)
	@mkdir -p $(CORRELATION_DIR)/$(1)
	@failed=0; \
	$(call rc_run,$(1),$(2),flow/$(1)/layer_rc.tcl,$(CORRELATION_DIR)/$(1)) \
	  > $(CORRELATION_DIR)/$(1)/rc.log 2>&1 || failed=1; \
	grep -v '^\[' $(CORRELATION_DIR)/$(1)/rc.log | tail -n 20; \
	$(call margin_run,$(1),$(3),$(BUILD)/$(1)/reports,$(MARGIN_STAGES),$(MARGIN_COUNT),$(4),$(CORRELATION_DIR)/$(1)) \
	  > $(CORRELATION_DIR)/$(1)/margins.log 2>&1 || failed=1; \
	tail -n 8 $(CORRELATION_DIR)/$(1)/margins.log; \
	exit $$$$failed
endef

$(eval $(call correlate_rules,uora_ant,$(ANT_ROUTED),$(ANT_OUT),none))
$(eval $(call correlate_rules,uora_top,$(TOP_ROUTED),$(TOP_OUT),$(ANT_VIEWS)/uora_ant_slow.lib))

# Each block's fitted layer table comes from its own routed runs, since
# the neighbours of its wires, and so their capacitance, differ by level.
# The tables are committed with the generator. Earlier runs join the fit
# as database:SPEF pairs in LAYER_FIT_MORE, each SPEF from this script, and
# LAYER_FIT_RUNS names every run, this build's first.
LAYER_FIT_MORE ?=
LAYER_FIT_RUNS ?=

# $(1) level, $(2) routed database
define fit_rules
layer-rc-fit-$(patsubst uora_%,%,$(1)): $(TECH_TCL)
	@mkdir -p $(CORRELATION_DIR)/fit_$(1)
	$(OPENROAD) -python -exit -threads $(THREADS) scripts/correlate_rc.py --level $(1) \
	  --odb $(2) --tech-tcl $(TECH_TCL) --spef $(CORRELATION_DIR)/fit_$(1)/extracted.spef \
	  $(foreach pair,$(LAYER_FIT_MORE),--odb $(word 1,$(subst :, ,$(pair))) --spef $(word 2,$(subst :, ,$(pair)))) \
	  $(addprefix --run ,$(LAYER_FIT_RUNS)) \
	  --report $(CORRELATION_DIR)/fit_$(1)/rc.rpt --fit flow/$(1)/layer_rc.tcl
endef

$(eval $(call fit_rules,uora_ant,$(ANT_ROUTED)))
$(eval $(call fit_rules,uora_top,$(TOP_ROUTED)))

correlate-bad: correlate-rc-bad correlate-margins-bad

# Layer values at twice the kit's must miss the extraction.
correlate-rc-bad: $(TECH_TCL)
	@mkdir -p $(CORRELATION_DIR)/bad
	@if $(call rc_run,uora_ant,$(ANT_ROUTED),tests/cases/layer_rc_doubled.tcl,$(CORRELATION_DIR)/bad) \
	    > $(CORRELATION_DIR)/bad/rc.log 2>&1; then \
	  echo "correlate_rc.py passed tests/cases/layer_rc_doubled.tcl"; exit 1; \
	fi
	grep -q "^FAIL rc uora_ant: M[2-6] [RC]: median error" $(CORRELATION_DIR)/bad/rc.log
	@echo "correlate_rc.py rejected tests/cases/layer_rc_doubled.tcl as it should"

# Placement slack of a full period at the partition's outputs must exceed
# any margin once extracted, and a stage list cut off after its four worst
# ends leaves the worst extracted ends undecided.
correlate-margins-bad: $(TECH_TCL)
	@mkdir -p $(CORRELATION_DIR)/bad
	@if $(call margin_run,uora_ant,$(ANT_OUT),tests/cases/optimistic_endpoints,3_place margin_place,4,none,$(CORRELATION_DIR)/bad) \
	    > $(CORRELATION_DIR)/bad/margins.log 2>&1; then \
	  echo "correlate_margins.tcl passed tests/cases/optimistic_endpoints"; exit 1; \
	fi
	grep -q "^FAIL margins uora_ant: 3_place: [0-9]* endpoints lose more than" $(CORRELATION_DIR)/bad/margins.log
	@echo "correlate_margins.tcl rejected tests/cases/optimistic_endpoints as it should"
	@if $(call margin_run,uora_ant,$(ANT_OUT),tests/cases/truncated_endpoints,3_place margin_place,4,none,$(CORRELATION_DIR)/bad) \
	    > $(CORRELATION_DIR)/bad/truncated.log 2>&1; then \
	  echo "correlate_margins.tcl passed tests/cases/truncated_endpoints"; exit 1; \
	fi
	grep -q "^FAIL margins uora_ant: 3_place: [0-9]* endpoints are .* not listed at the stage" $(CORRELATION_DIR)/bad/truncated.log
	@echo "correlate_margins.tcl rejected tests/cases/truncated_endpoints as it should"

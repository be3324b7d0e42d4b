# ============================================================================
# handoff.mk
# Hand-off views of both levels for chip integration
# ============================================================================

# make views builds, from the final databases, for each level:
#   build/handoff/<block>/<block>.gds          layout
#   build/handoff/<block>/<block>.lef          abstract
#   build/handoff/<block>/<block>_<corner>.lib timing model, slow, typical, fast
#   build/handoff/<block>/<block>.v            final netlist
#   build/handoff/<block>/<block>_<corner>.spef parasitics, slow, typical, fast
#   build/handoff/<block>/<block>.<mode>.sdc   constraints, func and shift, port
#                                              budgets resolved
#   build/handoff/<block>/MANIFEST             file list with SHA-256
# The kit has one extraction rule set, so the three SPEF files carry the same
# parasitics under each corner's name. Views are built, never committed.

HANDOFF_DIR  := $(BUILD)/handoff
VIEW_CORNERS := slow typical fast

.PHONY: views views-top handoff-uora_ant handoff-uora_top

views: handoff-uora_ant handoff-uora_top

views-top: $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/uora_top_$(corner).lib)

# One corner a session, see flow/stages/views.tcl. The top reads the
# partition's view of the same corner.
$(TOP_VIEWS)/uora_top_%.lib: $(BUILD)/uora_top/6_final.odb $(ANT_VIEWS)/uora_ant_%.lib flow/stages/views.tcl
	$(call run_stage,uora_top,views,views_$*,VIEW_CORNER=$* VIEW_LIBS=$(ANT_VIEWS)/uora_ant_$*.lib)

$(TOP_VIEWS)/uora_top.lef: $(TOP_VIEWS)/uora_top_slow.lib

# Constraints of each mode with resolved port budgets
$(ANT_VIEWS)/uora_ant.%.sdc: $(BUILD)/uora_ant/6_final.odb constraints/uora_ant.%.sdc flow/stages/mode_sdc.tcl
	$(call run_stage,uora_ant,mode_sdc,views_$*_sdc,VIEW_MODE=$*)

$(TOP_VIEWS)/uora_top.%.sdc: $(BUILD)/uora_top/6_final.odb $(ANT_LIBS) constraints/uora_top.%.sdc flow/stages/mode_sdc.tcl
	$(call run_stage,uora_top,mode_sdc,views_$*_sdc,VIEW_MODE=$* $(TOP_ENV))

# $(1) block, $(2) the block's views folder
define handoff_rules
handoff-$(1): $(foreach corner,$(VIEW_CORNERS),$(2)/$(1)_$(corner).lib) $(2)/$(1).lef \
    $(BUILD)/$(1)/6_final.gds $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/6_final.spef \
    $(2)/$(1).func.sdc $(2)/$(1).shift.sdc
	rm -rf $(HANDOFF_DIR)/$(1) && mkdir -p $(HANDOFF_DIR)/$(1)
	cp $(BUILD)/$(1)/6_final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(2)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).lef
	cp $(BUILD)/$(1)/6_final.v $(HANDOFF_DIR)/$(1)/$(1).v
	for corner in $(VIEW_CORNERS); do \
	  cp $(2)/$(1)_$$$$corner.lib $(HANDOFF_DIR)/$(1)/$(1)_$$$$corner.lib || exit 1; \
	  cp $(BUILD)/$(1)/6_final.spef $(HANDOFF_DIR)/$(1)/$(1)_$$$$corner.spef || exit 1; \
	done
	cp $(2)/$(1).func.sdc $(2)/$(1).shift.sdc $(HANDOFF_DIR)/$(1)/
	cd $(HANDOFF_DIR)/$(1) && for file in *; do \
	  [ -s "$$$$file" ] || { echo "handoff $(1): $$$$file is empty"; exit 1; }; \
	done && sha256sum * > MANIFEST
	@echo "handoff $(1): $$$$(wc -l < $(HANDOFF_DIR)/$(1)/MANIFEST) views in $(HANDOFF_DIR)/$(1)"
endef

$(eval $(call handoff_rules,uora_ant,$(ANT_VIEWS)))
$(eval $(call handoff_rules,uora_top,$(TOP_VIEWS)))

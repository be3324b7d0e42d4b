# ============================================================================
# stages.mk
# Floorplan, placement and clock tree stages per block
# ============================================================================

STAGE_LIBS := flow/lib/physical.tcl flow/lib/tech.tcl $(TECH_TCL)

# Timing repair at placement, 0 in CI only
PLACE_REPAIR ?= 1
SCAN_FILES := $(sort $(wildcard flow/scan/*.tcl))

# The routed partition's views stand in for u_ant0 to u_ant7 at the top.
ANT_VIEWS    := $(BUILD)/uora_ant/views
TOP_VIEWS    := $(BUILD)/uora_top/views
ANT_ABSTRACT := $(ANT_VIEWS)/uora_ant.lef
ANT_LIBS     := $(ANT_VIEWS)/uora_ant_slow.lib $(ANT_VIEWS)/uora_ant_fast.lib
ANT_GDS      := $(ANT_VIEWS)/uora_ant.gds
ANT_LATENCY  := $(ANT_VIEWS)/uora_ant_slow.latency
TOP_ENV      := BLOCK_LEFS=$(ANT_ABSTRACT) BLOCK_LIBS="SS $(word 1,$(ANT_LIBS)) FF $(word 2,$(ANT_LIBS))" \
                BLOCK_LATENCY=$(ANT_LATENCY)

.PHONY: floorplan-ant place-ant cts-ant grt-ant route-ant eco-ant trim-ant final-ant gds-ant views-ant
.PHONY: floorplan-top place-top cts-top grt-top route-top eco-top trim-top final-top gds-top

floorplan-ant: $(BUILD)/uora_ant/2_floorplan.odb
place-ant:     $(BUILD)/uora_ant/3_place.odb
cts-ant:       $(BUILD)/uora_ant/4_cts.odb
grt-ant:       $(BUILD)/uora_ant/5_1_grt.odb
route-ant:     $(BUILD)/uora_ant/5_2_route.odb
eco-ant:       $(BUILD)/uora_ant/5_3_eco.odb
trim-ant:      $(BUILD)/uora_ant/5_4_trim.odb
final-ant:     $(BUILD)/uora_ant/6_final.odb
gds-ant:       $(BUILD)/uora_ant/6_final.gds
views-ant:     $(ANT_LIBS) $(ANT_VIEWS)/uora_ant_typical.lib $(ANT_GDS)
floorplan-top: $(BUILD)/uora_top/2_floorplan.odb
place-top:     $(BUILD)/uora_top/3_place.odb
cts-top:       $(BUILD)/uora_top/4_cts.odb
grt-top:       $(BUILD)/uora_top/5_1_grt.odb
route-top:     $(BUILD)/uora_top/5_2_route.odb
eco-top:       $(BUILD)/uora_top/5_3_eco.odb
trim-top:      $(BUILD)/uora_top/5_4_trim.odb
final-top:     $(BUILD)/uora_top/6_final.odb
gds-top:       $(BUILD)/uora_top/6_final.gds

# ----------------------------------------------------------------------------
# Stage recipe
# ----------------------------------------------------------------------------

# $(1) block, $(2) stage script, $(3) log name, $(4) extra environment
define run_stage
	mkdir -p $(BUILD)/$(1)/logs
	BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) TECH_TCL=$(TECH_TCL) QT_QPA_PLATFORM=offscreen $(4) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/stages/$(2).tcl \
	  > $(BUILD)/$(1)/logs/$(3).log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/$(3).log; exit 1; }
	@grep -h '^$(3):' $(BUILD)/$(1)/logs/$(3).log || true
endef

# A picture is no check, so a failed one leaves the stage's database
# standing and only says so.
# $(1) block, $(2) stage
define run_image
	BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) TECH_TCL=$(TECH_TCL) STAGE=$(2) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/stages/image.tcl \
	  > $(BUILD)/$(1)/logs/$(2).image.log 2>&1 || echo "$(2): layout image failed, see $(BUILD)/$(1)/logs/$(2).image.log"
endef

# ----------------------------------------------------------------------------
# Stages of one block
# ----------------------------------------------------------------------------

# $(1) block, $(2) extra inputs of every stage (the hardened blocks' views,
# which every stage reads), $(3) extra environment, $(4) and $(5) the blocks'
# GDS and LEF for the stream, $(6) extra clock-tree inputs
define stage_rules
$(BUILD)/$(1)/floorplan.sha: FORCE $(BUILD)/$(1)/$(SYNTH_NAME)/synth.v $(2) | $(TECH_TCL)
	@$(STAMP) $$@ BLOCK=$(1) -- $(BUILD)/$(1)/$(SYNTH_NAME)/synth.v $(2) constraints/$(1).func.sdc \
	  flow/stages/floorplan.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl \
	  $(STAGE_LIBS) flow/$(1)/layer_rc.tcl $(SCAN_FILES)

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/floorplan.sha
	$(call run_stage,$(1),floorplan,2_floorplan,NETLIST=$(BUILD)/$(1)/$(SYNTH_NAME)/synth.v $(3))

$(BUILD)/$(1)/place.sha: FORCE $(BUILD)/$(1)/2_floorplan.odb $(2)
	@$(STAMP) $$@ BLOCK=$(1) PLACE_REPAIR=$(PLACE_REPAIR) -- $(2) $(BUILD)/$(1)/2_floorplan.odb constraints/$(1).func.sdc \
	  $(BUILD)/$(1)/$(SYNTH_NAME)/synchronizers.txt flow/stages/place.tcl flow/$(1)/setup.tcl \
	  $(STAGE_LIBS) flow/$(1)/layer_rc.tcl $(SCAN_FILES)

$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/place.sha
	$(call run_stage,$(1),place,3_place,NETLIST=$(BUILD)/$(1)/$(SYNTH_NAME)/synth.v PLACE_REPAIR=$(PLACE_REPAIR) $(3))
	$(call run_image,$(1),3_place)

$(BUILD)/$(1)/cts.sha: FORCE $(BUILD)/$(1)/3_place.odb $(2) $(6)
	@$(STAMP) $$@ BLOCK=$(1) -- $(2) $(BUILD)/$(1)/3_place.odb constraints/$(1).func.sdc \
	  flow/stages/cts.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl $(wildcard flow/$(1)/balance.tcl) \
	  $(STAGE_LIBS) flow/$(1)/layer_rc.tcl $(6)

$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/cts.sha
	$(call run_stage,$(1),cts,4_cts,$(3))
	$(call run_image,$(1),4_cts)

$(BUILD)/$(1)/grt.sha: FORCE $(BUILD)/$(1)/4_cts.odb $(2)
	@$(STAMP) $$@ BLOCK=$(1) -- $(2) $(BUILD)/$(1)/4_cts.odb constraints/$(1).func.sdc \
	  flow/stages/grt.tcl flow/$(1)/setup.tcl $(wildcard flow/$(1)/balance.tcl) $(STAGE_LIBS) \
	  flow/$(1)/layer_rc.tcl

$(BUILD)/$(1)/5_1_grt.odb: $(BUILD)/$(1)/grt.sha
	$(call run_stage,$(1),grt,5_1_grt,$(3))

$(BUILD)/$(1)/route.sha: FORCE $(BUILD)/$(1)/5_1_grt.odb $(2)
	@$(STAMP) $$@ BLOCK=$(1) -- $(2) $(BUILD)/$(1)/5_1_grt.odb constraints/$(1).func.sdc \
	  flow/stages/route.tcl flow/$(1)/setup.tcl $(STAGE_LIBS) flow/$(1)/layer_rc.tcl

$(BUILD)/$(1)/5_2_route.odb: $(BUILD)/$(1)/route.sha
	$(call run_stage,$(1),route,5_2_route,$(3))

# The ECO extracts in a session of its own, see flow/stages/eco.tcl
$(BUILD)/$(1)/eco.sha: FORCE $(BUILD)/$(1)/5_2_route.odb $(2)
	@$(STAMP) $$@ BLOCK=$(1) -- $(2) $(BUILD)/$(1)/5_2_route.odb constraints/$(1).func.sdc \
	  flow/stages/eco.tcl flow/$(1)/setup.tcl flow/$(1)/eco.tcl $(STAGE_LIBS) flow/$(1)/layer_rc.tcl

$(BUILD)/$(1)/5_3_eco.odb: $(BUILD)/$(1)/eco.sha
	$(call run_stage,$(1),eco,5_3_eco_extract,ECO_PHASE=extract $(3))
	$(call run_stage,$(1),eco,5_3_eco,ECO_PHASE=repair $(3))

# The trim extracts in a session of its own, see flow/stages/trim.tcl
$(BUILD)/$(1)/trim.sha: FORCE $(BUILD)/$(1)/5_3_eco.odb $(2)
	@$(STAMP) $$@ BLOCK=$(1) -- $(2) $(BUILD)/$(1)/5_3_eco.odb constraints/$(1).func.sdc \
	  flow/stages/trim.tcl flow/$(1)/setup.tcl flow/$(1)/eco.tcl $(STAGE_LIBS) flow/$(1)/layer_rc.tcl

$(BUILD)/$(1)/5_4_trim.odb: $(BUILD)/$(1)/trim.sha
	$(call run_stage,$(1),trim,5_4_trim_extract,TRIM_PHASE=extract $(3))
	$(call run_stage,$(1),trim,5_4_trim,TRIM_PHASE=trim $(3))

$(BUILD)/$(1)/final.sha: FORCE $(BUILD)/$(1)/5_4_trim.odb $(2)
	@$(STAMP) $$@ BLOCK=$(1) -- $(2) $(BUILD)/$(1)/5_4_trim.odb constraints/$(1).func.sdc \
	  flow/stages/finish.tcl flow/$(1)/setup.tcl $(STAGE_LIBS) flow/$(1)/layer_rc.tcl

$(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/6_final.spef &: $(BUILD)/$(1)/final.sha
	$(call run_stage,$(1),finish,6_final,$(3))
	$(call run_image,$(1),6_final)

$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.def flow/stages/stream.py $(4)
	$(PYTHON_EXE) flow/stages/stream.py --def $$< --top $(1) --out $$@ --tech $(TECH_KLAYOUT) \
	  $$(addprefix --lef ,$(TECH_LEFS) $(5)) $$(addprefix --gds ,$(TECH_GDS) $(4)) \
	  --allow-empty 'fakeram.*' > $(BUILD)/$(1)/logs/6_final.stream.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/6_final.stream.log; exit 1; }
	@tail -1 $(BUILD)/$(1)/logs/6_final.stream.log
endef

$(eval $(call stage_rules,uora_ant,,,,,))
$(eval $(call stage_rules,uora_top,$(ANT_ABSTRACT) $(ANT_LIBS),$(TOP_ENV),$(ANT_GDS),$(ANT_ABSTRACT),$(ANT_LATENCY)))

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# One corner a session, see flow/stages/views.tcl
$(ANT_VIEWS)/uora_ant_%.lib: $(BUILD)/uora_ant/6_final.odb flow/stages/views.tcl
	$(call run_stage,uora_ant,views,views_$*,VIEW_CORNER=$*)

$(ANT_ABSTRACT) $(ANT_LATENCY): $(ANT_VIEWS)/uora_ant_slow.lib

$(ANT_GDS): $(BUILD)/uora_ant/6_final.gds
	cp $< $@

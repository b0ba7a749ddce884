# ----------------------------------------------------------------------------
# stage.mk : SRAM stage at the end of each product's chain
# ----------------------------------------------------------------------------

# The stage starts from a released final database, the flow's (STAGE_FROM =
# base) or the timing ECO's (eco), and keeps its results, proof and reports
# under the product's build folder. It is timed on the project's SRAM views.
# On an ECO's database the clock tree stays as it is.
STAGE_FROM          ?= base
STAGE_SETUP_MARGIN  ?= 0.05
STAGE_HOLD_MARGIN   ?= 0.05
STAGE_BUDGET_PCT    ?= 3.0
STAGE_SPENT         ?= 0
STAGE               := $(BUILD)/stage/$(STAGE_FROM)
STAGE_RESULTS       := $(STAGE)/flow/results/sky130hd/dfp/stage
STAGE_LOGS          := $(STAGE)/flow/logs/sky130hd/dfp/stage
STAGE_HASH          := $(STAGE)/hash
STAGE_START_base    := $(RESULTS)/6_final.odb
STAGE_START_eco     := $(ECO_RESULTS)/6_final.odb
STAGE_PERIOD_base   := $(CLK_PERIOD)
STAGE_PERIOD_eco    := $(ECO_PERIOD)
STAGE_CONFIG_base   := $(LEVEL)_sram
STAGE_CLOCK_base    := branch
STAGE_CLOCK_eco     := keep
STAGE_CONFIG_eco    := $(LEVEL)_eco_sram
STAGE_START         := $(STAGE_START_$(STAGE_FROM))
STAGE_PERIOD        := $(STAGE_PERIOD_$(STAGE_FROM))
STAGE_CONFIG        := $(STAGE_CONFIG_$(STAGE_FROM))
STAGE_CLOCK         := $(STAGE_CLOCK_$(STAGE_FROM))
STAGE_DERATE        := constraints/sram/dfp_sram_derate.sdc
STAGE_REPAIR_HOOK   := $(TOOLS_DIR)/stage_repair.tcl
STAGE_KEEP          := $(wildcard eco/sram_keep_$(LEVEL)_$(STAGE_FROM).txt)
# The stages were laid out on the SRAM views of release 1.5, kept in
# views/sram/stage so that their layouts rebuild unchanged; their sign-off,
# hand-off and reach take the current views
STAGE_VIEWS         := views/sram/stage
STAGE_SLOW_LIBS     := $(CELL_KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(CURDIR)/$(STAGE_VIEWS)/$(SRAM_NAME)_ss_100C_1v60.lib
STAGE_FAST_LIBS     := $(CELL_KIT)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(CURDIR)/$(STAGE_VIEWS)/$(SRAM_NAME)_ff_n40C_1v95.lib

stage_hashed = $(foreach file,$(1),$(STAGE_HASH)$(abspath $(file)).sha256)

$(STAGE_HASH)/%.sha256: /% FORCE
	@mkdir -p $(@D)
	@sha256sum /$* | cmp -s - $@ || sha256sum /$* > $@

SETTINGS_stage = CLK_PERIOD=$(STAGE_PERIOD) SETUP_MARGIN=$(STAGE_SETUP_MARGIN) HOLD_MARGIN=$(STAGE_HOLD_MARGIN) \
    BUDGET=$(STAGE_BUDGET_PCT)-$(STAGE_SPENT) CLOCK=$(STAGE_CLOCK)

$(STAGE)/settings/%.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(SETTINGS_$*)' | cmp -s - $@ || echo '$(SETTINGS_$*)' > $@

STAGE_INPUTS = $(STAGE_START) eco/sram_stage.tcl $(STAGE_REPAIR_HOOK) $(STAGE_KEEP) $(wildcard constraints/*.sdc) $(STAGE_DERATE) \
    $(STAGE_VIEWS)/$(SRAM_NAME)_ss_100C_1v60.lib $(STAGE_VIEWS)/$(SRAM_NAME)_ff_n40C_1v95.lib \
    flow/tie_padding.tcl flow/detail_route_setup.tcl flow/detail_route_finish.tcl

$(STAGE_RESULTS)/6_final.odb: $(call stage_hashed,$(STAGE_INPUTS)) $(STAGE)/settings/stage.txt
	mkdir -p $(@D) $(STAGE_LOGS)
	STAGE_BASE=$(STAGE_START) STAGE_RESULTS=$(@D) STAGE_REPORTS=$(STAGE)/reports \
	STAGE_SDC="$(CURDIR)/constraints/dfp_flow.sdc $(CURDIR)/$(STAGE_DERATE)" CLK_PERIOD=$(STAGE_PERIOD) \
	STAGE_SETUP_MARGIN=$(STAGE_SETUP_MARGIN) STAGE_HOLD_MARGIN=$(STAGE_HOLD_MARGIN) \
	STAGE_BUDGET_PCT=$(STAGE_BUDGET_PCT) STAGE_SPENT=$(STAGE_SPENT) STAGE_CLOCK=$(STAGE_CLOCK) \
	SLOW_LIB_FILES="$(STAGE_SLOW_LIBS)" FAST_LIB_FILES="$(STAGE_FAST_LIBS)" \
	SLOW_RC_RULES=$(RC_RULES)/rules.openrcx.sky130A.max.calibre \
	FAST_RC_RULES=$(RC_RULES)/rules.openrcx.sky130A.min.calibre \
	PLATFORM_DIR=$(PLATFORM) FLOW_DIR=$(CURDIR)/flow STAGE_REPAIR_HOOK=$(STAGE_REPAIR_HOOK) \
	STAGE_KEEP=$(if $(STAGE_KEEP),$(CURDIR)/$(STAGE_KEEP)) \
	    $(PNR_CMD) -threads $(NUM_CORES) $(CURDIR)/eco/sram_stage.tcl > $(STAGE_LOGS)/sram_stage.log 2>&1 || \
	    (tail -20 $(STAGE_LOGS)/sram_stage.log; rm -f $@; false)
	grep "^STAGE " $(STAGE_LOGS)/sram_stage.log
	test -s $(STAGE_RESULTS)/6_final.def

# GDS as for the base: the flow's merge, then the port shapes drawn as metal
$(STAGE_RESULTS)/6_final.gds: $(call stage_hashed,$(STAGE_RESULTS)/6_final.odb scripts/gds_pins.py)
	mkdir -p $(STAGE_LOGS)
	$(FLOW_MAKE) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(STAGE)/flow FLOW_VARIANT=stage do-gds
	$(PYTHON_EXE) scripts/gds_pins.py --in $(STAGE_RESULTS)/6_1_merged.gds --out $@ --top dfp

# Equivalence of the stage's netlist with the RTL, by the recipe of
# final-equiv
STAGE_EQUIV := $(STAGE)/equiv

$(STAGE_EQUIV)/reference.v: $(call stage_hashed,$(RTL_SOURCES) $(EQUIV_LIBS) $(EQUIV_FILES)) $(STAGE)/settings/synth.txt
	$(call equiv_reference,$@)

$(STAGE_EQUIV)/netlist.v: $(call stage_hashed,$(STAGE_RESULTS)/6_final.odb scripts/write_netlist.tcl)
	$(call equiv_netlist,$(STAGE_RESULTS)/6_final.odb,$@)

$(STAGE_EQUIV)/verdict.txt: $(call stage_hashed,$(STAGE_EQUIV)/netlist.v $(STAGE_EQUIV)/reference.v $(EQUIV_FILES))
	rm -f $@
	$(call equiv_prove,$(STAGE_EQUIV)/proof,$(STAGE_EQUIV)/netlist.v,$(STAGE_EQUIV)/reference.v,0,$(EQUIV_ROUTED_KEYS))
	cp $(STAGE_EQUIV)/proof/run.log $@

# Slow-corner SPEF in a session of its own, by the rules of the flow's final
# report, for the clock figures
$(STAGE)/figures/dfp_slow.spef: $(call stage_hashed,$(STAGE_RESULTS)/6_final.odb scripts/handoff_views.tcl)
	mkdir -p $(@D)
	HANDOFF_PART=slow HANDOFF_DB=$(STAGE_RESULTS)/6_final.odb HANDOFF_DIR=$(@D) HANDOFF_PERIOD=$(STAGE_PERIOD) \
	    CORNER_LIBS="$(CELL_KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(word 1,$(VIEWS))" \
	    CORNER_RC_RULES=$(PLATFORM)/rcx_patterns.rules \
	    $(HANDOFF_RUN) > $(@D)/extract.log 2>&1 || (tail -20 $(@D)/extract.log; false)

.PHONY: sram-stage sram-stage-db sram-stage-equiv sram-stage-clock sram-stage-shift-hold stage-checks signoff-stage

sram-stage-db: $(STAGE_RESULTS)/6_final.odb
sram-stage: $(STAGE_RESULTS)/6_final.gds
sram-stage-equiv: $(STAGE_EQUIV)/verdict.txt

# Insertion and skew of the kept tree, with the moved registers on it
sram-stage-clock: $(STAGE)/figures/dfp_slow.spef
	$(CLOCK_REPORT) CLOCK_DB=$(STAGE_RESULTS)/6_final.odb CLOCK_SPEF=$< CLK_PERIOD=$(STAGE_PERIOD) \
	    $(PNR_CMD) -threads $(NUM_CORES) $(CURDIR)/scripts/clock_report.tcl > $(STAGE)/clock_final.txt 2>&1; \
	    status=$$?; grep -A4 "^clock" $(STAGE)/clock_final.txt; exit $$status

sram-stage-shift-hold: $(STAGE_RESULTS)/6_final.odb
	$(call shift_hold,$<,$(STAGE)/shift_hold)

# The stage and the project's own checks on it, then the sign-off command
stage-checks:
	$(MAKE) sram-stage
	$(MAKE) sram-stage-clock
	$(MAKE) sram-stage-equiv
	$(MAKE) sram-stage-shift-hold
	$(MAKE) sram-stage-image

signoff-stage: stage-checks
	signoff run signoff/$(STAGE_CONFIG).toml $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) --out build/signoff/$(STAGE_CONFIG)

# Picture of the stage's layout, as the run records show it
$(STAGE)/layout.png: $(STAGE_RESULTS)/6_final.odb
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM) SRAM_LEF=$(word 2,$(VIEWS)) \
	    IMAGE_DEF=$(STAGE_RESULTS)/6_final.def IMAGE_WIDTH=1600 IMAGE_PNG=$@ \
	    openroad -no_splash -exit $(CURDIR)/scripts/layout_image.tcl > $(STAGE)/layout_image.log 2>&1 || \
	    (tail -5 $(STAGE)/layout_image.log; false)

.PHONY: sram-stage-image
sram-stage-image: $(STAGE)/layout.png

# ----------------------------------------------------------------------------
# Makefile : dfp build from synthesis to the final layout
# ----------------------------------------------------------------------------

# Settings
LEVEL       ?= dfp
NUM_BANKS   ?= 2
NUM_CORES   ?= 8
# Jobs of each sign-off run, where given; its memory grows with them
SIGNOFF_JOBS ?=
CLK_PERIOD  ?= 13.0
BUILD_DIR   ?= build/dfp
PYTHON_EXE  ?= python3
# Revision 1.1 sources, and those of the base and timing ECO layouts: release
# 1.0, whose files that the revision changed are kept in rtl/release_1_0
REV_SOURCES ?= rtl/dfp_pkg.sv $(filter-out rtl/dfp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_SOURCES ?= $(foreach file,$(REV_SOURCES),$(firstword $(wildcard rtl/release_1_0/$(notdir $(file))) $(file)))

include tools/tools.mk
include tools/equiv.mk
include tools/sim.mk
include tools/mutant_proofs.mk

BUILD       := $(abspath $(BUILD_DIR))
FLOW_CONFIG := $(CURDIR)/flow/config.mk
RESULTS     := $(BUILD)/flow/results/sky130hd/dfp/base
LOGS        := $(BUILD)/flow/logs/sky130hd/dfp/base
SRAM_NAME   := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_KIT    := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
CELL_KIT    := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
PLATFORM    := $(FLOW_HOME)/platforms/sky130hd
VIEWS       := $(BUILD)/views/$(SRAM_NAME)_TT_1p8V_25C.lib $(BUILD)/views/$(SRAM_NAME).lef
NETLIST     := $(BUILD)/synth/dfp.v
SLOW_LIBS    = SLOW_LIBS="$(CELL_KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(word 1,$(VIEWS))"

export DFP_BUILD := $(BUILD)
export DFP_LEVEL := $(LEVEL)
export NUM_CORES CLK_PERIOD NUM_BANKS
ifdef CROSSING_LIMIT
export CROSSING_LIMIT
endif

ORFS = $(FLOW_MAKE) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(BUILD)/flow FLOW_VARIANT=base

.PHONY: handoff-views-fail-check
.PHONY: all ci signoff signoff-base signoff-level handoff handoff-views layout-figures eco-layout-figures layout-figures-fail-check eco-clock-final rev-synth rev11-db rev11 rev11-equiv rev11-equiv-old-rtl rev11-shift-hold rev11-masks-fail-check clock-final synth floorplan globalplace place cts-trial grt route final gds ci-flow check-floorplan check-floorplan-fail \
        check-flow-fail equiv equiv-fail-check sim-netlist scan-sim scan-sim-fail-check \
        xprop-sim xprop-sim-fail-check eco eco-db eco-equiv synth-equiv shift-hold eco-shift-hold \
        shift-hold-fail-check final-equiv final-equiv-fail-check handoff-readback-fail-check spares spares-fail-check clean FORCE
all: grt

.DELETE_ON_ERROR:

# Content stamps
# A stage reruns when the sha256 of one of its inputs changes, whatever the
# file dates say. Each input gets a hash file that is rewritten only when the
# content differs, and the stage depends on these hash files.
HASH   := $(BUILD)/hash
hashed  = $(foreach file,$(1),$(HASH)$(abspath $(file)).sha256)

$(HASH)/%.sha256: /% FORCE
	@mkdir -p $(@D)
	@sha256sum /$* | cmp -s - $@ || sha256sum /$* > $@

SETTINGS_synth = NUM_BANKS=$(NUM_BANKS) CLK_PERIOD=$(CLK_PERIOD) RTL=$(RTL_SOURCES)
SETTINGS_flow  = CLK_PERIOD=$(CLK_PERIOD)

$(BUILD)/settings/%.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(SETTINGS_$*)' | cmp -s - $@ || echo '$(SETTINGS_$*)' > $@

# Saved stage databases also go out as DEF
define save_def
	DEF_INPUT=$(1) DEF_OUTPUT=$(basename $(1)).def $(PNR_CMD) $(CURDIR)/scripts/write_def.tcl > $(basename $(1))_def.log 2>&1
endef

# SRAM views
$(VIEWS) &: $(call hashed,scripts/macro_views.py)
	python3 scripts/macro_views.py --lib $(SRAM_KIT)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib \
	    --lef $(SRAM_KIT)/lef/$(SRAM_NAME).lef --out $(BUILD)/views

# Synthesis
SYNTH_INPUTS = $(RTL_SOURCES) tools/synth.tcl tools/tools.mk $(wildcard constraints/*.sdc)

# $(1) sources, $(2) folder
define synthesize
	mkdir -p $(2)
	DESIGN_NAME=dfp SYNTH_OUT_DIR=$(2) SYNTH_SOURCES="$(abspath $(1))" \
	SYNTH_SDC=$(CURDIR)/constraints/dfp_flow.sdc \
	SLOW_CELL_LIB=$(CELL_KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	SRAM_LIB=$(word 1,$(VIEWS)) SRAM_LEF=$(word 2,$(VIEWS)) \
	TECH_LEF=$(PLATFORM)/lef/sky130_fd_sc_hd.tlef CELL_LEF=$(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	$(SYNTH_CMD) > $(2)/synth.log 2>&1 || (tail -20 $(2)/synth.log; false)
endef

$(NETLIST): $(call hashed,$(SYNTH_INPUTS) $(VIEWS)) $(BUILD)/settings/synth.txt
	$(call synthesize,$(RTL_SOURCES),$(@D))

synth: $(NETLIST)

# Floorplan
# The derivative's outline was fixed at its first synthesis, and the floorplan
# stops if the netlist would give another. The speed grade takes the two-bank
# core as it stands, so that it drops into the same place.
OUTLINE_dfp4   = 0 0 2971.14 1857.76
OUTLINE_dfp100 = 0 0 2400.28 1501.44
CORE_dfp100    = --sites 5174 --rows 544

$(BUILD)/floorplan.mk: $(call hashed,$(NETLIST) flow/floorplan.py $(VIEWS))
	python3 flow/floorplan.py --netlist $(NETLIST) --macro $(SRAM_NAME) $(CORE_$(LEVEL)) \
	    --lef $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef --lef $(word 2,$(VIEWS)) --out $@
	$(if $(OUTLINE_$(LEVEL)),grep -q "^export DIE_AREA  = $(OUTLINE_$(LEVEL))$$" $@ || \
	    (echo "floorplan: the die is not the fixed outline $(OUTLINE_$(LEVEL))"; rm $@; false))

FLOORPLAN_INPUTS = $(BUILD)/floorplan.mk $(NETLIST) $(VIEWS) flow/config.mk $(wildcard constraints/*.sdc) \
    flow/routing_layers.tcl flow/pins.tcl flow/scan_replace.tcl flow/macro_placement.tcl flow/tapcell.tcl flow/pdn.tcl

$(RESULTS)/2_floorplan.odb: $(call hashed,$(FLOORPLAN_INPUTS)) $(BUILD)/settings/flow.txt
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	echo "source $(CURDIR)/constraints/dfp_flow.sdc" > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	$(call save_def,$@)

floorplan: $(RESULTS)/2_floorplan.odb

# Placement
$(RESULTS)/3_3_place_gp.odb: $(call hashed,$(RESULTS)/2_floorplan.odb flow/post_global_place.tcl flow/scan_stitch.tcl \
    flow/reset_trees.tcl flow/spare_cells.tcl flow/port_buffers.tcl)
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call save_def,$@)

$(RESULTS)/3_place.odb: $(call hashed,$(RESULTS)/3_3_place_gp.odb flow/tie_padding.tcl)
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call save_def,$@)

globalplace: $(RESULTS)/3_3_place_gp.odb
place: $(RESULTS)/3_place.odb

# Trial clock tree
CLOCK_REPORT = $(SLOW_LIBS) SDC_FILE=$(CURDIR)/constraints/dfp_flow.sdc PLATFORM_DIR=$(PLATFORM)

$(RESULTS)/4_cts.odb: $(call hashed,$(RESULTS)/3_place.odb flow/clock_tree.tcl flow/post_cts.tcl)
	$(ORFS) do-cts
	$(call save_def,$@)

cts-trial: $(RESULTS)/4_cts.odb
	$(CLOCK_REPORT) CLOCK_DB=$< $(PNR_CMD) -threads $(NUM_CORES) $(CURDIR)/scripts/clock_report.tcl \
	    > $(BUILD)/clock_report.txt 2>&1; status=$$?; grep -A4 "^clock" $(BUILD)/clock_report.txt; exit $$status

# Global route
$(RESULTS)/5_1_grt.odb: $(call hashed,$(RESULTS)/4_cts.odb flow/global_route_setup.tcl flow/global_route_repair.tcl \
    flow/clock_trim.tcl flow/clock_tree.tcl)
	$(ORFS) do-5_1_grt
	$(call save_def,$@)

grt: $(RESULTS)/5_1_grt.odb

# Detailed route
$(RESULTS)/5_2_route.odb: $(call hashed,$(RESULTS)/5_1_grt.odb flow/detail_route_setup.tcl flow/detail_route_finish.tcl)
	$(ORFS) do-5_2_route
	$(call save_def,$@)

$(RESULTS)/5_route.odb: $(call hashed,$(RESULTS)/5_2_route.odb)
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(call save_def,$@)

route: $(RESULTS)/5_route.odb

# Final database and its DEF
$(RESULTS)/6_final.odb: $(call hashed,$(RESULTS)/5_route.odb)
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	test -s $(RESULTS)/6_final.def

# Supply feed points, held to the committed copy that sign-off reads
SUPPLIES = signoff/$(LEVEL).supplies.toml

$(BUILD)/supplies.txt: $(call hashed,$(RESULTS)/6_final.odb scripts/power_sources.py $(SUPPLIES))
	python3 scripts/power_sources.py --def $(RESULTS)/6_final.def --out $(BUILD)/supplies.toml --name $(notdir $(SUPPLIES)) > $@
	cmp -s $(BUILD)/supplies.toml $(SUPPLIES) || \
	    (echo "$(SUPPLIES) differs from the layout's straps: copy $(BUILD)/supplies.toml over it"; rm $@; false)

# GDS with the SRAM layout merged and the port shapes drawn as metal
$(RESULTS)/6_final.gds: $(call hashed,$(RESULTS)/6_final.odb scripts/gds_pins.py)
	$(ORFS) do-gds
	$(PYTHON_EXE) scripts/gds_pins.py --in $(RESULTS)/6_1_merged.gds --out $@ --top dfp

gds: $(RESULTS)/6_final.gds
final: $(RESULTS)/6_final.gds $(BUILD)/supplies.txt

# Spare cells of the final base, used and left, and the report failing on a
# layout without them
spares: $(RESULTS)/6_final.odb
	python3 scripts/spare_report.py --def $(RESULTS)/6_final.def --lef $(word 2,$(VIEWS)) \
	    --core $$(sed -n 's/^export CORE_AREA *= *//p' $(BUILD)/floorplan.mk) > $(BUILD)/spares.txt; \
	    status=$$?; cat $(BUILD)/spares.txt; exit $$status

spares-fail-check: $(RESULTS)/2_floorplan.odb
	python3 scripts/spare_report.py --def $(RESULTS)/2_floorplan.def --lef $(word 2,$(VIEWS)) \
	    --core $$(sed -n 's/^export CORE_AREA *= *//p' $(BUILD)/floorplan.mk) > $(BUILD)/spares_none.txt; \
	    test $$? -eq 1
	grep -q "^FAIL no spare cells in the layout" $(BUILD)/spares_none.txt
	@echo "spares-fail-check: the report fails on the floorplan, which has no spares"

# Equivalence of the placed netlist with the RTL
# Scan is held off and the scan outputs are left out on both sides, since the
# chains are stitched only after global placement.
EQUIV           := $(BUILD)/equiv
EQUIV_TOP        = dfp
EQUIV_LIBS       = $(CELL_KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(word 1,$(VIEWS))
EQUIV_CLOCKS     = clk pclk
EQUIV_HELD       = scan_en scan_mode
EQUIV_CUT_PORTS  = scan_out
EQUIV_HINTS      = $(BUILD)/synth/stages

$(EQUIV)/reference.v: $(call hashed,$(RTL_SOURCES) $(EQUIV_LIBS) $(EQUIV_FILES)) $(BUILD)/settings/synth.txt
	$(call equiv_reference,$@)

EQUIV_STAGE     ?= 3_place

# Logic netlist of a database for the proof
# $(1) database, $(2) netlist
define equiv_netlist
	mkdir -p $(dir $(2))
	NETLIST_INPUT=$(1) NETLIST_OUTPUT=$(2) NETLIST_DROP_PORTS="$(EQUIV_CUT_PORTS)" \
	    $(PNR_CMD) $(CURDIR)/scripts/write_netlist.tcl > $(dir $(2))netlist.log 2>&1 || (tail -20 $(dir $(2))netlist.log; false)
endef

$(EQUIV)/netlist.v: $(call hashed,$(RESULTS)/$(EQUIV_STAGE).odb scripts/write_netlist.tcl)
	$(call equiv_netlist,$(RESULTS)/$(EQUIV_STAGE).odb,$@)

$(EQUIV)/verdict.txt: $(call hashed,$(EQUIV)/netlist.v $(EQUIV)/reference.v $(EQUIV_FILES))
	rm -f $@
	$(call equiv_prove,$(EQUIV)/proof,$(EQUIV)/netlist.v,$(EQUIV)/reference.v,0)
	cp $(EQUIV)/proof/run.log $@

equiv: $(EQUIV)/verdict.txt

# The synthesized netlist against the RTL, the first link of the chain that
# the sign-off's proof of the final netlist against the synthesized one
# closes beside the direct proof of final-equiv
SYNTH_EQUIV := $(BUILD)/equiv-synth

$(SYNTH_EQUIV)/netlist.v: $(call hashed,$(RESULTS)/1_synth.odb scripts/write_netlist.tcl)
	$(call equiv_netlist,$(RESULTS)/1_synth.odb,$@)

$(SYNTH_EQUIV)/verdict.txt: $(call hashed,$(SYNTH_EQUIV)/netlist.v $(EQUIV)/reference.v $(EQUIV_FILES))
	rm -f $@
	$(call equiv_prove,$(SYNTH_EQUIV)/proof,$(SYNTH_EQUIV)/netlist.v,$(EQUIV)/reference.v,0)
	cp $(SYNTH_EQUIV)/proof/run.log $@

synth-equiv: $(SYNTH_EQUIV)/verdict.txt

# The routed base netlist against the RTL, directly: compared after the
# reset, with clock gates as enables (EQUIV_ROUTED_KEYS)
FINAL_EQUIV := $(BUILD)/equiv-final

$(FINAL_EQUIV)/netlist.v: $(call hashed,$(RESULTS)/6_final.odb scripts/write_netlist.tcl)
	$(call equiv_netlist,$(RESULTS)/6_final.odb,$@)

$(FINAL_EQUIV)/verdict.txt: $(call hashed,$(FINAL_EQUIV)/netlist.v $(EQUIV)/reference.v $(EQUIV_FILES))
	rm -f $@
	$(call equiv_prove,$(FINAL_EQUIV)/proof,$(FINAL_EQUIV)/netlist.v,$(EQUIV)/reference.v,0,$(EQUIV_ROUTED_KEYS))
	cp $(FINAL_EQUIV)/proof/run.log $@

final-equiv: $(FINAL_EQUIV)/verdict.txt

# The routed proof must fail on a copy of the routed netlist with one gate
# changed
final-equiv-fail-check: $(FINAL_EQUIV)/netlist.v $(EQUIV)/reference.v
	python3 scripts/break_netlist.py --netlist $(FINAL_EQUIV)/netlist.v --out $(FINAL_EQUIV)/broken.v \
	    > $(FINAL_EQUIV)/broken.txt
	cat $(FINAL_EQUIV)/broken.txt
	$(call equiv_prove,$(FINAL_EQUIV)/broken,$(FINAL_EQUIV)/broken.v,$(EQUIV)/reference.v,1,$(EQUIV_ROUTED_KEYS))
	@echo "final-equiv-fail-check: the routed proof fails on the changed gate"

# The proof must fail on a copy of the netlist with one gate changed, and
# point at that gate
equiv-fail-check: $(EQUIV)/netlist.v $(EQUIV)/reference.v
	python3 scripts/break_netlist.py --netlist $(EQUIV)/netlist.v --out $(EQUIV)/broken.v > $(EQUIV)/broken.txt
	cat $(EQUIV)/broken.txt
	$(call equiv_prove,$(EQUIV)/broken,$(EQUIV)/broken.v,$(EQUIV)/reference.v,1)
	grep -q -F " $$(cut -d' ' -f2 $(EQUIV)/broken.txt) " $(EQUIV)/broken/run.log
	@echo "equiv-fail-check: the changed gate was found"

# Timing ECO
# Each round is a script on the routed base database, which stays as make
# builds it. The ECO keeps its own stamps, results and proof under ECO_BUILD.
ECO_BUILD        ?= build/eco
ECO_PERIOD       ?= 12.5
ECO_SETUP_MARGIN ?= 0.05
ECO_HOLD_MARGIN  ?= 0.03
ECO              := $(abspath $(ECO_BUILD))
ECO_RESULTS      := $(ECO)/flow/results/sky130hd/dfp/eco
ECO_LOGS         := $(ECO)/flow/logs/sky130hd/dfp/eco
ECO_HASH         := $(ECO)/hash
RC_RULES         := $(PDK_ROOT)/sky130A/libs.tech/openlane

eco_hashed = $(foreach file,$(1),$(ECO_HASH)$(abspath $(file)).sha256)

$(ECO_HASH)/%.sha256: /% FORCE
	@mkdir -p $(@D)
	@sha256sum /$* | cmp -s - $@ || sha256sum /$* > $@

SETTINGS_eco = CLK_PERIOD=$(ECO_PERIOD) SETUP_MARGIN=$(ECO_SETUP_MARGIN) HOLD_MARGIN=$(ECO_HOLD_MARGIN)

$(ECO)/settings/%.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(SETTINGS_$*)' | cmp -s - $@ || echo '$(SETTINGS_$*)' > $@

ECO_INPUTS = $(RESULTS)/6_final.odb eco/round1.tcl $(wildcard constraints/*.sdc) $(VIEWS) \
    flow/tie_padding.tcl flow/detail_route_setup.tcl flow/detail_route_finish.tcl

$(ECO_RESULTS)/6_final.odb: $(call eco_hashed,$(ECO_INPUTS)) $(ECO)/settings/eco.txt
	mkdir -p $(@D) $(ECO_LOGS)
	ECO_BASE=$(RESULTS)/6_final.odb ECO_RESULTS=$(@D) ECO_REPORTS=$(ECO)/reports \
	ECO_SDC=$(CURDIR)/constraints/dfp_flow.sdc CLK_PERIOD=$(ECO_PERIOD) \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	SLOW_LIB_FILES="$(CELL_KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(word 1,$(VIEWS))" \
	FAST_LIB_FILES="$(CELL_KIT)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(word 1,$(VIEWS))" \
	SLOW_RC_RULES=$(RC_RULES)/rules.openrcx.sky130A.max.calibre \
	FAST_RC_RULES=$(RC_RULES)/rules.openrcx.sky130A.min.calibre \
	PLATFORM_DIR=$(PLATFORM) FLOW_DIR=$(CURDIR)/flow \
	    $(PNR_CMD) -threads $(NUM_CORES) $(CURDIR)/eco/round1.tcl > $(ECO_LOGS)/round1.log 2>&1 || \
	    (tail -20 $(ECO_LOGS)/round1.log; rm -f $@; false)
	grep "^ECO " $(ECO_LOGS)/round1.log
	test -s $(ECO_RESULTS)/6_final.def

# GDS as for the base: the flow's merge, then the port shapes drawn as metal
$(ECO_RESULTS)/6_final.gds: $(call eco_hashed,$(ECO_RESULTS)/6_final.odb scripts/gds_pins.py)
	mkdir -p $(ECO_LOGS)
	$(FLOW_MAKE) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(ECO)/flow FLOW_VARIANT=eco do-gds
	$(PYTHON_EXE) scripts/gds_pins.py --in $(ECO_RESULTS)/6_1_merged.gds --out $@ --top dfp

eco-db: $(ECO_RESULTS)/6_final.odb
eco: $(ECO_RESULTS)/6_final.gds

# Equivalence of the routed ECO netlist with the RTL, by the recipe of
# final-equiv
ECO_EQUIV := $(ECO)/equiv

$(ECO_EQUIV)/reference.v: $(call eco_hashed,$(RTL_SOURCES) $(EQUIV_LIBS) $(EQUIV_FILES)) $(ECO)/settings/synth.txt
	$(call equiv_reference,$@)

$(ECO_EQUIV)/netlist.v: $(call eco_hashed,$(ECO_RESULTS)/6_final.odb scripts/write_netlist.tcl)
	$(call equiv_netlist,$(ECO_RESULTS)/6_final.odb,$@)

$(ECO_EQUIV)/verdict.txt: $(call eco_hashed,$(ECO_EQUIV)/netlist.v $(ECO_EQUIV)/reference.v $(EQUIV_FILES))
	rm -f $@
	$(call equiv_prove,$(ECO_EQUIV)/proof,$(ECO_EQUIV)/netlist.v,$(ECO_EQUIV)/reference.v,0,$(EQUIV_ROUTED_KEYS))
	cp $(ECO_EQUIV)/proof/run.log $@

eco-equiv: $(ECO_EQUIV)/verdict.txt

# Revision 1.1 in metal
# The patch of eco/revision_1_1.tcl rewires spare cells of the routed timing
# ECO database. The revision's RTL is synthesized on its own, for the sign-off
# of the patched layout and for its proof.
REV_BUILD    ?= build/rev11
REV          := $(abspath $(REV_BUILD))
REV_RESULTS  := $(REV)/flow/results/sky130hd/dfp/rev11
REV_LOGS     := $(REV)/flow/logs/sky130hd/dfp/rev11
REV_HASH     := $(REV)/hash
REV_NETLIST  := $(REV)/synth/dfp.v

rev_hashed = $(foreach file,$(1),$(REV_HASH)$(abspath $(file)).sha256)

$(REV_HASH)/%.sha256: /% FORCE
	@mkdir -p $(@D)
	@sha256sum /$* | cmp -s - $@ || sha256sum /$* > $@

$(REV)/settings/%.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(SETTINGS_$*)' | cmp -s - $@ || echo '$(SETTINGS_$*)' > $@

SETTINGS_rev_synth = NUM_BANKS=$(NUM_BANKS) CLK_PERIOD=$(CLK_PERIOD) RTL=$(REV_SOURCES)

$(REV_NETLIST): $(call rev_hashed,$(REV_SOURCES) tools/synth.tcl tools/tools.mk $(wildcard constraints/*.sdc) $(VIEWS)) \
        $(REV)/settings/rev_synth.txt
	$(call synthesize,$(REV_SOURCES),$(@D))

rev-synth: $(REV_NETLIST)

REV_INPUTS = $(ECO_RESULTS)/6_final.odb eco/revision_1_1.tcl $(wildcard constraints/*.sdc) $(VIEWS) \
    flow/detail_route_setup.tcl flow/detail_route_finish.tcl

$(REV_RESULTS)/6_final.odb: $(call rev_hashed,$(REV_INPUTS))
	mkdir -p $(@D) $(REV_LOGS)
	REV_BASE=$(ECO_RESULTS)/6_final.odb REV_RESULTS=$(@D) REV_REPORTS=$(REV)/reports \
	REV_SDC=$(CURDIR)/constraints/dfp_flow.sdc CLK_PERIOD=$(ECO_PERIOD) \
	SLOW_LIB_FILES="$(CELL_KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(word 1,$(VIEWS))" \
	FAST_LIB_FILES="$(CELL_KIT)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(word 1,$(VIEWS))" \
	SLOW_RC_RULES=$(RC_RULES)/rules.openrcx.sky130A.max.calibre \
	FAST_RC_RULES=$(RC_RULES)/rules.openrcx.sky130A.min.calibre \
	PLATFORM_DIR=$(PLATFORM) FLOW_DIR=$(CURDIR)/flow \
	    $(PNR_CMD) -threads $(NUM_CORES) $(CURDIR)/eco/revision_1_1.tcl > $(REV_LOGS)/revision_1_1.log 2>&1 || \
	    (tail -20 $(REV_LOGS)/revision_1_1.log; rm -f $@; false)
	grep "^REV " $(REV_LOGS)/revision_1_1.log
	test -s $(REV_RESULTS)/6_final.def

# Masks of the revision against the timing ECO, and its spares
REV_MASKS = python3 scripts/route_diff.py --start $(ECO_RESULTS)/6_final.def --held met4 via4 met5

$(REV)/masks.txt: $(call rev_hashed,$(REV_RESULTS)/6_final.odb scripts/route_diff.py scripts/spare_report.py)
	$(REV_MASKS) --final $(REV_RESULTS)/6_final.def > $@.tmp || (cat $@.tmp; rm $@.tmp; false)
	python3 scripts/spare_report.py --def $(REV_RESULTS)/6_final.def --lef $(word 2,$(VIEWS)) \
	    --core $$(sed -n 's/^export CORE_AREA *= *//p' $(BUILD)/floorplan.mk) >> $@.tmp || (cat $@.tmp; rm $@.tmp; false)
	mv $@.tmp $@
	grep -v "^rerouted" $@

# The comparison must fail on a copy of the revision with one met4 wire moved
rev11-masks-fail-check: $(REV_RESULTS)/6_final.odb
	python3 scripts/move_wire.py --def $(REV_RESULTS)/6_final.def --layer met4 --out $(REV)/moved.def
	$(REV_MASKS) --final $(REV)/moved.def > $(REV)/moved.txt; test $$? -eq 1
	grep "^FAIL" $(REV)/moved.txt
	grep -q "^FAIL held layer met4 changed" $(REV)/moved.txt
	@echo "rev11-masks-fail-check: the moved met4 wire was found"

$(REV_RESULTS)/6_final.gds: $(call rev_hashed,$(REV_RESULTS)/6_final.odb scripts/gds_pins.py)
	mkdir -p $(REV_LOGS)
	$(FLOW_MAKE) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(REV)/flow FLOW_VARIANT=rev11 do-gds
	$(PYTHON_EXE) scripts/gds_pins.py --in $(REV_RESULTS)/6_1_merged.gds --out $@ --top dfp

rev11-db: $(REV_RESULTS)/6_final.odb
rev11: $(REV_RESULTS)/6_final.gds $(REV)/masks.txt

# The patched routed netlist against the revision's RTL, by the recipe of
# final-equiv, and the same proof failing against the release 1.0 RTL. The
# revision's own synthesis guides the search.
REV_EQUIV := $(REV)/equiv

$(REV_EQUIV)/reference.v: $(call rev_hashed,$(REV_SOURCES) $(EQUIV_LIBS) $(EQUIV_FILES)) $(REV)/settings/rev_synth.txt
	$(call equiv_reference,$@,$(REV_SOURCES))

$(REV_EQUIV)/netlist.v: $(call rev_hashed,$(REV_RESULTS)/6_final.odb scripts/write_netlist.tcl)
	$(call equiv_netlist,$(REV_RESULTS)/6_final.odb,$@)

$(REV_EQUIV)/verdict.txt: EQUIV_HINTS = $(REV)/synth/stages
$(REV_EQUIV)/verdict.txt: $(call rev_hashed,$(REV_EQUIV)/netlist.v $(REV_EQUIV)/reference.v $(EQUIV_FILES)) $(REV_NETLIST)
	rm -f $@
	$(call equiv_prove,$(REV_EQUIV)/proof,$(REV_EQUIV)/netlist.v,$(REV_EQUIV)/reference.v,0,$(EQUIV_ROUTED_KEYS))
	cp $(REV_EQUIV)/proof/run.log $@

rev11-equiv: $(REV_EQUIV)/verdict.txt

rev11-equiv-old-rtl: EQUIV_HINTS = $(REV)/synth/stages
rev11-equiv-old-rtl: $(REV_EQUIV)/netlist.v $(EQUIV)/reference.v $(REV_NETLIST)
	$(call equiv_prove,$(REV_EQUIV)/old_rtl,$(REV_EQUIV)/netlist.v,$(EQUIV)/reference.v,1,$(EQUIV_ROUTED_KEYS))
	@echo "rev11-equiv-old-rtl: the patched layout is not equal to the release 1.0 RTL"

rev11-shift-hold: $(REV_RESULTS)/6_final.odb
	$(call shift_hold,$<,$(REV)/shift_hold)

# Gate-level simulation of a saved stage
# These checks read the stage's database as the flow left it and never start
# the flow, so its netlist is written again on every call.
GATE_STAGE  ?= 3_place
GATE_DB      = $(RESULTS)/$(GATE_STAGE).odb
GATE_DIR     = $(BUILD)/gate_sim/$(GATE_STAGE)
GATE_MODELS  = $(CELL_KIT)/verilog/primitives.v $(CELL_KIT)/verilog/sky130_fd_sc_hd.v \
               $(SRAM_KIT)/verilog/$(SRAM_NAME).v

sim-netlist:
	test -f $(GATE_DB) || (echo "sim-netlist: $(GATE_DB) is missing, build that stage first"; false)
	mkdir -p $(GATE_DIR)
	NETLIST_INPUT=$(GATE_DB) NETLIST_OUTPUT=$(GATE_DIR)/dfp.v NETLIST_DROP_PORTS= \
	    $(PNR_CMD) $(CURDIR)/scripts/write_netlist.tcl > $(GATE_DIR)/netlist.log 2>&1 || (tail -20 $(GATE_DIR)/netlist.log; false)

# Scan shift flush at the traced chain lengths
# $(1) netlist, $(2) run folder. The trace and the flush both run, and either
# failing fails the check.
scan_flush = mkdir -p $(2); rm -f $(2)/chains.f; \
	python3 scripts/scan_chains.py --netlist $(1) --plusargs $(2)/chains.f > $(2)/chains.txt; trace=$$?; \
	cat $(2)/chains.txt; \
	$(call sim_gates,dfp_scan_tb,$(GATE_MODELS) $(1) tb/dfp_scan_tb.sv -f $(2)/chains.f) > $(2)/scan_sim.log 2>&1; \
	sim=$$?; grep -E "^chain|SCAN SIM|FATAL|error" $(2)/scan_sim.log; \
	test $$trace -eq 0 && test $$sim -eq 0 && grep -q "^SCAN SIM PASS" $(2)/scan_sim.log

scan-sim: sim-netlist
	$(call scan_flush,$(GATE_DIR)/dfp.v,$(GATE_DIR)/scan)

# The flush must fail when two chains trade their scan inputs midway
scan-sim-fail-check: sim-netlist
	python3 scripts/swap_scan_inputs.py --netlist $(GATE_DIR)/dfp.v --out $(GATE_DIR)/swapped/dfp.v
	! ( $(call scan_flush,$(GATE_DIR)/swapped/dfp.v,$(GATE_DIR)/swapped) )
	grep -q "^FAIL chain 0 starts at scan_in\[3\]" $(GATE_DIR)/swapped/chains.txt
	grep -q "^chain 0: length [0-9]*, [0-9]* cycles checked, [1-9][0-9]* wrong" $(GATE_DIR)/swapped/scan_sim.log
	grep -q "^chain 3: length [0-9]*, [0-9]* cycles checked, [1-9][0-9]* wrong" $(GATE_DIR)/swapped/scan_sim.log
	@echo "scan-sim-fail-check: the trace and the flush both found the swapped chains"

# Four-state run from reset, with no unknown control output after it
# $(1) netlist, $(2) run folder
xprop_run = mkdir -p $(2); \
	$(call sim_gates,dfp_xprop_tb,$(GATE_MODELS) $(1) tb/dfp_xprop_tb.sv) > $(2)/xprop_sim.log 2>&1; \
	sim=$$?; grep -E "^xprop|XPROP SIM|FATAL|error" $(2)/xprop_sim.log; \
	test $$sim -eq 0 && grep -q "^XPROP SIM PASS" $(2)/xprop_sim.log

xprop-sim: sim-netlist
	$(call xprop_run,$(GATE_DIR)/dfp.v,$(GATE_DIR)/xprop)

# The run must fail when the depth_valid register has no reset
xprop-sim-fail-check: sim-netlist
	python3 scripts/tie_reset_pin.py --netlist $(GATE_DIR)/dfp.v --port depth_valid --out $(GATE_DIR)/tied/dfp.v
	! ( $(call xprop_run,$(GATE_DIR)/tied/dfp.v,$(GATE_DIR)/tied) )
	grep -q "depth_valid is unknown" $(GATE_DIR)/tied/xprop_sim.log
	@echo "xprop-sim-fail-check: the register without reset left depth_valid unknown"

# Continuous integration: benches, sign-off of the sources, flow to placement
# Four lanes of four threads side by side
ci:
	NUM_CORES=4 scripts/ci.sh

# CI: synthesis through placement, held to the constraints and the plan
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --config flow/config.mk \
    --lef $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef --lef $(word 2,$(VIEWS)) $(FLOORPLAN_REFERENCE_$(LEVEL))

# The speed grade keeps the die, SRAM places and pins of the dfp floorplan
REFERENCE_DEF             := $(CURDIR)/build/dfp/flow/results/sky130hd/dfp/base/2_floorplan.def
FLOORPLAN_REFERENCE_dfp100 = --reference-def $(REFERENCE_DEF)

ci-flow: $(RESULTS)/3_place.odb
	GRID_CHECK=placed CHECK_DB=$< SDC_FILE=$(CURDIR)/constraints/dfp_flow.sdc $(SLOW_LIBS) \
	    $(PNR_CMD) -threads $(NUM_CORES) $(CURDIR)/scripts/flow_checks.tcl > $(BUILD)/flow_checks.txt 2>&1; \
	    status=$$?; grep "^FAIL\|^flow checks" $(BUILD)/flow_checks.txt; exit $$status
	$(FLOORPLAN_CHECK) --def $(RESULTS)/3_place.def --floorplan-def $(RESULTS)/2_floorplan.def

check-floorplan: $(RESULTS)/3_place.odb
	$(FLOORPLAN_CHECK) --def $(RESULTS)/3_place.def --floorplan-def $(RESULTS)/2_floorplan.def

# The flow checks must reject a constraint that matches nothing
check-flow-fail: $(RESULTS)/3_place.odb
	CHECK_DB=$< SDC_FILE=$(CURDIR)/tests/cases/flow_unmatched.sdc $(SLOW_LIBS) \
	    $(PNR_CMD) -threads $(NUM_CORES) $(CURDIR)/scripts/flow_checks.tcl > $(BUILD)/flow_unmatched.txt 2>&1; \
	    test $$? -eq 1
	grep "^FAIL" $(BUILD)/flow_unmatched.txt
	grep -q "^FAIL constraint matches nothing: get_ports tdc_missing" $(BUILD)/flow_unmatched.txt

# The floorplan check must reject a layout with planted faults, and name each
check-floorplan-fail: $(VIEWS)
	mkdir -p $(BUILD)
	$(FLOORPLAN_CHECK) --no-scan --def tests/cases/floorplan_bad.def > $(BUILD)/floorplan_bad.txt; \
	    status=$$?; cat $(BUILD)/floorplan_bad.txt; test $$status -eq 1
	grep -q "u_bank.*1.*u_sram_period0.u_macro is R0, planned MX" $(BUILD)/floorplan_bad.txt
	grep -q "line buffer at y .* under 60.0 um above row B" $(BUILD)/floorplan_bad.txt
	grep -q "pin apb_psel is on the north edge" $(BUILD)/floorplan_bad.txt
	grep -q "pin tdc_valid\[0\] lies outside" $(BUILD)/floorplan_bad.txt
	@echo "check-floorplan-fail: every planted fault was found"

clean:
	rm -rf $(BUILD)

# Shift-mode hold between clk and pclk, latch by latch, at the slow and fast
# corners of a final database, each corner in a session of its own
SHIFT_HOLD_RUN = CONSTRAINT_DIR=$(CURDIR)/constraints $(PNR_CMD) -threads $(NUM_CORES) $(CURDIR)/scripts/shift_hold.tcl

# $(1) database, $(2) report folder
define shift_hold
	mkdir -p $(2)
	SHIFT_DB=$(1) SHIFT_CORNER=slow CORNER_LIBS="$(CELL_KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(word 1,$(VIEWS))" \
	    CORNER_RC_RULES=$(RC_RULES)/rules.openrcx.sky130A.max.calibre $(SHIFT_HOLD_RUN) > $(2)/slow.txt 2>&1; \
	    slow=$$?; grep -A16 "^Shift-mode" $(2)/slow.txt; grep "^SHIFT-HOLD" $(2)/slow.txt || tail -5 $(2)/slow.txt; \
	SHIFT_DB=$(1) SHIFT_CORNER=fast CORNER_LIBS="$(CELL_KIT)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(word 1,$(VIEWS))" \
	    CORNER_RC_RULES=$(RC_RULES)/rules.openrcx.sky130A.min.calibre $(SHIFT_HOLD_RUN) > $(2)/fast.txt 2>&1; \
	    fast=$$?; grep -A16 "^Shift-mode" $(2)/fast.txt; grep "^SHIFT-HOLD" $(2)/fast.txt || tail -5 $(2)/fast.txt; \
	test $$slow -eq 0 -a $$fast -eq 0
endef

shift-hold: $(RESULTS)/6_final.odb
	$(call shift_hold,$<,$(BUILD)/shift_hold)

eco-shift-hold: $(ECO_RESULTS)/6_final.odb
	$(call shift_hold,$<,$(ECO)/shift_hold)

# The report must fail, at the slow corner, on the base layout with one
# pclk-to-clk lockup latch taken out of its chain
shift-hold-fail-check: $(RESULTS)/6_final.odb
	mkdir -p $(BUILD)/shift_hold
	SHIFT_BREAK=1 SHIFT_DB=$< SHIFT_CORNER=slow \
	    CORNER_LIBS="$(CELL_KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(word 1,$(VIEWS))" \
	    CORNER_RC_RULES=$(RC_RULES)/rules.openrcx.sky130A.max.calibre $(SHIFT_HOLD_RUN) \
	    > $(BUILD)/shift_hold/broken.txt 2>&1; status=$$?; grep -E "^Fault|below|^SHIFT-HOLD" $(BUILD)/shift_hold/broken.txt; \
	    test $$status -eq 1
	grep -q "^SHIFT-HOLD FAIL: [1-9][0-9]* hold paths between the clocks below 0" $(BUILD)/shift_hold/broken.txt
	@echo "shift-hold-fail-check: the bypassed lockup latch was found"

# Sign-off of the base revision: the final layout, the project's own checks
# on it, then the sign-off command
clock-final: $(RESULTS)/6_final.odb
	$(CLOCK_REPORT) CLOCK_DB=$< CLOCK_SPEF=$(RESULTS)/6_final.spef $(PNR_CMD) -threads $(NUM_CORES) \
	    $(CURDIR)/scripts/clock_report.tcl > $(BUILD)/clock_final.txt 2>&1; status=$$?; \
	    grep -A4 "^clock" $(BUILD)/clock_final.txt; exit $$status

# Utilization and static IR drop of a final database against the limits
# $(1) database, $(2) its slow-corner SPEF, $(3) period, $(4) supply feed
# points, $(5) report folder
define layout_figures
	mkdir -p $(5); \
	FIGURE_LIBS="$(CELL_KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(word 1,$(VIEWS))" FIGURE_DB=$(1) FIGURE_SPEF=$(2) \
	    CLK_PERIOD=$(3) FIGURE_SUPPLIES=$(4) FIGURE_DIR=$(5) SDC_FILE=$(CURDIR)/constraints/dfp_func.sdc PLATFORM_DIR=$(PLATFORM) \
	    FLOORPLAN_LINE="$$(sed -n 2p $(BUILD)/floorplan.mk)" $(PNR_CMD) -threads $(NUM_CORES) $(CURDIR)/scripts/layout_figures.tcl \
	    > $(5)/figures.txt 2>&1; status=$$?; grep -E "^(utilization|IR drop|FAIL|layout figures)" $(5)/figures.txt || tail -5 $(5)/figures.txt; \
	    exit $$status
endef

layout-figures: $(RESULTS)/6_final.odb
	$(call layout_figures,$<,$(RESULTS)/6_final.spef,$(CLK_PERIOD),$(SUPPLIES),$(BUILD)/figures)

# The ECO database's SPEF, extracted in a session of its own by the rules
# that the flow's final report uses for the base's 6_final.spef, so that
# both databases are measured alike
$(ECO)/figures/dfp_slow.spef: $(call eco_hashed,$(ECO_RESULTS)/6_final.odb scripts/handoff_views.tcl)
	mkdir -p $(@D)
	HANDOFF_PART=slow HANDOFF_DB=$(ECO_RESULTS)/6_final.odb HANDOFF_DIR=$(@D) HANDOFF_PERIOD=$(ECO_PERIOD) \
	    CORNER_LIBS="$(CELL_KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(word 1,$(VIEWS))" \
	    CORNER_RC_RULES=$(PLATFORM)/rcx_patterns.rules \
	    $(HANDOFF_RUN) > $(@D)/extract.log 2>&1 || (tail -20 $(@D)/extract.log; false)

eco-layout-figures: $(ECO)/figures/dfp_slow.spef
	$(call layout_figures,$(ECO_RESULTS)/6_final.odb,$<,$(ECO_PERIOD),$(SUPPLIES),$(ECO)/figures)

# The IR figure must fail with one feed point for each rail
layout-figures-fail-check: $(RESULTS)/6_final.odb
	! ( $(call layout_figures,$<,$(RESULTS)/6_final.spef,$(CLK_PERIOD),tests/cases/supplies_one_point.toml,$(BUILD)/figures_one_point) )
	grep -q "^FAIL IR drop VDD" $(BUILD)/figures_one_point/figures.txt
	@echo "layout-figures-fail-check: the IR drop with one feed point is over the limit"

# Clock figures of the timing ECO database
eco-clock-final: $(ECO)/figures/dfp_slow.spef
	$(CLOCK_REPORT) CLOCK_DB=$(ECO_RESULTS)/6_final.odb CLOCK_SPEF=$< CLK_PERIOD=$(ECO_PERIOD) $(PNR_CMD) -threads $(NUM_CORES) \
	    $(CURDIR)/scripts/clock_report.tcl > $(ECO)/clock_final.txt 2>&1; status=$$?; \
	    grep -A4 "^clock" $(ECO)/clock_final.txt; exit $$status

signoff-base: final
	$(MAKE) clock-final
	$(MAKE) layout-figures
	$(MAKE) layout-figures-fail-check
	$(MAKE) scan-sim GATE_STAGE=6_final
	$(MAKE) xprop-sim GATE_STAGE=6_final
	$(MAKE) synth-equiv
	$(MAKE) final-equiv
	$(MAKE) final-equiv-fail-check
	$(MAKE) shift-hold
	$(MAKE) shift-hold-fail-check
	signoff run signoff/$(LEVEL).toml $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) --out build/signoff/$(LEVEL)

signoff-level: signoff-base
	$(MAKE) eco
	$(MAKE) eco-clock-final
	$(MAKE) eco-layout-figures
	$(MAKE) eco-equiv
	$(MAKE) eco-shift-hold
	signoff run signoff/$(LEVEL)_eco.toml $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) --out build/signoff/$(LEVEL)_eco
	$(MAKE) spares
	$(MAKE) spares-fail-check
	$(MAKE) signoff-stage STAGE_FROM=base
	$(MAKE) signoff-stage STAGE_FROM=eco

# The databases and the SRAM views are independent: make -j2 signoff builds
# them side by side
signoff: signoff-databases signoff-views

# Every result from the checkout: the SRAM views, every database with its
# checks and sign-off, and the hand-off views. The views' characterisation
# and phase search take most of a day on 15 cores
.PHONY: release

release:
	$(MAKE) -j2 signoff
	$(MAKE) signoff-dfp4
	$(MAKE) signoff-dfp100
	$(MAKE) handoff
	$(MAKE) handoff-dfp4
	$(MAKE) handoff-dfp100

signoff-databases: signoff-level
	$(MAKE) rev-synth
	$(MAKE) rev11
	$(MAKE) rev11-masks-fail-check
	$(MAKE) rev11-equiv
	$(MAKE) rev11-equiv-old-rtl
	$(MAKE) rev11-shift-hold
	signoff run signoff/dfp_rev11.toml $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) --out build/signoff/dfp_rev11

# Hand-off views of the base and ECO databases: GDS, LEF, Liberty and SPEF
# at the slow and fast corners, netlist and the constraints of both modes
HANDOFF     := $(BUILD)/handoff
HANDOFF_RUN  = $(PNR_CMD) -threads $(NUM_CORES) $(CURDIR)/scripts/handoff_views.tcl
HANDOFF_RC   = $(PDK_ROOT)/sky130A/libs.tech/openlane

# The timing views and clock figures take the project's SRAM views of the
# corner, whatever view the flow ran on
HANDOFF_SRAM_SLOW  = $(CURDIR)/views/sram/$(SRAM_NAME)_ss_100C_1v60.lib
HANDOFF_SRAM_FAST  = $(CURDIR)/views/sram/$(SRAM_NAME)_ff_n40C_1v95.lib
HANDOFF_SLOW_LIBS  = $(CELL_KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(HANDOFF_SRAM_SLOW)
HANDOFF_FAST_LIBS  = $(CELL_KIT)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(HANDOFF_SRAM_FAST)

# $(1) database, $(2) folder, $(3) period
define handoff_views
	mkdir -p $(2)
	for mode in func shift; do \
	    HANDOFF_PART=views HANDOFF_MODE=$$mode HANDOFF_DB=$(1) HANDOFF_DIR=$(2) HANDOFF_PERIOD=$(3) \
	    SLOW_LIBS="$(HANDOFF_SLOW_LIBS)" HANDOFF_EXTRA_SDC="$(4)" \
	    CONSTRAINT_DIR=$(CURDIR)/constraints $(HANDOFF_RUN) > $(2)/views_$$mode.log 2>&1 \
	    || { tail -20 $(2)/views_$$mode.log; exit 1; }; done
	HANDOFF_PART=slow HANDOFF_DB=$(1) HANDOFF_DIR=$(2) HANDOFF_PERIOD=$(3) CORNER_LIBS="$(HANDOFF_SLOW_LIBS)" \
	    CORNER_RC_RULES=$(HANDOFF_RC)/rules.openrcx.sky130A.max.calibre \
	    $(HANDOFF_RUN) > $(2)/slow.log 2>&1 || (tail -20 $(2)/slow.log; false)
	HANDOFF_PART=fast HANDOFF_DB=$(1) HANDOFF_DIR=$(2) HANDOFF_PERIOD=$(3) CORNER_LIBS="$(HANDOFF_FAST_LIBS)" \
	    CORNER_RC_RULES=$(HANDOFF_RC)/rules.openrcx.sky130A.min.calibre \
	    $(HANDOFF_RUN) > $(2)/fast.log 2>&1 || (tail -20 $(2)/fast.log; false)
	grep -h "^SRAM view" $(2)/slow.log $(2)/fast.log
	grep -q "^SRAM view slow: $(CURDIR)/views/sram/$(SRAM_NAME)_ss_100C_1v60.lib$$" $(2)/slow.log
	grep -q "^SRAM view fast: $(CURDIR)/views/sram/$(SRAM_NAME)_ff_n40C_1v95.lib$$" $(2)/fast.log
	for corner in slow fast; do \
	    libs="$(HANDOFF_SLOW_LIBS)"; \
	    test $$corner = fast && libs="$(HANDOFF_FAST_LIBS)"; \
	    CLOCK_LIBS="$$libs" CLOCK_NOMINAL=1 CLOCK_DB=$(1) CLOCK_SPEF=$(2)/dfp_$$corner.spef CLK_PERIOD=$(3) \
	    SDC_FILE=$(CURDIR)/constraints/dfp_func.sdc PLATFORM_DIR=$(PLATFORM) \
	    $(PNR_CMD) -threads $(NUM_CORES) $(CURDIR)/scripts/clock_report.tcl > $(2)/clock_$$corner.txt 2>&1 \
	    || { tail -20 $(2)/clock_$$corner.txt; exit 1; }; \
	    echo "$$corner corner:"; grep -A5 "^clock " $(2)/clock_$$corner.txt; done
	cp $(basename $(1)).gds $(2)/dfp.gds
	$(call handoff_readback,$(2),$(3),$(2)/dfp.lef,readback,0)
	$(PYTHON_EXE) scripts/gds_readback.py --gds $(2)/dfp.gds --top dfp --macro $(SRAM_NAME) \
	    --width $$(cut -d' ' -f3 $(BUILD)/die.txt) --height $$(cut -d' ' -f4 $(BUILD)/die.txt) > $(2)/gds_readback.txt; \
	    status=$$?; cat $(2)/gds_readback.txt; exit $$status
	ls $(2)
endef

# Read the views of a hand-off folder back: abstract, timing views, netlist
# with its parasitics and constraints, in OpenROAD
# $(1) folder, $(2) period, $(3) abstract to read, $(4) report name,
# $(5) exit status expected
define handoff_readback
	sed -n 's/^export DIE_AREA *= *//p' $(BUILD)/floorplan.mk > $(BUILD)/die.txt
	HANDOFF_DIR=$(1) HANDOFF_PERIOD=$(2) READBACK_LEF=$(3) TECH_LEF=$(PLATFORM)/lef/sky130_fd_sc_hd.tlef \
	    CELL_LEF=$(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef SRAM_LEF_FILE=$(word 2,$(VIEWS)) \
	    CELL_LIBS="$(HANDOFF_SLOW_LIBS)" \
	    DIE_WIDTH=$$(cut -d' ' -f3 $(BUILD)/die.txt) DIE_HEIGHT=$$(cut -d' ' -f4 $(BUILD)/die.txt) \
	    openroad -no_splash -exit $(CURDIR)/scripts/handoff_readback.tcl > $(1)/$(4).txt 2>&1; status=$$?; \
	    grep -E "^(LEF|Liberty|Netlist|READBACK)" $(1)/$(4).txt || tail -5 $(1)/$(4).txt; test $$status -eq $(5)
endef

# The SRAM stage's databases, by the chain they end
stage_db = $(BUILD)/stage/$(1)/flow/results/sky130hd/dfp/stage/6_final.odb

handoff: final eco rev11
	$(MAKE) sram-stage STAGE_FROM=base
	$(MAKE) sram-stage STAGE_FROM=eco
	$(call handoff_views,$(RESULTS)/6_final.odb,$(HANDOFF)/base,13.0)
	$(call handoff_views,$(ECO_RESULTS)/6_final.odb,$(HANDOFF)/eco,12.5)
	$(call handoff_views,$(REV_RESULTS)/6_final.odb,$(HANDOFF)/rev11,12.5)
	$(call handoff_views,$(call stage_db,base),$(HANDOFF)/stage_base,13.0,$(CURDIR)/$(STAGE_DERATE))
	$(call handoff_views,$(call stage_db,eco),$(HANDOFF)/stage_eco,12.5,$(CURDIR)/$(STAGE_DERATE))
	$(MAKE) handoff-readback-fail-check
	$(MAKE) handoff-views-fail-check
	$(MAKE) handoff-dfp4
	$(MAKE) handoff-dfp100

# Views of one database: HANDOFF_DB, HANDOFF_OUT, HANDOFF_CLOCK
handoff-views:
	$(call handoff_views,$(HANDOFF_DB),$(HANDOFF_OUT),$(HANDOFF_CLOCK),$(HANDOFF_EXTRA_SDC))

# The views must be refused when the slow corner takes the kit's SRAM view
handoff-views-fail-check:
	! $(MAKE) handoff-views HANDOFF_DB=$(RESULTS)/6_final.odb HANDOFF_OUT=$(HANDOFF)/kit_view HANDOFF_CLOCK=13.0 \
	    HANDOFF_SRAM_SLOW=$(SRAM_KIT)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib > $(HANDOFF)/kit_view.log 2>&1
	grep -q "^SRAM view slow: $(SRAM_KIT)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib$$" $(HANDOFF)/kit_view/slow.log
	@echo "handoff-views-fail-check: views on the kit's SRAM view were refused"

# The read-back must fail on a copy of the base abstract without one pin
handoff-readback-fail-check:
	test -f $(HANDOFF)/base/dfp.lef || (echo "run make handoff first"; false)
	awk '/^  PIN depth_ready$$/ {skip = 1} !skip {print} /^  END depth_ready$$/ {skip = 0}' \
	    $(HANDOFF)/base/dfp.lef > $(HANDOFF)/base/broken.lef
	! cmp -s $(HANDOFF)/base/dfp.lef $(HANDOFF)/base/broken.lef
	$(call handoff_readback,$(HANDOFF)/base,13.0,$(HANDOFF)/base/broken.lef,broken_readback,1)
	grep -q "^READBACK FAIL: .*depth_ready" $(HANDOFF)/base/broken_readback.txt
	@echo "handoff-readback-fail-check: the missing pin was found"

# ----------------------------------------------------------------------------
# Revision 1.1 bench on both releases
# ----------------------------------------------------------------------------

# The revision 1.1 bench must fail on the release 1.0 RTL and pass on the
# revision 1.1 RTL. The forward run reads no register, so it can fail only
# on the depth of a confidence-0 pixel, and the regs run reads ID before any
# row. A failure counts only with the bench's own verdict and the expected
# message, so that a run that could not start is not taken for one.
REVISION_CHECK  := $(BUILD)/revision_check
REVISION_PERIOD := 12.5

.PHONY: revision-bench-check

# RTL and bench files of a design file
design_sources = $(shell python3 -c 'import json; d = json.load(open("$(1)")); print(" ".join(d["files"] + d["bench"]["files"]))')

# $(1) design file, $(2) run, $(3) log
revision_run = $(call sim_rtl,dfp_tb,$(GATE_MODELS) $(call design_sources,$(1)) +test=$(2) +period_ns=$(REVISION_PERIOD)) > $(3) 2>&1

# $(1) log
revision_passed = grep -A3 "^revision 1.1" $(1); test $$status -eq 0 && grep -q "^BENCH PASS" $(1) && \
	! grep -q "^BENCH FAIL" $(1)

revision-bench-check:
	mkdir -p $(REVISION_CHECK)
	$(call revision_run,design.json,forward,$(REVISION_CHECK)/release_1_0_forward.log); test $$? -ne 0
	grep -m 4 "sent with confidence 0 and depth" $(REVISION_CHECK)/release_1_0_forward.log
	grep "^BENCH FAIL" $(REVISION_CHECK)/release_1_0_forward.log
	$(call revision_run,design.json,regs,$(REVISION_CHECK)/release_1_0_regs.log); test $$? -ne 0
	grep -m 1 "ID read 0df00001, expected 0df00002" $(REVISION_CHECK)/release_1_0_regs.log
	grep "^BENCH FAIL" $(REVISION_CHECK)/release_1_0_regs.log
	$(call revision_run,designs/dfp_rev11.json,forward,$(REVISION_CHECK)/revision_1_1_forward.log); status=$$?; \
	    $(call revision_passed,$(REVISION_CHECK)/revision_1_1_forward.log)
	$(call revision_run,designs/dfp_rev11.json,regs,$(REVISION_CHECK)/revision_1_1_regs.log); status=$$?; \
	    $(call revision_passed,$(REVISION_CHECK)/revision_1_1_regs.log)
	@echo "revision-bench-check: release 1.0 fails on the depth and the ID, revision 1.1 passes"

# ----------------------------------------------------------------------------
# Four-bank derivative dfp4
# ----------------------------------------------------------------------------

# The revision 1.1 RTL with the four-bank package, built into build/dfp4 by
# the same stages and scripts. make dfp4-TARGET runs TARGET for dfp4.
DFP4_SOURCES := rtl/dfp4/dfp_pkg.sv $(filter-out rtl/dfp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
DFP4_MAKE     = $(MAKE) LEVEL=dfp4 NUM_BANKS=4 BUILD_DIR=build/dfp4 ECO_BUILD=build/dfp4/eco \
                RTL_SOURCES="$(DFP4_SOURCES)" REV_SOURCES="$(DFP4_SOURCES)"

.PHONY: signoff-dfp4 handoff-dfp4

dfp4-%:
	$(DFP4_MAKE) $*

signoff-dfp4:
	$(DFP4_MAKE) signoff-level

handoff-dfp4:
	$(DFP4_MAKE) final eco
	$(DFP4_MAKE) handoff-views HANDOFF_DB=$(CURDIR)/build/dfp4/flow/results/sky130hd/dfp/base/6_final.odb \
	    HANDOFF_OUT=$(CURDIR)/build/dfp4/handoff/base HANDOFF_CLOCK=13.0
	$(DFP4_MAKE) handoff-views HANDOFF_DB=$(CURDIR)/build/dfp4/eco/flow/results/sky130hd/dfp/eco/6_final.odb \
	    HANDOFF_OUT=$(CURDIR)/build/dfp4/handoff/eco HANDOFF_CLOCK=12.5
	$(DFP4_MAKE) sram-stage STAGE_FROM=base
	$(DFP4_MAKE) sram-stage STAGE_FROM=eco
	$(DFP4_MAKE) handoff-views HANDOFF_DB=$(CURDIR)/build/dfp4/stage/base/flow/results/sky130hd/dfp/stage/6_final.odb \
	    HANDOFF_OUT=$(CURDIR)/build/dfp4/handoff/stage_base HANDOFF_CLOCK=13.0 HANDOFF_EXTRA_SDC=$(CURDIR)/$(STAGE_DERATE)
	$(DFP4_MAKE) handoff-views HANDOFF_DB=$(CURDIR)/build/dfp4/stage/eco/flow/results/sky130hd/dfp/stage/6_final.odb \
	    HANDOFF_OUT=$(CURDIR)/build/dfp4/handoff/stage_eco HANDOFF_CLOCK=12.5 HANDOFF_EXTRA_SDC=$(CURDIR)/$(STAGE_DERATE)

# ----------------------------------------------------------------------------
# 100 MHz speed grade dfp100
# ----------------------------------------------------------------------------

# The revision 1.1 RTL with the speed grade's own units from rtl/dfp100,
# each in place of the file of the same name, at 10.0 ns, built into
# build/dfp100 on the two-bank core. make dfp100-TARGET runs TARGET for it.
DFP100_OWN     := $(sort $(wildcard rtl/dfp100/*.sv))
DFP100_SOURCES := $(foreach file,$(REV_SOURCES),$(firstword $(wildcard rtl/dfp100/$(notdir $(file))) $(file))) \
                  $(filter-out $(addprefix rtl/dfp100/,$(notdir $(REV_SOURCES))),$(DFP100_OWN))
DFP100_MAKE     = $(MAKE) LEVEL=dfp100 CLK_PERIOD=10.0 CROSSING_LIMIT=10.0 BUILD_DIR=build/dfp100 \
                  RTL_SOURCES="$(DFP100_SOURCES)" REV_SOURCES="$(DFP100_SOURCES)"

.PHONY: signoff-dfp100 handoff-dfp100

dfp100-%:
	$(DFP100_MAKE) $*

# Worst setup slack of each path class at the slow corner, of a placed stage
# (estimated wires, ideal clocks) or, with CLASS_SPEF, of a routed one
CLASS_STAGE ?= 3_place

path-classes: $(RESULTS)/$(CLASS_STAGE).odb
	CLASS_DB=$< CLASS_SPEF=$(CLASS_SPEF) SDC_FILE=$(CURDIR)/constraints/dfp_flow.sdc $(SLOW_LIBS) PLATFORM_DIR=$(PLATFORM) \
	    $(PNR_CMD) -threads $(NUM_CORES) $(CURDIR)/scripts/path_classes.tcl > $(BUILD)/path_classes_$(CLASS_STAGE).txt 2>&1; \
	    status=$$?; sed -n '/^class /,$$p' $(BUILD)/path_classes_$(CLASS_STAGE).txt; \
	    grep "^FAIL\|Error" $(BUILD)/path_classes_$(CLASS_STAGE).txt; exit $$status

# The floorplan check must fail on a reference with one SRAM moved
dfp100-reference-fail:
	test -f $(REFERENCE_DEF) || (echo "build the dfp floorplan first (make floorplan)"; false)
	mkdir -p build/dfp100
	awk '!done && /sky130_sram_1kbyte_1rw1r_32x256_8 \+ (PLACED|FIXED)/ { $$8 = $$8 + 2720; done = 1 } { print }' \
	    $(REFERENCE_DEF) > build/dfp100/moved_sram.def
	$(DFP100_MAKE) check-floorplan FLOORPLAN_REFERENCE_dfp100="--reference-def $(CURDIR)/build/dfp100/moved_sram.def" \
	    > build/dfp100/moved_sram.txt 2>&1; test $$? -ne 0
	grep "^MISS SRAM .*, reference " build/dfp100/moved_sram.txt
	@echo "dfp100-reference-fail: the moved SRAM was found"

# Sign-off of the speed grade: the dfp base first, whose final DEF its frozen
# check starts from, then its own layout, checks and sign-off
signoff-dfp100:
	$(MAKE) final
	$(DFP100_MAKE) signoff-base
	$(DFP100_MAKE) spares
	$(DFP100_MAKE) spares-fail-check
	$(MAKE) dfp100-reference-fail
	$(DFP100_MAKE) signoff-stage

# Views of the speed grade, and its abstract held to the outline and pin
# shapes of the dfp base abstract, with a moved pin as the failing case
DFP100_HANDOFF := $(CURDIR)/build/dfp100/handoff/base

handoff-dfp100:
	test -f $(HANDOFF)/base/dfp.lef || (echo "run make handoff first, for the dfp base abstract"; false)
	$(DFP100_MAKE) final
	$(DFP100_MAKE) handoff-views HANDOFF_DB=$(CURDIR)/build/dfp100/flow/results/sky130hd/dfp/base/6_final.odb \
	    HANDOFF_OUT=$(DFP100_HANDOFF) HANDOFF_CLOCK=10.0
	python3 scripts/compare_lef.py --lef $(DFP100_HANDOFF)/dfp.lef --reference $(HANDOFF)/base/dfp.lef
	awk '/^  PIN depth_ready$$/ {pin = 1} pin && /^ *RECT/ && !done {$$3 = $$3 + 0.46; $$5 = $$5 + 0.46; done = 1} {print}' \
	    $(DFP100_HANDOFF)/dfp.lef > $(DFP100_HANDOFF)/moved_pin.lef
	! python3 scripts/compare_lef.py --lef $(DFP100_HANDOFF)/moved_pin.lef --reference $(HANDOFF)/base/dfp.lef \
	    > $(DFP100_HANDOFF)/moved_pin.txt
	grep -q "^FAIL pin depth_ready shapes" $(DFP100_HANDOFF)/moved_pin.txt
	$(DFP100_MAKE) sram-stage
	$(DFP100_MAKE) handoff-views HANDOFF_DB=$(CURDIR)/build/dfp100/stage/base/flow/results/sky130hd/dfp/stage/6_final.odb \
	    HANDOFF_OUT=$(DFP100_HANDOFF)_stage HANDOFF_CLOCK=10.0 HANDOFF_EXTRA_SDC=$(CURDIR)/$(STAGE_DERATE)
	python3 scripts/compare_lef.py --lef $(DFP100_HANDOFF)_stage/dfp.lef --reference $(HANDOFF)/base/dfp.lef
	@echo "handoff-dfp100: the abstracts match dfp's, and the moved depth_ready pin was found"

# Least cycles from a row end to the next depth transfer in the frame run of
# the testbench, for each product, and the speed grade held to exactly two
# more than the two-bank revision 1.1 RTL
LATENCY_DIR := $(CURDIR)/build/latency

# $(1) design file, $(2) name
define stream_latency
	$(call sim_rtl,dfp_tb,$(GATE_MODELS) $(call design_sources,$(1)) +test=frame +period_ns=10.0 +pclk_ns=40.37 \
	    -vcd $(LATENCY_DIR)/$(2).vcd) > $(LATENCY_DIR)/$(2).log 2>&1 || (tail -5 $(LATENCY_DIR)/$(2).log; false)
	grep -q "^BENCH PASS" $(LATENCY_DIR)/$(2).log
	python3 scripts/stream_latency.py --vcd $(LATENCY_DIR)/$(2).vcd > $(LATENCY_DIR)/$(2).txt
	rm -f $(LATENCY_DIR)/$(2).vcd
	echo "$(2): $$(cat $(LATENCY_DIR)/$(2).txt)"
endef

# $(1) name of the base, $(2) name of the speed grade
latency_step = test $$(( $$(sed -n 's/^latency: least \([0-9]*\) .*/\1/p' $(LATENCY_DIR)/$(2).txt) - \
	$$(sed -n 's/^latency: least \([0-9]*\) .*/\1/p' $(LATENCY_DIR)/$(1).txt) )) -eq 2

.PHONY: latency-figures latency-figures-fail-check

latency-figures:
	mkdir -p $(LATENCY_DIR)
	$(call stream_latency,designs/dfp_rev11.json,dfp)
	$(call stream_latency,designs/dfp4.json,dfp4)
	$(call stream_latency,designs/dfp100.json,dfp100)
	$(call latency_step,dfp,dfp100) || (echo "latency: dfp100 is not two cycles behind dfp"; false)
	@echo "latency-figures: dfp100 is two cycles behind dfp"

# The comparison must fail with the two-bank RTL in the speed grade's place
latency-figures-fail-check: latency-figures
	! $(call latency_step,dfp,dfp)
	@echo "latency-figures-fail-check: equal latencies are refused"

# ----------------------------------------------------------------------------
# Re-timing by path class, and the SRAM views
# ----------------------------------------------------------------------------

include scripts/retime.mk
include char/char.mk
include eco/stage.mk

# ----------------------------------------------------------------------------
# Makefile : dfp build from synthesis to global route
# ----------------------------------------------------------------------------

# Settings
NUM_BANKS   ?= 2
NUM_CORES   ?= 8
CLK_PERIOD  ?= 13.0
BUILD_DIR   ?= build/dfp
RTL_SOURCES ?= rtl/dfp_pkg.sv $(filter-out rtl/dfp_pkg.sv,$(sort $(wildcard rtl/*.sv)))

include tools/tools.mk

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
export NUM_CORES CLK_PERIOD NUM_BANKS

ORFS = $(FLOW_MAKE) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(BUILD)/flow FLOW_VARIANT=base

.PHONY: all ci synth floorplan globalplace place cts-trial grt ci-flow check-floorplan check-floorplan-fail \
        check-flow-fail clean FORCE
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

$(NETLIST): $(call hashed,$(SYNTH_INPUTS) $(VIEWS)) $(BUILD)/settings/synth.txt
	mkdir -p $(@D)
	DESIGN_NAME=dfp SYNTH_OUT_DIR=$(@D) SYNTH_SOURCES="$(abspath $(RTL_SOURCES))" \
	SYNTH_SDC=$(CURDIR)/constraints/dfp_flow.sdc \
	SLOW_CELL_LIB=$(CELL_KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	SRAM_LIB=$(word 1,$(VIEWS)) SRAM_LEF=$(word 2,$(VIEWS)) \
	TECH_LEF=$(PLATFORM)/lef/sky130_fd_sc_hd.tlef CELL_LEF=$(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	$(SYNTH_CMD) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)

synth: $(NETLIST)

# Floorplan
$(BUILD)/floorplan.mk: $(call hashed,$(NETLIST) flow/floorplan.py $(VIEWS))
	python3 flow/floorplan.py --netlist $(NETLIST) --macro $(SRAM_NAME) \
	    --lef $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef --lef $(word 2,$(VIEWS)) --out $@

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
$(RESULTS)/3_3_place_gp.odb: $(call hashed,$(RESULTS)/2_floorplan.odb flow/scan_stitch.tcl)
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
$(RESULTS)/5_1_grt.odb: $(call hashed,$(RESULTS)/4_cts.odb flow/global_route_setup.tcl)
	$(ORFS) do-5_1_grt
	$(call save_def,$@)

grt: $(RESULTS)/5_1_grt.odb

# Continuous integration: benches, sign-off of the sources, flow to placement
ci:
	scripts/ci.sh

# CI: synthesis through placement, held to the constraints and the plan
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --config flow/config.mk \
    --lef $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef --lef $(word 2,$(VIEWS))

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

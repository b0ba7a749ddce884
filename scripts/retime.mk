# ----------------------------------------------------------------------------
# retime.mk : released databases re-timed by path class
# ----------------------------------------------------------------------------

# Setup and hold of each path class of a released database as it stands, at
# each corner, on the parasitics of a sign-off timing run and on the kit's
# SRAM view or the project's. The configuration gives the final DEF, the SRAM
# abstract, the func-mode SDC and the mode's variables. RETIME_SRAM_DERATE
# (a fraction, 0.05 for 5%) replaces the SDC's SRAM derate where it is set.
# RETIME_CLK_PERIOD and RETIME_CLK_HIGH (ns) set the period and the high
# phase of clk, and RETIME_EXTRA_SDC names files read after the mode's SDC.
RETIME_CONFIG      ?= dfp
RETIME_SRAM_VIEWS  ?= kit
RETIME_CORNERS     ?= ss_100C_1v60 ff_n40C_1v95
RETIME_THREADS     ?= 4
RETIME_SRAM_DERATE ?=
RETIME_CLK_PERIOD  ?=
RETIME_CLK_HIGH    ?=
RETIME_EXTRA_SDC   ?=
RETIME             := $(CURDIR)/build/retime/$(RETIME_CONFIG)
RETIME_SPEF_DIR    ?= $(RETIME)/signoff-$(RETIME_SRAM_VIEWS)/parasitics

# The project's views by corner: CORNER in the path stands for the corner name
RETIME_PROJECT_LIB ?=
retime_sram_lib_kit     = $(SRAM_KIT)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
retime_sram_lib_project = $(subst CORNER,$(1),$(RETIME_PROJECT_LIB))

.PHONY: retime-signoff retime-classes retime-classes-fail-check

# Files of a sign-off configuration, as shell exports
retime_inputs = python3 -c 'import os, shlex, string, tomllib; \
    config = tomllib.load(open("signoff/$(RETIME_CONFIG).toml", "rb")); \
    expand = lambda text: os.path.expandvars(string.Template(text).safe_substitute(config.get("vars", {}))); \
    mode = [mode for mode in config["mode"] if mode["name"] == "func"][0]; \
    macro = [macro for macro in config["macro"] if macro["name"] == "$(SRAM_NAME)"][0]; \
    names = {"RETIME_DEF": expand(config["files"]["def"]), "RETIME_SRAM_LEF": expand(macro["lef"]), \
             "RETIME_SDC": " ".join(expand(file) for file in mode["sdc"]), \
             "RETIME_MODE_VARS": " ".join(f"{name}={value}" for name, value in mode.get("vars", {}).items())}; \
    print("".join(f"export {name}={shlex.quote(value)}\n" for name, value in names.items()), end="")'

# The Makefile's own CLK_PERIOD and CROSSING_LIMIT are dropped, so that only
# the configuration's mode variables reach the SDC.
# $(1) corner, $(2) SPEF folder, $(3) SRAM view, $(4) output name, $(5) high
# phase of clk in place of RETIME_CLK_HIGH
define retime_corner
	. $(RETIME)/inputs.sh && env -u CLK_PERIOD -u CROSSING_LIMIT RETIME_CORNER=$(1) \
	    RETIME_TECH_LEF=$(PLATFORM)/lef/sky130_fd_sc_hd.tlef RETIME_CELL_LEF=$(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	    RETIME_SPEF=$(2)/$(1).spef RETIME_CELL_LIB=$(CELL_KIT)/lib/sky130_fd_sc_hd__$(1).lib \
	    RETIME_SRAM_LIB=$(3) RETIME_SRAM_DERATE=$(RETIME_SRAM_DERATE) RETIME_OUT=$(RETIME)/$(4) \
	    RETIME_CLK_PERIOD=$(RETIME_CLK_PERIOD) RETIME_CLK_HIGH=$(or $(5),$(RETIME_CLK_HIGH)) \
	    RETIME_EXTRA_SDC="$(RETIME_EXTRA_SDC)" \
	    openroad -no_splash -threads $(RETIME_THREADS) -exit $(CURDIR)/scripts/retime_classes.tcl > $(RETIME)/$(4).log 2>&1; \
	    status=$$?; grep "^retime classes:\|^FAIL\|^Error" $(RETIME)/$(4).log; \
	    test $$status -eq 0 && grep -q "^retime classes:" $(RETIME)/$(4).log
endef

# Parasitics at every corner, and sign-off's own setup and hold reports
retime-signoff:
	mkdir -p $(RETIME)
	env -u CLK_PERIOD -u CROSSING_LIMIT signoff run signoff/$(RETIME_CONFIG).toml --only timing -j $(RETIME_THREADS) \
	    --out $(RETIME)/signoff-$(RETIME_SRAM_VIEWS)

retime-classes:
	test -n "$(call retime_sram_lib_$(RETIME_SRAM_VIEWS),x)" || \
	    (echo "no SRAM view for RETIME_SRAM_VIEWS=$(RETIME_SRAM_VIEWS); the project's need RETIME_PROJECT_LIB"; false)
	mkdir -p $(RETIME)
	$(retime_inputs) > $(RETIME)/inputs.sh
	$(foreach corner,$(RETIME_CORNERS),( $(call retime_corner,$(corner),$(RETIME_SPEF_DIR),$(call \
	    retime_sram_lib_$(RETIME_SRAM_VIEWS),$(corner)),$(RETIME_SRAM_VIEWS)_$(corner)) ) &&) true

# The re-timing must fail on an SRAM view whose cell is renamed, on a
# missing SPEF, and on a high phase of clk longer than its period
retime-classes-fail-check:
	mkdir -p $(RETIME)/renamed
	$(retime_inputs) > $(RETIME)/inputs.sh
	sed 's/^cell ($(SRAM_NAME))/cell ($(SRAM_NAME)_renamed)/' $(retime_sram_lib_kit) > $(RETIME)/renamed/$(SRAM_NAME).lib
	! cmp -s $(retime_sram_lib_kit) $(RETIME)/renamed/$(SRAM_NAME).lib
	! ( $(call retime_corner,ss_100C_1v60,$(RETIME_SPEF_DIR),$(RETIME)/renamed/$(SRAM_NAME).lib,renamed_ss_100C_1v60) )
	grep -q "^FAIL SRAM view .* has no cell $(SRAM_NAME)$$" $(RETIME)/renamed_ss_100C_1v60.log
	! ( $(call retime_corner,ss_100C_1v60,$(RETIME)/missing,$(retime_sram_lib_kit),no_spef_ss_100C_1v60) )
	grep -q "^FAIL input file .*missing/ss_100C_1v60.spef is missing" $(RETIME)/no_spef_ss_100C_1v60.log
	! ( $(call retime_corner,ss_100C_1v60,$(RETIME_SPEF_DIR),$(retime_sram_lib_kit),long_high_ss_100C_1v60,40.0) )
	grep -q "^FAIL high phase 40.0 is not within the period of clk" $(RETIME)/long_high_ss_100C_1v60.log
	@echo "retime-classes-fail-check: the renamed SRAM cell, the missing SPEF and the high phase past the period were refused"


# ----------------------------------------------------------------------------
# Read reach
# ----------------------------------------------------------------------------

# The SRAM read of one database on the project's views, with the released
# SDC and with the SRAM at the 5% of every other cell: the read-limited
# period and the longest high phase of clk at ss and tt, each checked by a
# timing run, and the read levers with each corner's own delays. REACH_PHASES
# names a file of the macro's least phases (CORNER high_ns low_ns period_ns),
# and REACH_REUSE=1 reads the runs already made again, as for a new phase file
# on an unchanged database.
REACH            := $(CURDIR)/build/reach/$(RETIME_CONFIG)
REACH_PHASES     ?=
REACH_JOBS       ?= 2
REACH_REUSE      ?=
REACH_DERATE_SDC ?= $(CURDIR)/constraints/sram/dfp_sram_derate.sdc
# The specification's clock skew and insertion delay, which count the SRAM
# clock pins as sinks
REACH_SKEW       ?= 0.6
REACH_INSERTION  ?= 3.5

read_reach = . $(REACH)/inputs.sh && \
    RETIME_TECH_LEF=$(PLATFORM)/lef/sky130_fd_sc_hd.tlef RETIME_CELL_LEF=$(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
    python3 scripts/read_reach.py --config $(RETIME_CONFIG) --out $(REACH) --spef-dir $(RETIME_SPEF_DIR) \
    --cell-lib $(CELL_KIT)/lib/sky130_fd_sc_hd__CORNER.lib --sram-lib $(RETIME_PROJECT_LIB) \
    --derate-sdc $(REACH_DERATE_SDC) --skew $(REACH_SKEW) --insertion $(REACH_INSERTION) --jobs $(REACH_JOBS) --threads $(RETIME_THREADS)

.PHONY: read-reach read-reach-fail-check

read-reach:
	test -n "$(RETIME_PROJECT_LIB)" || (echo "read-reach times the project's views: set RETIME_PROJECT_LIB"; false)
	mkdir -p $(REACH)
	$(retime_inputs) > $(REACH)/inputs.sh
	$(read_reach) $(if $(REACH_PHASES),--phases $(REACH_PHASES)) $(if $(REACH_REUSE),--reuse)

# The check run must refuse the released clock, where the read misses, and
# the reach must refuse a phase file with a line it cannot read
read-reach-fail-check:
	test -n "$(RETIME_PROJECT_LIB)" || (echo "read-reach times the project's views: set RETIME_PROJECT_LIB"; false)
	mkdir -p $(REACH)/fail-check
	$(retime_inputs) > $(REACH)/inputs.sh
	! ( $(read_reach) --check ) 2> $(REACH)/fail-check/released.err
	grep -q "^FAIL read setup -[0-9.]* ns at period" $(REACH)/fail-check/released.err
	printf 'ss_100C_1v60 7.0 8.7\n' > $(REACH)/fail-check/phases.txt
	! ( $(read_reach) --phases $(REACH)/fail-check/phases.txt ) 2> $(REACH)/fail-check/phases.err
	grep -q "^FAIL .*phases.txt line 1 is not 'CORNER high_ns low_ns period_ns'" $(REACH)/fail-check/phases.err
	@echo "read-reach-fail-check: the released clock and the short phase line were refused"

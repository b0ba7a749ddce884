# ----------------------------------------------------------------------------
# mutant_proofs.mk : eqcheck proofs of surviving mutants against the RTL
# ----------------------------------------------------------------------------

MUTANT_DIR      = build/mutants
MUTANT_THREADS ?= 4
MUTANT_WALL    ?= 1800
MUTANT_INPUTS  := $(lastword $(MAKEFILE_LIST)) $(EQUIV_FILES) $(TOOLS_DIR)/synth.tcl \
                  $(sort $(wildcard rtl/*.sv rtl/*/*.sv))

# Keys of the proofs
# Both designs are compared from the reset that the design requires: rst_n
# and presetn low together for 4 rounds of both clocks. After it both resets
# are free inputs, so later resets of any length are compared too.
MUTANT_KEYS = --mode reset $(addprefix --reset ,$(EQUIV_RESETS)) --reset-cycles 4 --settle-on each_clock

# Configurations
MUTANT_SOURCES_rev11 = $(REV_SOURCES)
MUTANT_SOURCES_rel10 = $(RTL_SOURCES)
MUTANT_SOURCES_dfp4  = $(DFP4_SOURCES)
MUTANT_BANKS_rev11   = 2
MUTANT_BANKS_rel10   = 2
MUTANT_BANKS_dfp4    = 4

# Mutants: name, patch in tests/cases, configuration
MUTANTS = phase_valid_rev11:mutant_phase_valid:rev11 \
          phase_valid_rel10:mutant_phase_valid:rel10 \
          phase_valid_dfp4:mutant_phase_valid:dfp4 \
          reg_error_rev11:mutant_reg_error:rev11 \
          reg_error_rel10:mutant_reg_error:rel10 \
          first_stage_dfp4:mutant_first_stage:dfp4 \
          drain_valid_dfp4:mutant_drain_valid:dfp4

# A mutant that changes the outputs, for the failing case
MUTANT_FAIL = phase_valid_stuck_rev11:mutant_phase_valid_stuck:rev11

mutant_field = $(word $(2),$(subst :, ,$(1)))
mutant_names = $(foreach mutant,$(1),$(call mutant_field,$(mutant),1))

.PHONY: mutant-proofs mutant-proofs-fail-check mutant-proofs-report mutant-views

mutant-views:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(VIEWS)

# Unmutated RTL of each configuration
# Its netlist stands for that RTL in every proof of the configuration. The
# netlist's own proof against the RTL, with the same keys, must pass first,
# so that a mutant equal to the netlist is equal to the RTL.
define mutant_base
$(MUTANT_DIR)/base_$(1)/synth/dfp.v: NUM_CORES = $(MUTANT_THREADS)
$(MUTANT_DIR)/base_$(1)/synth/dfp.v: NUM_BANKS = $(MUTANT_BANKS_$(1))
$(MUTANT_DIR)/base_$(1)/synth/dfp.v: $(MUTANT_INPUTS) | mutant-views
	rm -rf $$(@D)
	$$(call synthesize,$$(MUTANT_SOURCES_$(1)),$$(@D))

$(MUTANT_DIR)/base_$(1)/reference.v: NUM_BANKS = $(MUTANT_BANKS_$(1))
$(MUTANT_DIR)/base_$(1)/reference.v: EQUIV_CUT_PORTS =
$(MUTANT_DIR)/base_$(1)/reference.v: $(MUTANT_INPUTS) | mutant-views
	$$(call equiv_reference,$$@,$$(MUTANT_SOURCES_$(1)))

$(MUTANT_DIR)/base_$(1)/verdict.txt: EQUIV_THREADS = $(MUTANT_THREADS)
$(MUTANT_DIR)/base_$(1)/verdict.txt: EQUIV_WALL = $(MUTANT_WALL)
$(MUTANT_DIR)/base_$(1)/verdict.txt: EQUIV_HINTS = $(MUTANT_DIR)/base_$(1)/synth/stages
$(MUTANT_DIR)/base_$(1)/verdict.txt: $(MUTANT_DIR)/base_$(1)/synth/dfp.v $(MUTANT_DIR)/base_$(1)/reference.v
	rm -f $$@
	date +%s > $$(@D)/start
	$$(call equiv_prove,$$(@D)/proof,$$<,$$(@D)/reference.v,0,$$(MUTANT_KEYS))
	cp $$(@D)/proof/run.log $$@
endef

# One mutant
# $(1) name, $(2) patch, $(3) configuration, $(4) eqcheck exit expected.
# The patched copy of rtl/ is read as the golden design, exactly as written,
# and the netlist of the unmutated RTL is the candidate.
define mutant_proof
$(MUTANT_DIR)/$(1)/reference.v: NUM_BANKS = $(MUTANT_BANKS_$(3))
$(MUTANT_DIR)/$(1)/reference.v: EQUIV_CUT_PORTS =
$(MUTANT_DIR)/$(1)/reference.v: tests/cases/$(2).patch $(MUTANT_INPUTS) | mutant-views
	rm -rf $$(@D) && mkdir -p $$(@D)
	cp -r rtl $$(@D)/rtl
	patch -s -d $$(@D) -p1 < tests/cases/$(2).patch
	$$(call equiv_reference,$$@,$$(addprefix $$(@D)/,$$(MUTANT_SOURCES_$(3))))

$(MUTANT_DIR)/$(1)/verdict.txt: EQUIV_THREADS = $(MUTANT_THREADS)
$(MUTANT_DIR)/$(1)/verdict.txt: EQUIV_WALL = $(MUTANT_WALL)
$(MUTANT_DIR)/$(1)/verdict.txt: EQUIV_HINTS = $(MUTANT_DIR)/base_$(3)/synth/stages
$(MUTANT_DIR)/$(1)/verdict.txt: $(MUTANT_DIR)/$(1)/reference.v $(MUTANT_DIR)/base_$(3)/verdict.txt
	rm -f $$@
	date +%s > $$(@D)/start
	$$(call equiv_prove,$$(@D)/proof,$(MUTANT_DIR)/base_$(3)/synth/dfp.v,$$<,$(4),$$(MUTANT_KEYS))
	cp $$(@D)/proof/run.log $$@
endef

$(foreach config,rev11 rel10 dfp4,$(eval $(call mutant_base,$(config))))
$(foreach mutant,$(MUTANTS) $(MUTANT_FAIL),$(eval $(call mutant_proof,$(call mutant_field,$(mutant),1),$(call \
    mutant_field,$(mutant),2),$(call mutant_field,$(mutant),3),$(if $(filter $(mutant),$(MUTANT_FAIL)),1,0))))

# Verdict and time of each proof that has run
define mutant_report
	@for name in $(foreach config,rev11 rel10 dfp4,base_$(config)) $(call mutant_names,$(MUTANTS) $(MUTANT_FAIL)); do \
	    run=$(MUTANT_DIR)/$$name; \
	    if [ -f $$run/proof/status ]; then \
	        seconds=$$(( $$(stat -c %Y $$run/proof/status) - $$(cat $$run/start) )); \
	        verdict=$$(grep -o "Verdict: [A-Z-]* (exit [0-9])" $$run/proof/run.log || echo "no verdict"); \
	        printf "%-26s %6s s  %s\n" $$name $$seconds "$$verdict"; \
	    else \
	        printf "%-26s %8s  %s\n" $$name "" "not run"; \
	    fi; \
	done
endef

# Targets
# Every listed mutant must be proved equal from reset; make -k runs them all.
mutant-proofs: $(foreach name,$(call mutant_names,$(MUTANTS)),$(MUTANT_DIR)/$(name)/verdict.txt)
	$(mutant_report)
	@echo "mutant-proofs: $(words $(MUTANTS)) mutants proved equal to the unmutated RTL from reset"

# The changed register must be named
mutant-proofs-fail-check: $(MUTANT_DIR)/$(call mutant_names,$(MUTANT_FAIL))/verdict.txt
	grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $<
	grep -q "suspect: u_lane\[2\]\.u_event_lane\.phase_valid" $<
	@echo "mutant-proofs-fail-check: the proof finds that $(call mutant_names,$(MUTANT_FAIL)) changes the outputs"

mutant-proofs-report:
	$(mutant_report)

# ----------------------------------------------------------------------------
# equiv.mk : eqcheck proof of a layout netlist against the RTL
# ----------------------------------------------------------------------------

EQUIV_THREADS ?= $(NUM_CORES)
EQUIV_WALL    ?= 900
EQUIV_FILES    = $(TOOLS_DIR)/equiv.mk $(TOOLS_DIR)/equiv_job.py

# Keys of the proof of a routed netlist. The clock tree copies each clock
# gate, and the latches of the copies power up apart, so no power-up of the
# routed netlist need act as one of the RTL (mode replace ends inconclusive).
# Both are compared after a reset instead: rst_n and presetn low for 4 rounds
# of both clocks, with library clock gates taken as the enables of their
# flops. The reset rounds themselves are not compared; the gate-level
# simulations of the final netlist run through the reset.
EQUIV_RESETS        = rst_n presetn
EQUIV_ROUTED_KEYS   = --mode reset $(addprefix --reset ,$(EQUIV_RESETS)) --reset-cycles 4 \
                      --settle-on each_clock --clock-gates as_enables

# Reference
# $(1) reference file, written from the RTL with the cut ports left out,
# $(2) sources (RTL_SOURCES if left out)
define equiv_reference
	mkdir -p $(dir $(1))
	$(SYNTH_EXE) ref --top $(EQUIV_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) -D DFP_NUM_BANKS=$(NUM_BANKS) \
	    $(addprefix --remove-port ,$(EQUIV_CUT_PORTS)) --findings $(1).findings -o $(1) $(or $(2),$(RTL_SOURCES)) \
	    > $(1).log 2>&1 || (tail -20 $(1).log; false)
endef

# Proof
# $(1) run folder, $(2) netlist, $(3) reference, $(4) exit code expected,
# $(5) further job keys.
# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real path of $(1) with its inputs copied to in/.
# The stages of synthesis only guide the search.
define equiv_prove
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(2) $(1)/in/netlist.v
	cp $(3) $(3).boxes $(EQUIV_LIBS) $(1)/in/
	cp -r $(EQUIV_HINTS) $(1)/in/stages
	python3 $(TOOLS_DIR)/equiv_job.py --top $(EQUIV_TOP) --reference in/$(notdir $(3)) --netlist in/netlist.v \
	    $(foreach lib,$(EQUIV_LIBS),--lib in/$(notdir $(lib))) $(addprefix --clock ,$(EQUIV_CLOCKS)) \
	    $(addprefix --hold ,$(EQUIV_HELD)) --hints in/stages --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL) \
	    $(5) --out $(1)/job.yaml
	cd $(1) && cd "$$(pwd -P)" && { timeout $$(($(EQUIV_WALL) + 120)) $(EQUIV_EXE) --config job.yaml \
	    > run.log 2>&1; echo $$? > status; }
	sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //' $(1)/run.log
	@echo "eqcheck exit $$(cat $(1)/status), expected $(4)"
	test "$$(cat $(1)/status)" = $(4)
	grep -q "(exit $(4))" $(1)/run.log
endef

# ----------------------------------------------------------------------------
# equiv.mk : eqcheck proof of a layout netlist against the RTL
# ----------------------------------------------------------------------------

EQUIV_THREADS ?= $(NUM_CORES)
EQUIV_WALL    ?= 900
EQUIV_FILES    = $(TOOLS_DIR)/equiv.mk $(TOOLS_DIR)/equiv_job.py

# Reference
# $(1) reference file, written from the RTL with the cut ports left out
define equiv_reference
	mkdir -p $(dir $(1))
	$(SYNTH_EXE) ref --top $(EQUIV_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) -D DFP_NUM_BANKS=$(NUM_BANKS) \
	    $(addprefix --remove-port ,$(EQUIV_CUT_PORTS)) --findings $(1).findings -o $(1) $(RTL_SOURCES) \
	    > $(1).log 2>&1 || (tail -20 $(1).log; false)
endef

# Proof
# $(1) run folder, $(2) netlist, $(3) reference, $(4) exit code expected.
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
	    --out $(1)/job.yaml
	cd $(1) && cd "$$(pwd -P)" && { timeout $$(($(EQUIV_WALL) + 120)) $(EQUIV_EXE) --config job.yaml \
	    > run.log 2>&1; echo $$? > status; }
	sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //' $(1)/run.log
	@echo "eqcheck exit $$(cat $(1)/status), expected $(4)"
	test "$$(cat $(1)/status)" = $(4)
	grep -q "(exit $(4))" $(1)/run.log
endef

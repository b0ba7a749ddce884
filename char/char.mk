# ----------------------------------------------------------------------------
# char.mk : SRAM views at the sign-off corners
# ----------------------------------------------------------------------------
# The macro is extracted with capacitance from the kit's layout, simulated in
# ngspice at each corner, and written as Liberty. Each ngspice run takes one
# core and about 1 GB; CHAR_JOBS runs go side by side.
CHAR         := $(CURDIR)/build/char
CHAR_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CHAR_JOBS    ?= 5
CHAR_ROUNDS  ?= 3
SRAM_VIEWS   := $(foreach corner,$(CHAR_CORNERS),views/sram/$(SRAM_NAME)_$(corner).lib)
char_section  = $(firstword $(subst _, ,$(1)))

.PHONY: sram-views sram-char sram-phases sram-history sram-history-control sram-plain sram-fast-check sram-fast-check-fail signoff-views signoff-databases

$(CHAR)/netlist/flat.gds: char/flatten_layout.py $(SRAM_KIT)/gds/$(SRAM_NAME).gds
	mkdir -p $(@D)
	$(PYTHON_EXE) char/flatten_layout.py $(SRAM_KIT)/gds/$(SRAM_NAME).gds $(SRAM_NAME) -o $@ --labels $(@D)/labels.txt

$(CHAR)/netlist/sram_flat.spice: $(CHAR)/netlist/flat.gds char/extract.tcl
	cd $(@D) && magic -dnull -noconsole -rcfile $(PDK_ROOT)/sky130A/libs.tech/magic/sky130A.magicrc \
	    $(CURDIR)/char/extract.tcl > extract.log 2>&1
	grep -q "^EXTRACTION FINISHED" $(@D)/extract.log

# Extracted and plain netlists with the models of each corner's section
$(CHAR)/netlist/extracted_%.spice: $(CHAR)/netlist/sram_flat.spice char/fast_netlist.py
	python3 char/fast_netlist.py $< sram_flat --section $* -o $@

$(CHAR)/netlist/plain_%.spice: char/fast_netlist.py
	mkdir -p $(@D)
	python3 char/fast_netlist.py $(SRAM_KIT)/spice/$(SRAM_NAME).spice $(SRAM_NAME) --section $* -o $@

# Which labelled flip-flop output follows which input
$(CHAR)/results/inputs.txt: $(CHAR)/netlist/sram_flat.spice char/flop_inputs.py
	mkdir -p $(@D)
	python3 char/flop_inputs.py $< -o $@

$(CHAR)/results/%.json: $(CHAR)/results/inputs.txt char/sram_char.py $(foreach section,ss tt ff,$(CHAR)/netlist/extracted_$(section).spice)
	python3 char/sram_char.py $* $(CHAR)/netlist/extracted_$(call char_section,$*).spice --out $(@D) \
	    --jobs $(CHAR_JOBS) --rounds $(CHAR_ROUNDS) --outputs $< --parts read,static,capture

# Least high and low phase of the clocks and the period that they make. One
# phase deck takes 35 to 80 minutes, so each corner's step is the finest
# whose search and period check fit in about four hours of runs. At the slow
# corner the read deck's half period fails, and the deck's read is later than
# the view's arc, so that corner has ends of its own and is judged on its own
# read (doc/sram_views.rst section 11). Where the deck with both least phases
# fails, as at the fast corner, the low phase is searched again with the high
# phase at its least
PHASE_ARGS_ss_100C_1v60 ?= --step 1.65 --passing 7.0 9.5 --failing 3.70 6.50 --own-window
PHASE_ARGS_tt_025C_1v80 ?= --step 0.2
PHASE_ARGS_ff_n40C_1v95 ?= --step 0.6
PHASE_JOBS              ?= 2

$(CHAR)/phases/%.json: $(CHAR)/results/%.json char/phase_search.py char/sram_char.py
	mkdir -p $(@D)
	python3 char/phase_search.py $* $(CHAR)/netlist/extracted_$(call char_section,$*).spice --results $< \
	    --out $(@D) $(PHASE_ARGS_$*) --jobs $(PHASE_JOBS)

# The read of ones after zeros on its own bitlines, at the least low phase and
# at the read deck's half period and a longer high phase, since a longer high
# phase gave a later read in the phase decks; at the typical corner the read
# outlasts the least low phase, so a long low phase is run too. The views take
# the worse of these decks and the read deck at each table point
# (doc/sram_views.rst section 12). The controls differ in the first read
# alone, which is in the other column, or run the read deck's sequence
HISTORY_ARGS_ss_100C_1v60 ?= --highs 7.0 14.0
HISTORY_ARGS_tt_025C_1v80 ?= --highs 5.0 10.0 --lows 4.65 10.0
HISTORY_ARGS_ff_n40C_1v95 ?= --highs 4.0 8.0
HISTORY_JOBS              ?= 4

$(CHAR)/history/%.json: $(CHAR)/results/%.json $(CHAR)/phases/%.json char/read_history.py char/sram_char.py
	mkdir -p $(@D)
	python3 char/read_history.py $* $(CHAR)/netlist/extracted_$(call char_section,$*).spice --results $< \
	    --phases $(CHAR)/phases/$*.json --out $(@D) $(HISTORY_ARGS_$*) --jobs $(HISTORY_JOBS)

$(CHAR)/history/%_control.json: $(CHAR)/results/%.json $(CHAR)/phases/%.json char/read_history.py char/sram_char.py
	mkdir -p $(@D)
	python3 char/read_history.py $* $(CHAR)/netlist/extracted_$(call char_section,$*).spice --results $< \
	    --phases $(CHAR)/phases/$*.json --out $(@D) --highs $(word 2,$(HISTORY_ARGS_$*)) --clock-slews 0.35 \
	    --first-word 0 --jobs 1

sram-history: $(foreach corner,$(CHAR_CORNERS),$(CHAR)/history/$(corner).json)

$(CHAR)/history/%_read_control.json: $(CHAR)/results/%.json $(CHAR)/phases/%.json char/read_history.py char/sram_char.py
	mkdir -p $(@D)
	python3 char/read_history.py $* $(CHAR)/netlist/extracted_$(call char_section,$*).spice --results $< \
	    --phases $(CHAR)/phases/$*.json --out $(@D) --highs $(word 2,$(HISTORY_ARGS_$*)) --clock-slews 0.35 \
	    --read-deck --jobs 1

sram-history-control: $(foreach corner,ss_100C_1v60 tt_025C_1v80,$(CHAR)/history/$(corner)_control.json) \
    $(CHAR)/history/ss_100C_1v60_read_control.json

$(CHAR)/views/$(SRAM_NAME)_%.lib: $(CHAR)/results/%.json $(CHAR)/phases/%.json $(CHAR)/history/%.json char/write_liberty.py
	mkdir -p $(@D)
	python3 char/write_liberty.py $< --phases $(CHAR)/phases/$*.json --history $(CHAR)/history/$*.json -o $@

sram-char: $(foreach corner,$(CHAR_CORNERS),$(CHAR)/results/$(corner).json)

sram-phases: $(foreach corner,$(CHAR_CORNERS),$(CHAR)/phases/$(corner).json)

sram-views: $(foreach corner,$(CHAR_CORNERS),$(CHAR)/views/$(SRAM_NAME)_$(corner).lib)

# Read arcs of the kit's plain netlist, beside the extracted ones
sram-plain: $(foreach section,ss tt ff,$(CHAR)/netlist/plain_$(section).spice)
	$(foreach corner,$(CHAR_CORNERS),python3 char/sram_char.py $(corner) \
	    $(CHAR)/netlist/plain_$(call char_section,$(corner)).spice --top $(SRAM_NAME) --out $(CHAR)/plain \
	    --parts read --clock-slews 0.05 > $(CHAR)/plain_$(corner).log 2>&1 &) wait
	$(foreach corner,$(CHAR_CORNERS),grep -q "written" $(CHAR)/plain_$(corner).log &&) true

# The evaluated models must equal the kit's library, and fail once spoiled
sram-fast-check:
	python3 char/check_fast.py

sram-fast-check-fail:
	! python3 char/check_fast.py --spoil
	@echo "sram-fast-check-fail: a spoiled model card was found"

# The views rebuilt, checked against fresh runs, and signed off as far as the
# sign-off can run them here (doc/sram_views.rst section 6)
signoff-views:
	$(MAKE) -j3 sram-views
	$(MAKE) sram-fast-check
	$(MAKE) sram-fast-check-fail
	$(MAKE) sram-resim-check
	$(MAKE) sram-resim-check-fail
	signoff run signoff/sram256x32.toml --only lock,liberty,rebuilt -j 4 --out build/signoff/sram256x32

# Binding arcs of the committed views against fresh runs at a point between
# the grid's points, at every corner; the failing case is a view whose
# read-valid arc is 20% short, judged against the same runs
char_resim = python3 char/resim_check.py $(1) $(2) $(CHAR)/netlist/extracted_$(call char_section,$(1)).spice \
    --out $(CHAR)/resim/$(1) --outputs $(CHAR)/results/inputs.txt

.PHONY: sram-resim-check sram-resim-check-fail

sram-resim-check: $(CHAR)/results/inputs.txt $(foreach section,ss tt ff,$(CHAR)/netlist/extracted_$(section).spice)
	mkdir -p $(CHAR)/resim
	$(foreach corner,$(CHAR_CORNERS),( $(call char_resim,$(corner),views/sram/$(SRAM_NAME)_$(corner).lib) \
	    > $(CHAR)/resim/$(corner).txt 2>&1 ) & ) wait
	cat $(foreach corner,$(CHAR_CORNERS),$(CHAR)/resim/$(corner).txt)
	$(foreach corner,$(CHAR_CORNERS),grep -q "^PASS views/sram/.* agrees with ngspice at $(corner)" $(CHAR)/resim/$(corner).txt &&) true

sram-resim-check-fail: sram-resim-check
	$(foreach corner,$(CHAR_CORNERS),python3 char/short_view.py views/sram/$(SRAM_NAME)_$(corner).lib 0.8 \
	    -o $(CHAR)/resim/short_$(corner).lib && \
	    ! $(call char_resim,$(corner),$(CHAR)/resim/short_$(corner).lib) > $(CHAR)/resim/short_$(corner).txt 2>&1 && \
	    grep -q "^FAIL $(corner) dout1 read data valid" $(CHAR)/resim/short_$(corner).txt &&) true
	@echo "sram-resim-check-fail: a view with a read-valid arc 20% short fails at every corner"

# ----------------------------------------------------------------------------
# config.mk : flow settings of the dfp, by stage
# ----------------------------------------------------------------------------

FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))
DFP_BUILD   ?= $(PROJECT_DIR)/build/dfp

# Design
export DESIGN_NAME     = dfp
export DESIGN_NICKNAME = dfp
export PLATFORM        = sky130hd

# Threads and seed
export NUM_CORES ?= 8
export OR_SEED   ?= 1

# Kit views
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_NAME    = sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_KIT_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export SRAM_LIB = $(DFP_BUILD)/views/$(SRAM_NAME)_TT_1p8V_25C.lib
export SRAM_LEF = $(DFP_BUILD)/views/$(SRAM_NAME).lef

export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)
export ADDITIONAL_GDS  = $(SRAM_KIT_DIR)/gds/$(SRAM_NAME).gds

# Corners (the SRAM has a typical view only, used at both)
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)
export FAST_LIB_FILES  = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB)

# Synthesis
export SYNTH_NETLIST_FILES = $(DFP_BUILD)/synth/dfp.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/dfp_flow.sdc
export DFP_SDC             = $(SDC_FILE)
export CLK_PERIOD         ?= 13.0

# Floorplan
-include $(DFP_BUILD)/floorplan.mk
export FASTROUTE_TCL       = $(FLOW_DIR)/routing_layers.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_placement.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export MACRO_HALO          = 10.0

# Routing layers (met5 carries supply only)
export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met4
export MIN_CLK_ROUTING_LAYER = met3

# Placement
export PLACE_DENSITY          = 0.50
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN      = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL   = $(FLOW_DIR)/tie_padding.tcl
export DONT_USE_CELLS        += sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf*

# Clock tree
export PRE_CTS_TCL            = $(FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -buf_list sky130_fd_sc_hd__clkbuf_16 -root_buf sky130_fd_sc_hd__clkbuf_16 \
                                -sink_clustering_size 40 -sink_clustering_max_diameter 100 \
                                -max_slew 0.5 -max_skew 0.4 -apply_ndr half
export HOLD_SLACK_MARGIN      = 0.15
export SETUP_SLACK_MARGIN     = 0.0

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_setup.tcl

# ----------------------------------------------------------------------------
# Detailed route and finish
# ----------------------------------------------------------------------------

# Repair after global route
# The hook repairs the reset paths of scan mode, then antennas. The stock
# antenna repair keeps no margin, so the hook repairs instead, 30% under each
# ratio; the router cures what is left.
export SKIP_ANTENNA_REPAIR   = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_repair.tcl

# Detailed route
export PRE_DETAIL_ROUTE_TCL  = $(FLOW_DIR)/detail_route_setup.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route_finish.tcl

# Fill
# Empty sites get filler cells only. Metal fill is left out, since the stock
# stream maps its shapes to the wrong layers and no density rule is checked.
export USE_FILL              = 0

# ----------------------------------------------------------------------------
# Four-bank derivative and 100 MHz speed grade
# ----------------------------------------------------------------------------

# The dfp4 outline is 1.24 times as wide and tall as the two-bank one. Its
# clock tree gives each bank's loop a hub, each SRAM clock pin a leaf and the
# spare flops no branch of their own, and its leaves are trimmed again at
# global route. Its spare flops stay near registers, its reset trees group
# far tops over a wider reach, and every scan output and presetn get a
# buffer of their own. The speed grade dfp100 takes the same rules on the
# two-bank outline.
ifneq ($(filter dfp4 dfp100,$(DFP_LEVEL)),)
export CLOCK_BANK_BRANCHES = 1
export CLOCK_MACRO_LEAVES  = 1
export CLOCK_SPARE_ON_LEAF = 1
export CLOCK_TAP_TINY      = 0
export CLOCK_GATE_FANOUT   = 8
export CLOCK_LEAF_SPAN     = 200
export CLOCK_TRIM          = 0.06
export SPARE_FLOP_REACH    = 150
export RESET_TREE_WIDE_TOP = 1
export SCAN_OUT_BUFFERS    = 1
export PORT_BUFFERS        = presetn
endif

# The speed grade's pixel pipeline packed at 0.50 into a block east of the
# north SRAMs, whose clock taps then detoured at global routing round the
# crowded channel between the line buffer and bank row B (insertion 4.6 ns).
# A lower density spreads it into the empty strip at the east edge, and the
# hubs of its taps are kept out of that channel.
ifeq ($(DFP_LEVEL),dfp100)
export PLACE_DENSITY   = 0.42
export CLOCK_HUB_CLEAR = 1
export CLOCK_HUB_TAP_REACH = 300
export SRAM_NETS_OFF_MET4  = 1
endif

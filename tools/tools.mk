# ----------------------------------------------------------------------------
# tools.mk : tool command lines for synthesis, layout and equivalence
# ----------------------------------------------------------------------------

TOOLS_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# Synthesis
SYNTH_EXE    ?= gatesyn
SYNTH_SCRIPT  = $(TOOLS_DIR)/synth.tcl
SYNTH_CMD     = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# Layout: the open flow's scripts run on the layout tool
export OPENROAD_EXE ?= /usr/local/bin/laypnr
PNR_CMD              = $(OPENROAD_EXE) -exit -no_init
FLOW_MAKE            = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile

# Equivalence
EQUIV_EXE ?= eqcheck

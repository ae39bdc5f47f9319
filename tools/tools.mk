# SYNTHESIS
SYNTH_CMD = gatesyn tools/synth.tcl
SYNTH_ENV = TOP=$(TOP) RTL_FILES="$(abspath $(RTL_FILES))" SDC_FILE=$(abspath $(SDC_FILE)) \
    SDC_DIR=$(SDC_DIR) NETLIST=$(SYNTH_DIR)/$(TOP).v STAGES_DIR=$(SYNTH_DIR)/stages \
    REPORTS_DIR=$(SYNTH_DIR)

# LAYOUT
# The router takes OpenROAD's Tcl, so the stage scripts under flow/ run on it unchanged.
LAYOUT_CMD = laypnr -threads $(THREADS) -exit
HANDOFF_CMD = laypnr -threads $(HANDOFF_THREADS) -exit

# EQUIVALENCE
REFERENCE_CMD = gatesyn ref --top $(TOP) --threads $(THREADS) \
    $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) \
    $(foreach port,$(SCAN_OUTPUTS),--remove-port $(port))
EQUIVALENCE_CMD = eqcheck --config
EQUIVALENCE_JOB = tools/eqcheck.yaml

# The router's own tree options: a skew bound (without one the tree spends skew on timing) and
# the sink slew.
CTS_OPTIONS = -max_skew $(CTS_MAX_SKEW) -max_sink_slew $(CTS_MAX_SLEW)

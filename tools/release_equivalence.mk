# RELEASE EQUIVALENCE
# Each call takes the folder of one release, whose in/ holds the checker's inputs, and the RTL.
# The reference names arrays flat as the netlist does, without which the proof of 1.0 ran out
# of its budget.
release_synth = TOP=$(TOP) THREADS=$(THREADS) RTL_FILES="$(2)" NETLIST=$(1)/in/net.v STAGES_DIR=$(1)/in/stages \
    REMOVED=$(1)/removed.txt gatesyn $(CURDIR)/tools/release_synth.tcl
release_reference = gatesyn ref --top $(TOP) --threads $(THREADS) --names flat --ignore-assertions \
    $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) -o $(1)/in/ref.v $(2)
release_summary = python3 $(CURDIR)/tools/release_summary.py $(1)/report.json
RELEASE_JOB = tools/release_equivalence.yaml
RELEASE_TOOL_FILES = tools/release_equivalence.mk tools/release_synth.tcl tools/release_summary.py $(RELEASE_JOB) \
    $(EQUIVALENCE_JOB)

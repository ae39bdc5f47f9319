export TOP := mfc
BUILD ?= build
FLOW_DIR := $(abspath flow)

include flow/config.mk
include tools/tools.mk
include tools/gatesim.mk
include tools/release_equivalence.mk

RTL_FILES ?= rtl/mfc_pkg.sv $(filter-out rtl/mfc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILE ?= constraints/mfc_func.sdc
SDC_DIR ?= /opt/signoff
SIGNOFF_CONFIG ?= signoff/mfc.toml
SIGNOFF_JOBS ?= 4
SCAN_OUTPUTS = scan_out
comma := ,
empty :=
space := $(empty) $(empty)
EQUIVALENCE_LIBS = $(subst $(space),$(comma)$(space),$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),"$(lib)"))

# BUILD FOLDER
# CI checks out without the link to the build cache, so build/ is made as a plain folder.
ifeq ($(BUILD),build)
$(shell [ -e build ] || { [ -L build ] && mkdir -p "$$(readlink build)"; } || mkdir -p build)
endif

STAGES := $(abspath $(BUILD))/$(TOP)
SYNTH_DIR := $(STAGES)/synth
FLOORPLAN_DIR := $(STAGES)/floorplan
PLACE_DIR := $(STAGES)/place
CTS_DIR := $(STAGES)/cts
ROUTE_DIR := $(STAGES)/route
ECO_DIR := $(STAGES)/eco
FINAL_DIR := $(STAGES)/final
EQUIVALENCE_DIR := $(realpath $(BUILD))/$(TOP)/equivalence

# LAYOUTS
# Release 1.1's layout (mfc) and the layout of the ECOs on it (eco) each have a database,
# netlist, SPEF, GDS and scan chains. The own checks and the hand-off views read the one that
# LAYOUT names. The ECOs' layout is release 1.4, so it is the default. The layouts of releases
# 1.2 (the link-window stage) and 1.3 (the reset-window stage) are kept as the starts of the
# stages after them. The speed ECO changes no scan chain, so 1.4's chains are 1.3's.
ECO_STAGES := $(abspath $(BUILD))/mfc_eco
ECO_LAYOUT_DIR := $(ECO_STAGES)/layout
ECO_RESET_DIR := $(ECO_STAGES)/reset
ECO_SPEED_DIR := $(ECO_STAGES)/speed
ECO_FINAL_DIR := $(ECO_STAGES)/final

# Release 1.4 holds SLVT cells, so its sessions and checks also read the SLVT views.
SPEED_KIT = SLOW_LIBS='$(SLOW_LIBS) $(SLVT_SLOW_LIBS)' FAST_LIBS='$(FAST_LIBS) $(SLVT_FAST_LIBS)' \
    TYPICAL_LIBS='$(TYPICAL_LIBS) $(SLVT_TYPICAL_LIBS)' CELL_LEF='$(CELL_LEF) $(SLVT_CELL_LEF)'

LAYOUT ?= eco
ifeq ($(LAYOUT),mfc)
LAYOUT_STAGES := $(STAGES)
LAYOUT_ODB := $(ECO_DIR)/$(TOP).odb
LAYOUT_FINAL := $(FINAL_DIR)
LAYOUT_CHAINS := $(PLACE_DIR)/scan_chains.txt
LAYOUT_KIT =
LAYOUT_SLOW_LIBS = $(SLOW_LIBS)
LAYOUT_CELL_LEF = $(CELL_LEF)
LINK_WINDOWS = +fab_link_low_cycles=8 +rfl_link_low_cycles=6
# Release 1.1 is a 933 MHz layout; its constraints are handed off for that grade only.
HANDOFF_GRADES = 933=$(CLK_PERIOD_PS)
else ifeq ($(LAYOUT),eco)
LAYOUT_STAGES := $(ECO_STAGES)
LAYOUT_ODB := $(ECO_SPEED_DIR)/$(TOP).odb
LAYOUT_FINAL := $(ECO_FINAL_DIR)
LAYOUT_CHAINS := $(ECO_RESET_DIR)/scan_chains.txt
LAYOUT_KIT = $(SPEED_KIT)
LAYOUT_SLOW_LIBS = $(SLOW_LIBS) $(SLVT_SLOW_LIBS)
LAYOUT_CELL_LEF = $(CELL_LEF) $(SLVT_CELL_LEF)
LINK_WINDOWS = +fab_link_low_cycles=12 +rfl_link_low_cycles=12
HANDOFF_GRADES = 933=$(CLK_PERIOD_PS) 1067=$(FAST_GRADE_PERIOD_PS)
else
$(error LAYOUT is mfc or eco, not $(LAYOUT))
endif
NETLIST = $(LAYOUT_FINAL)/$(TOP).v
CHAINS = $(LAYOUT_CHAINS)
GATE_BUILD = $(BUILD)/gate/$(LAYOUT)

.PHONY: eco-sources eco-synth eco-link eco-reset eco-speed handoff-views own-checks all synth floorplan place cts route eco final signoff check-vt check-final clock-report handoff views ci-flow equivalence release-equivalence early check-floorplan ci power-sources picture model clean FORCE
.DELETE_ON_ERROR:

all: place

# CONTENT STAMPS
# A stage's stamp holds the hashes of its input files and the settings that it reads. It is
# rewritten only when these change, so a stage runs again only when its inputs' content does.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs changed: $@"; fi
endef

# SYNTHESIS
SYNTH_SETTINGS = TOP=$(TOP) DONT_USE='$(DONT_USE)' MACRO_NAMES='$(MACRO_NAMES)' THREADS=$(THREADS) \
    SLOW_LIBS='$(SLOW_LIBS)' CLK_PERIOD_PS=$(CLK_PERIOD_PS)

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILE) $(SDC_DIR)/sdc.tcl tools/synth.tcl,$(SYNTH_SETTINGS))

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH_ENV) $(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(cells|registers|area) ' $(SYNTH_DIR)/synth.log

synth: $(SYNTH_DIR)/$(TOP).v

# FLOORPLAN
FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl flow/pdn.tcl
FLOORPLAN_SETTINGS = $(SYNTH_SETTINGS) PROJECTED_CELL_AREA=$(PROJECTED_CELL_AREA) TARGET_UTIL=$(TARGET_UTIL) ASPECT=$(ASPECT) CORE_MARGIN=$(CORE_MARGIN) \
    MACRO_HALO=$(MACRO_HALO) BANK_CHANNEL=$(BANK_CHANNEL) HOLD_CELLS_PER_PIN=$(HOLD_CELLS_PER_PIN) HOLD_CELL=$(HOLD_CELL) \
    PIN_FACE_FILL=$(PIN_FACE_FILL) TAP_CELL=$(TAP_CELL) TAP_DISTANCE=$(TAP_DISTANCE) \
    SCAN_CELL=$(SCAN_CELL) BUMP_PITCH=$(BUMP_PITCH) BUMP_PAD=$(BUMP_PAD) \
    ASYNC_INPUTS='$(ASYNC_INPUTS)'

$(FLOORPLAN_DIR)/inputs.sha: $(SYNTH_DIR)/$(TOP).v FORCE
	$(call stamp,$< $(SDC_FILE) $(FLOORPLAN_SCRIPTS) $(TECH_LEF) $(MACRO_LEF),$(FLOORPLAN_SETTINGS))

$(FLOORPLAN_DIR)/$(TOP).odb: $(FLOORPLAN_DIR)/inputs.sha
	NETLIST=$(SYNTH_DIR)/$(TOP).v SDC_FILE=$(abspath $(SDC_FILE)) FLOW_DIR=$(FLOW_DIR) \
	RESULTS_DIR=$(FLOORPLAN_DIR) REPORTS_DIR=$(FLOORPLAN_DIR) \
	$(LAYOUT_CMD) flow/floorplan.tcl > $(FLOORPLAN_DIR)/floorplan.log 2>&1 \
	    || { tail -40 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }
	grep -E '^(outline|scan swap)' $(FLOORPLAN_DIR)/floorplan.log

floorplan: $(FLOORPLAN_DIR)/$(TOP).odb

# PLACEMENT
PLACE_SCRIPTS = flow/place.tcl flow/scan_stitch.tcl
PLACE_SETTINGS = $(FLOORPLAN_SETTINGS) PLACE_DENSITY=$(PLACE_DENSITY) SIGNAL_LAYERS=$(SIGNAL_LAYERS) \
    LAYER_ADJUST=$(LAYER_ADJUST) SCAN_CHAINS=$(SCAN_CHAINS) LOCKUP_CELL=$(LOCKUP_CELL) \
    SCAN_EN_GROUP=$(SCAN_EN_GROUP) SCAN_CLOCK=$(SCAN_CLOCK)

$(PLACE_DIR)/inputs.sha: $(FLOORPLAN_DIR)/$(TOP).odb FORCE
	$(call stamp,$< $(SDC_FILE) $(PLACE_SCRIPTS),$(PLACE_SETTINGS))

$(PLACE_DIR)/$(TOP).def: $(PLACE_DIR)/inputs.sha
	ODB=$(FLOORPLAN_DIR)/$(TOP).odb SDC_FILE=$(abspath $(SDC_FILE)) FLOW_DIR=$(FLOW_DIR) \
	RESULTS_DIR=$(PLACE_DIR) REPORTS_DIR=$(PLACE_DIR) \
	$(LAYOUT_CMD) flow/place.tcl > $(PLACE_DIR)/place.log 2>&1 \
	    || { tail -40 $(PLACE_DIR)/place.log; exit 1; }
	grep -E '^(placed|scan chains|check)' $(PLACE_DIR)/place.log

place: $(PLACE_DIR)/$(TOP).def

# CLOCK TREE
# Each mode's constraints source the shared file and the sign-off Tcl library, so both count as inputs.
SDC_INPUTS = $(foreach mode,$(MODES),constraints/mfc_$(mode).sdc) constraints/mfc.sdc $(SDC_DIR)/sdc.tcl
CTS_SCRIPTS = flow/session.tcl flow/cts.tcl
CTS_SETTINGS = $(PLACE_SETTINGS) MODES='$(MODES)' FAST_LIBS='$(FAST_LIBS)' CLOCK_LAYER=$(CLOCK_LAYER) \
    PORT_BUFFER=$(PORT_BUFFER)     CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER) CTS_BUFFERS='$(CTS_BUFFERS)' MACRO_CLOCK_BUFFER=$(MACRO_CLOCK_BUFFER) CTS_OPTIONS='$(CTS_OPTIONS)' \
    SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) HOLD_DELAY_CELLS='$(HOLD_DELAY_CELLS)'

$(CTS_DIR)/inputs.sha: $(PLACE_DIR)/$(TOP).def FORCE
	$(call stamp,$(PLACE_DIR)/$(TOP).odb $(SDC_INPUTS) $(CTS_SCRIPTS),$(CTS_SETTINGS))

$(CTS_DIR)/$(TOP).odb: $(CTS_DIR)/inputs.sha
	ODB=$(PLACE_DIR)/$(TOP).odb CONSTRAINTS_DIR=$(abspath constraints) FLOW_DIR=$(FLOW_DIR) \
	RESULTS_DIR=$(CTS_DIR) REPORTS_DIR=$(CTS_DIR) CTS_OPTIONS='$(CTS_OPTIONS)' \
	$(LAYOUT_CMD) flow/cts.tcl > $(CTS_DIR)/cts.log 2>&1 \
	    || { tail -40 $(CTS_DIR)/cts.log; exit 1; }
	grep -E '^ *(tree|cts|macro clock pins|check)' $(CTS_DIR)/cts.log

cts: $(CTS_DIR)/$(TOP).odb

# ROUTING
ROUTE_SCRIPTS = flow/session.tcl flow/route.tcl
ROUTE_SETTINGS = $(CTS_SETTINGS) SIGNAL_LAYERS=$(SIGNAL_LAYERS) ROUTE_LAYER_ADJUST='$(ROUTE_LAYER_ADJUST)' \
    ROUTE_THREADS=$(ROUTE_THREADS) FILL_CELLS='$(FILL_CELLS)' RCX_RULES=$(RCX_RULES)

$(ROUTE_DIR)/inputs.sha: $(CTS_DIR)/$(TOP).odb FORCE
	$(call stamp,$< $(SDC_INPUTS) $(ROUTE_SCRIPTS),$(ROUTE_SETTINGS))

$(ROUTE_DIR)/$(TOP).odb: $(ROUTE_DIR)/inputs.sha
	ODB=$(CTS_DIR)/$(TOP).odb CONSTRAINTS_DIR=$(abspath constraints) FLOW_DIR=$(FLOW_DIR) \
	RESULTS_DIR=$(ROUTE_DIR) REPORTS_DIR=$(ROUTE_DIR) \
	$(LAYOUT_CMD) flow/route.tcl > $(ROUTE_DIR)/route.log 2>&1 \
	    || { tail -40 $(ROUTE_DIR)/route.log; exit 1; }
	grep -E '^ *(global_route|repaired_global_route|global route|repaired global route|detailed route|route|check)' $(ROUTE_DIR)/route.log

route: $(ROUTE_DIR)/$(TOP).odb

# ECO
# Repairs what the extracted wires still miss, and passes the routed design on unchanged when
# nothing misses.
ECO_SCRIPTS = flow/session.tcl flow/eco.tcl

$(ECO_DIR)/inputs.sha: $(ROUTE_DIR)/$(TOP).odb FORCE
	$(call stamp,$< $(SDC_INPUTS) $(ECO_SCRIPTS),$(ROUTE_SETTINGS))

$(ECO_DIR)/$(TOP).odb: $(ECO_DIR)/inputs.sha
	ODB=$(ROUTE_DIR)/$(TOP).odb CONSTRAINTS_DIR=$(abspath constraints) FLOW_DIR=$(FLOW_DIR) \
	RESULTS_DIR=$(ECO_DIR) REPORTS_DIR=$(ECO_DIR) \
	$(LAYOUT_CMD) flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 \
	    || { tail -40 $(ECO_DIR)/eco.log; exit 1; }
	grep -E '^ *(routed|eco|check)' $(ECO_DIR)/eco.log

eco: $(ECO_DIR)/$(TOP).odb

# FINAL LAYOUT
# KLayout streams the DEF with the cells' GDS. The SRAMs have no layout and stay as abstracts.
FINAL_SETTINGS = $(ROUTE_SETTINGS) CELL_GDS='$(CELL_GDS)' KLAYOUT_TECH=$(KLAYOUT_TECH) \
    GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)'

$(FINAL_DIR)/inputs.sha: $(ECO_DIR)/$(TOP).odb FORCE
	$(call stamp,$< $(SDC_INPUTS) flow/session.tcl flow/final.tcl scripts/merge_gds.py,$(FINAL_SETTINGS))

$(FINAL_DIR)/$(TOP).gds: $(FINAL_DIR)/inputs.sha
	ODB=$(ECO_DIR)/$(TOP).odb CONSTRAINTS_DIR=$(abspath constraints) FLOW_DIR=$(FLOW_DIR) \
	RESULTS_DIR=$(FINAL_DIR) REPORTS_DIR=$(FINAL_DIR) \
	$(LAYOUT_CMD) flow/final.tcl > $(FINAL_DIR)/final.log 2>&1 \
	    || { tail -40 $(FINAL_DIR)/final.log; exit 1; }
	grep -E '^ *(final|check)' $(FINAL_DIR)/final.log
	python3 scripts/merge_gds.py --def $(FINAL_DIR)/$(TOP).def --top $(TOP) --tech $(KLAYOUT_TECH) \
	    --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) --gds $(CELL_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	    --out $@ > $(FINAL_DIR)/merge.log 2>&1 || { tail -20 $(FINAL_DIR)/merge.log; exit 1; }
	cat $(FINAL_DIR)/merge.log

final: $(FINAL_DIR)/$(TOP).gds

# SIGN-OFF
# The configurations read the layouts from build/, so this runs on the default build folder.
# Release 1.1 (mfc) and the ECOs' layout at 933 MHz (mfc_eco) are judged side by side. The same
# layout at 1,066.7 MHz (mfc_1067) follows, beside the project's own checks on each layout, each
# even where another failed: three sign-off runs at once need more than the machine's 47 GB (one
# was stopped for memory in a trial). The gate-level simulations (scan
# shift through every chain, capture, MBIST through the TAP and the four-state reset) take each
# layout's final netlist and are defined with the simulator's commands.
SIGNOFF_FLAGS ?=
ECO_SIGNOFF_CONFIG ?= signoff/mfc_eco.toml
FAST_SIGNOFF_CONFIG ?= signoff/mfc_1067.toml
LAYOUT_CHECKS = check-vt check-final clock-report gate-scan gate-capture gate-bist gate-reset
SIGNOFF_LOGS := $(abspath $(BUILD))/signoff_logs

# The hand-off views come first, because sign-off holds the committed abstract and pin order
# equal to the ones just built, for 1.1 as for 1.4.
signoff: $(FINAL_DIR)/$(TOP).gds $(ECO_FINAL_DIR)/$(TOP).gds
	@test "$(realpath $(BUILD))" = "$(realpath build)" \
	    || { echo "sign-off reads build/, not $(BUILD)"; exit 1; }
	$(MAKE) LAYOUT=mfc handoff-views
	$(MAKE) LAYOUT=eco handoff
	@mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/mfc.log 2>&1 & release=$$!; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/mfc_eco.log 2>&1 & eco=$$!; \
	wait $$release || status=1; \
	wait $$eco || status=1; \
	signoff run $(FAST_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/mfc_1067.log 2>&1 & fast=$$!; \
	for layout in mfc eco; do \
	    $(MAKE) LAYOUT=$$layout own-checks || status=1; \
	done; \
	$(MAKE) release-equivalence || { echo "own check failed: release-equivalence"; status=1; }; \
	wait $$fast || status=1; \
	cat $(SIGNOFF_LOGS)/mfc.log $(SIGNOFF_LOGS)/mfc_eco.log $(SIGNOFF_LOGS)/mfc_1067.log; \
	exit $$status

own-checks:
	status=0; \
	for check in $(LAYOUT_CHECKS); do \
	    $(MAKE) LAYOUT=$(LAYOUT) $$check || { echo "own check failed: $$check on $(LAYOUT)"; status=1; }; \
	done; \
	exit $$status

# The specification's SLVT limit, counted on the final netlist.
check-vt: $(LAYOUT_FINAL)/$(TOP).gds
	python3 scripts/check_vt_share.py $(LAYOUT_FINAL)/$(TOP).v --limit-pct 32

# The floorplan and scan targets, held on the final layout.
check-final: $(LAYOUT_FINAL)/$(TOP).gds
	python3 scripts/check_floorplan.py --final --def $(LAYOUT_FINAL)/$(TOP).def --config flow/config.mk \
	    --chains $(LAYOUT_CHAINS) --swap-report $(FLOORPLAN_DIR)/scan_swap.txt \
	    --lef $(TECH_LEF) $(LAYOUT_CELL_LEF) $(MACRO_LEF)

# CLOCK REPORT
# Insertion delay, skew and slew of both trees in every mode at every corner, from the ECO
# stage's database, which is the final one, and the clock pins that no clock reaches in the
# open timer. It stays phony so that its table outlives a failure.
OPEN_TIMER = sta
clock-report: $(LAYOUT_FINAL)/$(TOP).gds
	$(LAYOUT_KIT) ODB=$(LAYOUT_ODB) SPEF=$(LAYOUT_FINAL)/$(TOP).spef NETLIST=$(LAYOUT_FINAL)/$(TOP).v CONSTRAINTS_DIR=$(abspath constraints) \
	FLOW_DIR=$(FLOW_DIR) RESULTS_DIR=$(LAYOUT_FINAL) REPORTS_DIR=$(LAYOUT_FINAL) OPEN_TIMER='$(OPEN_TIMER)' \
	$(LAYOUT_CMD) scripts/clock_report.tcl > $(LAYOUT_FINAL)/clock_report.log 2>&1 \
	    || { grep -E '^(clock|check)' $(LAYOUT_FINAL)/clock_report.log; tail -5 $(LAYOUT_FINAL)/clock_report.log; exit 1; }
	grep -E '^(clock|check)' $(LAYOUT_FINAL)/clock_report.log

# HAND-OFF VIEWS
# Each mode's Liberty at each corner is written in a session of its own, and one more session
# writes the views that do not change with the corner. The sessions stay small, so that -j runs
# them side by side.
HANDOFF_DIR := $(LAYOUT_STAGES)/handoff
HANDOFF_CORNERS = ss tt ff
HANDOFF_THREADS = 2
# The bist model equals the func model in every port arc at every corner, because the two
# modes differ only in the collar select, which steers internal paths into the macros. Its
# minimum period of clk is at most func's, so the func Liberty serves bist.
HANDOFF_MODES = func shift capture
HANDOFF_LIBS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(mode)_$(corner).lib))
# Each mode's constraints are handed off for every grade of the layout, named by the grade
# (mfc_func_933.sdc, mfc_func_1067.sdc). The models' arcs do not depend on the clk period, so
# they are written from the 933 MHz constraints and serve both grades.
HANDOFF_COMMON = $(addprefix $(HANDOFF_DIR)/$(TOP),.lef .v _physical.v \
    $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(MODES),_$(mode)_$(firstword $(subst =, ,$(grade))).sdc)))
HANDOFF_ENV = $(LAYOUT_KIT) ODB=$(LAYOUT_ODB) SPEF=$(LAYOUT_FINAL)/$(TOP).spef CONSTRAINTS_DIR=$(abspath constraints) \
    FLOW_DIR=$(FLOW_DIR) RESULTS_DIR=$(HANDOFF_DIR) REPORTS_DIR=$(HANDOFF_DIR)/reports HANDOFF_GRADES='$(HANDOFF_GRADES)'

# The sessions take their thread count from their own command. A target-specific THREADS would
# reach the flow's stages through the prerequisites and change their content stamps.

$(HANDOFF_DIR)/$(TOP)_%.lib: $(LAYOUT_FINAL)/$(TOP).gds $(SDC_INPUTS) flow/handoff.tcl
	@mkdir -p $(HANDOFF_DIR)/reports
	MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) $(HANDOFF_ENV) \
	$(HANDOFF_CMD) flow/handoff.tcl > $(HANDOFF_DIR)/handoff_$*.log 2>&1 \
	    || { tail -40 $(HANDOFF_DIR)/handoff_$*.log; exit 1; }
	grep -E '^handoff' $(HANDOFF_DIR)/handoff_$*.log

$(HANDOFF_COMMON) &: $(LAYOUT_FINAL)/$(TOP).gds $(SDC_INPUTS) flow/handoff.tcl
	@mkdir -p $(HANDOFF_DIR)/reports
	MODE=common CORNER=ss $(HANDOFF_ENV) \
	$(HANDOFF_CMD) flow/handoff.tcl > $(HANDOFF_DIR)/handoff_common.log 2>&1 \
	    || { tail -40 $(HANDOFF_DIR)/handoff_common.log; exit 1; }
	grep -E '^handoff' $(HANDOFF_DIR)/handoff_common.log

# Each model session lists the arcs of its own that a path through an SRAM sets.
$(HANDOFF_DIR)/$(TOP)_sram_arcs.txt: $(HANDOFF_LIBS)
	{ echo "mode corner pin arc model_ps macro_path_ps macro estimate"; \
	  cat $(patsubst $(HANDOFF_DIR)/%.lib,$(HANDOFF_DIR)/reports/sram_arcs_%.txt,$^); } | column -t > $@

# The kit's extraction rules hold one process corner, so one SPEF serves the maximum and the
# minimum RC corner alike.
$(HANDOFF_DIR)/$(TOP).spef $(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_DIR)/%: $(LAYOUT_FINAL)/$(TOP).gds
	@mkdir -p $(HANDOFF_DIR)
	cp $(LAYOUT_FINAL)/$* $@

$(HANDOFF_DIR)/$(TOP)_pins.csv: $(LAYOUT_FINAL)/$(TOP).gds scripts/pin_order.py
	@mkdir -p $(HANDOFF_DIR)
	python3 scripts/pin_order.py --def $(LAYOUT_FINAL)/$(TOP).def --out $@

handoff: $(HANDOFF_COMMON) $(HANDOFF_LIBS) $(addprefix $(HANDOFF_DIR)/$(TOP),_sram_arcs.txt .gds .spef _pins.csv)

handoff-views: $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP)_pins.csv

# The abstract and the pin order are committed, and sign-off holds them equal to the built ones.
views: $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP)_pins.csv
	@mkdir -p views
	cp $^ views/

ci-flow: place

# EQUIVALENCE
# The checker refuses inputs in its working folder and paths through a link, so it runs in the
# real folder with its inputs one level below.
$(STAGES)/equivalence.sha: $(PLACE_DIR)/$(TOP).def FORCE
	$(call stamp,$(PLACE_DIR)/$(TOP).v $(RTL_FILES) $(EQUIVALENCE_JOB) scripts/remove_ports.py,$(SCAN_OUTPUTS))

$(EQUIVALENCE_DIR)/result: $(STAGES)/equivalence.sha
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	$(REFERENCE_CMD) -o $(EQUIVALENCE_DIR)/in/ref.v $(abspath $(RTL_FILES)) > $(EQUIVALENCE_DIR)/reference.log 2>&1 \
	    || { tail -20 $(EQUIVALENCE_DIR)/reference.log; exit 1; }
	python3 scripts/remove_ports.py $(PLACE_DIR)/$(TOP).v $(EQUIVALENCE_DIR)/in/net.v $(SCAN_OUTPUTS)
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/in/stages
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@LIBS@|$(EQUIVALENCE_LIBS)|' $(EQUIVALENCE_JOB) > $(EQUIVALENCE_DIR)/job.yaml
	cd $(EQUIVALENCE_DIR) && $(EQUIVALENCE_CMD) job.yaml > check.log 2>&1; \
	    status=$$?; tail -5 check.log; echo "exit $$status" > result; exit $$status

equivalence: $(EQUIVALENCE_DIR)/result

# RELEASE EQUIVALENCE
# The RTL against release 1.0, register by register, with each clock gate read as the enable of
# its registers. Release 1.0 comes from the history with the one intended fix applied (the collar
# fold on the macro's own pins). Each release is synthesized with every register kept and proved
# against its own RTL, and the two netlists are then compared pair by pair.
RELEASE_BASE = f24e10521af214eb573f1204ceb8266819fafea3
RELEASE_FIXES = reference/collar_fold.patch
RELEASE_DIR := $(STAGES)/release_equivalence
RELEASE_SETTINGS = RELEASE_BASE=$(RELEASE_BASE) TOP=$(TOP) SLOW_LIBS='$(SLOW_LIBS)' MACRO_LIBS='$(MACRO_LIBS)'

$(RELEASE_DIR)/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(RELEASE_FIXES) $(RELEASE_TOOL_FILES),$(RELEASE_SETTINGS))

# A checkout without the history has no release 1.0, and fails here. The checker refuses paths
# through a link, so each job runs from the real folder.
$(RELEASE_DIR)/result: $(RELEASE_DIR)/inputs.sha
	@git rev-parse -q --verify '$(RELEASE_BASE)^{commit}' > /dev/null \
	    || { echo "release 1.0 ($(RELEASE_BASE)) is not in this checkout: fetch the full history"; exit 1; }
	cd $(RELEASE_DIR) && rm -rf source golden candidate release && mkdir -p source golden/in candidate/in release/in
	git archive $(RELEASE_BASE) rtl | tar -x -C $(RELEASE_DIR)/source
	for fix in $(RELEASE_FIXES); do patch -s -p1 -N -d $(RELEASE_DIR)/source -i $(abspath $$fix) || exit 1; done

	files="$$(LC_ALL=C ls $(RELEASE_DIR)/source/rtl/*.sv | sed '/\/mfc_pkg.sv$$/d')"; \
	files="$(RELEASE_DIR)/source/rtl/mfc_pkg.sv $$files"; \
	$(call release_synth,$(RELEASE_DIR)/golden,$$files) > $(RELEASE_DIR)/golden/synth.log 2>&1 \
	    && $(call release_reference,$(RELEASE_DIR)/golden,$$files) > $(RELEASE_DIR)/golden/reference.log 2>&1 \
	    || { tail -20 $(RELEASE_DIR)/golden/*.log; exit 1; }
	$(call release_synth,$(RELEASE_DIR)/candidate,$(abspath $(RTL_FILES))) > $(RELEASE_DIR)/candidate/synth.log 2>&1 \
	    && $(call release_reference,$(RELEASE_DIR)/candidate,$(abspath $(RTL_FILES))) > $(RELEASE_DIR)/candidate/reference.log 2>&1 \
	    || { tail -20 $(RELEASE_DIR)/candidate/*.log; exit 1; }

	for side in golden candidate; do \
	    sed -e 's|@TOP@|$(TOP)|g' -e 's|@LIBS@|$(EQUIVALENCE_LIBS)|' $(EQUIVALENCE_JOB) > $(RELEASE_DIR)/$$side/job.yaml; \
	    (cd -P $(RELEASE_DIR)/$$side && $(EQUIVALENCE_CMD) job.yaml > check.log 2>&1) \
	        || { echo "$$side netlist against its RTL:"; tail -5 $(RELEASE_DIR)/$$side/check.log; exit 1; }; \
	done

	cp $(RELEASE_DIR)/golden/in/net.v $(RELEASE_DIR)/release/in/golden.v
	cp $(RELEASE_DIR)/candidate/in/net.v $(RELEASE_DIR)/release/in/candidate.v
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@LIBS@|$(EQUIVALENCE_LIBS)|' $(RELEASE_JOB) > $(RELEASE_DIR)/release/job.yaml
	cd -P $(RELEASE_DIR)/release && $(EQUIVALENCE_CMD) job.yaml > check.log 2>&1; \
	    status=$$?; tail -8 check.log; $(call release_summary,$(RELEASE_DIR)/release); \
	    echo "exit $$status" > $@; exit $$status

release-equivalence: $(RELEASE_DIR)/result

# FUNCTIONAL ECO: LINK WINDOW
# Release 1.2 is release 1.1's routed database with the link-window change. The change lives in
# patches for copies of rtl/ and tb/, which are made here with a design description of their own.
ECO_SRC = $(BUILD)/mfc_eco/src
ECO_PATCHES = eco/rtl.patch eco/tb.patch eco/rtl_reset.patch eco/tb_reset.patch

$(ECO_STAGES)/sources.sha: FORCE
	$(call stamp,$(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv tb/*.svh) design.json scripts/eco_design.py,$(ECO_SRC))

$(ECO_STAGES)/design.json: $(ECO_STAGES)/sources.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	rm -rf $(ECO_SRC)/tb/gate
	for fix in $(ECO_PATCHES); do patch -s -p1 -N -d $(ECO_SRC) -i $(abspath $$fix) || exit 1; done
	python3 scripts/eco_design.py --design design.json --prefix $(ECO_SRC) --out $@

# The 8,533 MT/s grade runs the same copy with clk at 0.9375 ns, so that its bench runs and the
# power workload take that period (plan, Release 1.4: the 8,533 MT/s speed grade).
FAST_GRADE_PERIOD_NS = 0.9375
FAST_GRADE_DESIGN := $(abspath $(BUILD))/mfc_1067/design.json

$(FAST_GRADE_DESIGN): $(ECO_STAGES)/design.json scripts/eco_design.py
	@mkdir -p $(@D)
	python3 scripts/eco_design.py --design design.json --prefix $(ECO_SRC) \
	    --clock clk --period-ns $(FAST_GRADE_PERIOD_NS) --out $@

eco-sources: $(ECO_STAGES)/design.json $(FAST_GRADE_DESIGN)

# mfc_1067 reads this design description, which nothing else in the sign-off target's
# prerequisites makes.
signoff: $(FAST_GRADE_DESIGN)

# The patched RTL with release 1.1's synthesis settings, which sign-off's equivalence compares
# the ECO's layout against
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

eco-synth: $(ECO_STAGES)/design.json
	$(MAKE) synth STAGES=$(ECO_STAGES) RTL_FILES='$(ECO_RTL_FILES)'

# The synthesis run below reads this Makefile again with the ECO's folder as its stages, where
# these rules would stand in for the synthesis and final stages of that folder.
ifneq ($(STAGES),$(ECO_STAGES))
$(ECO_STAGES)/synth/$(TOP).v: $(ECO_STAGES)/design.json FORCE
	$(MAKE) synth STAGES=$(ECO_STAGES) RTL_FILES='$(ECO_RTL_FILES)'

# The link-window stage starts from the routed and signed-off database of release 1.1, and its
# scan chains from the chains of that layout. Its database and DEF are release 1.2.
ECO_LAYOUT_SETTINGS = $(ROUTE_SETTINGS) SCAN_BALANCE_PCT=$(SCAN_BALANCE_PCT) ECO_STOP=$(ECO_STOP)

$(ECO_LAYOUT_DIR)/inputs.sha: $(ECO_DIR)/$(TOP).odb $(ECO_STAGES)/synth/$(TOP).v FORCE
	$(call stamp,$(ECO_DIR)/$(TOP).odb $(ECO_STAGES)/synth/$(TOP).v $(PLACE_DIR)/scan_chains.txt $(SDC_INPUTS) flow/session.tcl flow/eco_common.tcl flow/eco_link.tcl,$(ECO_LAYOUT_SETTINGS))

$(ECO_LAYOUT_DIR)/$(TOP).odb: $(ECO_LAYOUT_DIR)/inputs.sha
	ODB=$(ECO_DIR)/$(TOP).odb ECO_NETLIST=$(ECO_STAGES)/synth/$(TOP).v CHAINS=$(PLACE_DIR)/scan_chains.txt \
	CONSTRAINTS_DIR=$(abspath constraints) FLOW_DIR=$(FLOW_DIR) RESULTS_DIR=$(ECO_LAYOUT_DIR) REPORTS_DIR=$(ECO_LAYOUT_DIR) \
	$(LAYOUT_CMD) flow/eco_link.tcl > $(ECO_LAYOUT_DIR)/eco_link.log 2>&1 \
	    || { tail -40 $(ECO_LAYOUT_DIR)/eco_link.log; exit 1; }
	grep -E '^ *(eco|check)' $(ECO_LAYOUT_DIR)/eco_link.log

eco-link: $(ECO_LAYOUT_DIR)/$(TOP).odb

# The reset-window stage starts from release 1.2's routed database and chains. ECO_RESET_STOP
# stops it as ECO_STOP stops the link-window stage.
ECO_RESET_SETTINGS = $(ROUTE_SETTINGS) SCAN_BALANCE_PCT=$(SCAN_BALANCE_PCT) ECO_STOP=$(ECO_RESET_STOP)

$(ECO_RESET_DIR)/inputs.sha: $(ECO_LAYOUT_DIR)/$(TOP).odb FORCE
	$(call stamp,$(ECO_LAYOUT_DIR)/$(TOP).odb $(ECO_STAGES)/synth/$(TOP).v $(ECO_LAYOUT_DIR)/scan_chains.txt $(SDC_INPUTS) flow/session.tcl flow/eco_common.tcl flow/eco_reset.tcl,$(ECO_RESET_SETTINGS))

$(ECO_RESET_DIR)/$(TOP).odb: $(ECO_RESET_DIR)/inputs.sha
	ODB=$(ECO_LAYOUT_DIR)/$(TOP).odb ECO_NETLIST=$(ECO_STAGES)/synth/$(TOP).v CHAINS=$(ECO_LAYOUT_DIR)/scan_chains.txt \
	ECO_STOP=$(ECO_RESET_STOP) CONSTRAINTS_DIR=$(abspath constraints) FLOW_DIR=$(FLOW_DIR) RESULTS_DIR=$(ECO_RESET_DIR) REPORTS_DIR=$(ECO_RESET_DIR) \
	$(LAYOUT_CMD) flow/eco_reset.tcl > $(ECO_RESET_DIR)/eco_reset.log 2>&1 \
	    || { tail -40 $(ECO_RESET_DIR)/eco_reset.log; exit 1; }
	grep -E '^ *(eco|check)' $(ECO_RESET_DIR)/eco_reset.log

# Release 1.3 is the reset-window stage's database and DEF.
eco-reset: $(ECO_RESET_DIR)/$(TOP).odb

# SPEED ECO
# Release 1.4: release 1.3's routed database timed at the 8,533 MT/s grade, with threshold-voltage
# swaps in place up to the setup target (plan, Release 1.4: the 8,533 MT/s speed grade). The
# stage reads the SLVT views on top of the flow's. ECO_SPEED_STOP=first_look writes the endpoint
# table of the start and stops; SPEED_SPEF reads another extraction of the same layout.
ECO_SPEED_SETTINGS = $(ROUTE_SETTINGS) FAST_GRADE_PERIOD_PS=$(FAST_GRADE_PERIOD_PS) SETUP_TARGET_PS=$(SETUP_TARGET_PS) \
    HOLD_FLOOR_PS=$(HOLD_FLOOR_PS) SPEED_ROUNDS=$(SPEED_ROUNDS) TABLE_LIMIT_PS=$(TABLE_LIMIT_PS) SLVT_GAIN=$(SLVT_GAIN) \
    SLVT_SLOW_LIBS='$(SLVT_SLOW_LIBS)' SLVT_FAST_LIBS='$(SLVT_FAST_LIBS)' SLVT_CELL_LEF=$(SLVT_CELL_LEF) \
    ECO_STOP=$(ECO_SPEED_STOP) SPEF=$(SPEED_SPEF)

$(ECO_SPEED_DIR)/inputs.sha: $(ECO_RESET_DIR)/$(TOP).odb FORCE
	$(call stamp,$(ECO_RESET_DIR)/$(TOP).odb $(SDC_INPUTS) flow/session.tcl flow/eco_speed.tcl,$(ECO_SPEED_SETTINGS))

$(ECO_SPEED_DIR)/$(TOP).odb: $(ECO_SPEED_DIR)/inputs.sha
	$(SPEED_KIT) SPEED_CELL_LEF='$(SLVT_CELL_LEF)' CLK_PERIOD_PS=$(FAST_GRADE_PERIOD_PS) \
	ODB=$(ECO_RESET_DIR)/$(TOP).odb SPEF=$(SPEED_SPEF) ECO_STOP=$(ECO_SPEED_STOP) \
	CONSTRAINTS_DIR=$(abspath constraints) FLOW_DIR=$(FLOW_DIR) RESULTS_DIR=$(ECO_SPEED_DIR) REPORTS_DIR=$(ECO_SPEED_DIR) \
	$(LAYOUT_CMD) flow/eco_speed.tcl > $(ECO_SPEED_DIR)/eco_speed.log 2>&1 \
	    || { tail -40 $(ECO_SPEED_DIR)/eco_speed.log; exit 1; }
	grep -E '^ *(eco|check)' $(ECO_SPEED_DIR)/eco_speed.log

$(ECO_FINAL_DIR)/inputs.sha: $(ECO_SPEED_DIR)/$(TOP).odb FORCE
	$(call stamp,$< $(SDC_INPUTS) flow/session.tcl flow/final.tcl scripts/merge_gds.py,$(FINAL_SETTINGS) SLVT_CELL_GDS=$(SLVT_CELL_GDS))

# Every swapped cell's layout comes from its own flavour's GDS.
$(ECO_FINAL_DIR)/$(TOP).gds: $(ECO_FINAL_DIR)/inputs.sha
	$(SPEED_KIT) ODB=$(ECO_SPEED_DIR)/$(TOP).odb CONSTRAINTS_DIR=$(abspath constraints) FLOW_DIR=$(FLOW_DIR) \
	RESULTS_DIR=$(ECO_FINAL_DIR) REPORTS_DIR=$(ECO_FINAL_DIR) \
	$(LAYOUT_CMD) flow/final.tcl > $(ECO_FINAL_DIR)/final.log 2>&1 \
	    || { tail -40 $(ECO_FINAL_DIR)/final.log; exit 1; }
	grep -E '^ *(final|check)' $(ECO_FINAL_DIR)/final.log
	python3 scripts/merge_gds.py --def $(ECO_FINAL_DIR)/$(TOP).def --top $(TOP) --tech $(KLAYOUT_TECH) \
	    --lef $(TECH_LEF) $(CELL_LEF) $(SLVT_CELL_LEF) $(MACRO_LEF) --gds $(CELL_GDS) $(SLVT_CELL_GDS) \
	    --allow-empty '$(GDS_ALLOW_EMPTY)' \
	    --out $@ > $(ECO_FINAL_DIR)/merge.log 2>&1 || { tail -20 $(ECO_FINAL_DIR)/merge.log; exit 1; }
	cat $(ECO_FINAL_DIR)/merge.log

eco-speed: $(ECO_FINAL_DIR)/$(TOP).gds
endif

# CHECKS
early: $(PLACE_DIR)/$(TOP).def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $<

check-floorplan: $(PLACE_DIR)/$(TOP).def
	python3 scripts/check_floorplan.py --def $< --config flow/config.mk \
	    --chains $(PLACE_DIR)/scan_chains.txt --swap-report $(FLOORPLAN_DIR)/scan_swap.txt \
	    --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF)

ci:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage
	$(MAKE) eco-sources
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench
	signoff run $(FAST_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design
	python3 -m pytest -q tests
	$(MAKE) ci-flow
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check-floorplan

# POWER SOURCES
# The bump array's feed points for sign-off, written into the repository from the floorplan.
power-sources: $(FLOORPLAN_DIR)/$(TOP).odb
	python3 scripts/bump_sources.py --def $(FLOORPLAN_DIR)/$(TOP).def --config flow/config.mk \
	    --out signoff/mfc_power.toml

# PICTURE
# Cells vanish from pictures below some 900 pixels, so the picture is drawn large and reduced.
runs/placed.png: $(PLACE_DIR)/$(TOP).def scripts/layout_picture.tcl
	DEF=$< IMAGE=$(PLACE_DIR)/placed.png QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp \
	    openroad -no_init -exit scripts/layout_picture.tcl > $(PLACE_DIR)/picture.log 2>&1
	convert $(PLACE_DIR)/placed.png -resize 600x -colors 32 $@

runs/routed.png: $(LAYOUT_FINAL)/$(TOP).gds scripts/layout_picture.tcl
	$(LAYOUT_KIT) DEF=$(LAYOUT_FINAL)/$(TOP).def IMAGE=$(LAYOUT_FINAL)/routed.png QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp \
	    openroad -no_init -exit scripts/layout_picture.tcl > $(LAYOUT_FINAL)/picture.log 2>&1
	convert $(LAYOUT_FINAL)/routed.png -resize 600x -colors 32 $@

picture: runs/placed.png runs/routed.png

# MODEL
model:
	$(MAKE) -C model/murphi

clean:
	rm -rf $(STAGES)

export TOP := mfc
BUILD ?= build
FLOW_DIR := $(abspath flow)

include flow/config.mk
include tools/tools.mk
include tools/gatesim.mk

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
SPARE_DIR := $(STAGES)/spares
CTS_DIR := $(STAGES)/cts
ROUTE_DIR := $(STAGES)/route
ECO_DIR := $(STAGES)/eco
SWAP_DIR := $(STAGES)/swap
FINAL_DIR := $(STAGES)/final
EQUIVALENCE_DIR := $(realpath $(BUILD))/$(TOP)/equivalence

# LAYOUT
# The own checks, the gate-level runs and the hand-off views read the final layout: the ECO
# stage's database and the final DEF, netlist, SPEF and GDS. Each link stays low at least 12
# cycles after every functional reset (Tomar-MFC interface, Fabric transfers and Translation).
# The constraints are handed off for both speed grades.
LAYOUT_ODB := $(SWAP_DIR)/$(TOP).odb
LAYOUT_FINAL := $(FINAL_DIR)
LAYOUT_CHAINS := $(PLACE_DIR)/scan_chains.txt
LAYOUT_SLOW_LIBS = $(SLOW_LIBS)
LAYOUT_CELL_LEF = $(CELL_LEF)
LINK_WINDOWS = +fab_link_low_cycles=12 +rfl_link_low_cycles=12
HANDOFF_GRADES = 933=$(SLOW_GRADE_PERIOD_PS) 1067=$(CLK_PERIOD_PS)
NETLIST = $(LAYOUT_FINAL)/$(TOP).v
CHAINS = $(LAYOUT_CHAINS)
GATE_BUILD = $(BUILD)/gate

.PHONY: grade-design endpoint-table handoff-views own-checks all synth floorplan place spares cts route eco swap final signoff check-vt check-final clock-report handoff views ci-flow equivalence early check-floorplan ci power-sources picture model clean FORCE
.DELETE_ON_ERROR:

all: spares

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
	$(call stamp,$< $(SDC_FILE) $(FLOORPLAN_SCRIPTS) $(PIN_ORDER) $(TECH_LEF) $(MACRO_LEF),$(FLOORPLAN_SETTINGS))

$(FLOORPLAN_DIR)/$(TOP).odb: $(FLOORPLAN_DIR)/inputs.sha
	NETLIST=$(SYNTH_DIR)/$(TOP).v SDC_FILE=$(abspath $(SDC_FILE)) FLOW_DIR=$(FLOW_DIR) \
	RESULTS_DIR=$(FLOORPLAN_DIR) REPORTS_DIR=$(FLOORPLAN_DIR) \
	$(LAYOUT_CMD) flow/floorplan.tcl > $(FLOORPLAN_DIR)/floorplan.log 2>&1 \
	    || { tail -40 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }
	grep -E '^(outline|scan swap|pins)' $(FLOORPLAN_DIR)/floorplan.log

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

# SPARE CELLS
# Groups of spare cells for metal-only ECOs on a regular grid over the placed standard cells,
# before the clock tree (plan, Release 2.0: base respin with spare cells).
SPARE_SETTINGS = $(PLACE_SETTINGS) SPARE_COLUMNS=$(SPARE_COLUMNS) SPARE_ROWS=$(SPARE_ROWS) \
    SPARE_GROUP='$(SPARE_GROUP)' SPARE_TIE=$(SPARE_TIE)

$(SPARE_DIR)/inputs.sha: $(PLACE_DIR)/$(TOP).def FORCE
	$(call stamp,$(PLACE_DIR)/$(TOP).odb flow/spares.tcl,$(SPARE_SETTINGS))

$(SPARE_DIR)/$(TOP).def: $(SPARE_DIR)/inputs.sha
	ODB=$(PLACE_DIR)/$(TOP).odb SDC_FILE=$(abspath $(SDC_FILE)) FLOW_DIR=$(FLOW_DIR) \
	RESULTS_DIR=$(SPARE_DIR) REPORTS_DIR=$(SPARE_DIR) \
	$(LAYOUT_CMD) flow/spares.tcl > $(SPARE_DIR)/spares.log 2>&1 \
	    || { tail -40 $(SPARE_DIR)/spares.log; exit 1; }
	grep -E '^(spares|check)' $(SPARE_DIR)/spares.log

spares: $(SPARE_DIR)/$(TOP).def

# CLOCK TREE
# Each mode's constraints source the shared file and the sign-off Tcl library, so both count as inputs.
SDC_INPUTS = $(foreach mode,$(MODES),constraints/mfc_$(mode).sdc) constraints/mfc.sdc $(SDC_DIR)/sdc.tcl
CTS_SCRIPTS = flow/session.tcl flow/cts.tcl
CTS_SETTINGS = $(PLACE_SETTINGS) MODES='$(MODES)' FAST_LIBS='$(FAST_LIBS)' CLOCK_LAYER=$(CLOCK_LAYER) \
    PORT_BUFFER=$(PORT_BUFFER)     CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER) CTS_BUFFERS='$(CTS_BUFFERS)' MACRO_CLOCK_BUFFER=$(MACRO_CLOCK_BUFFER) CLK_ROOT_DELAY='$(CLK_ROOT_DELAY)' CLK_ROOT_BUFFER=$(CLK_ROOT_BUFFER) TCK_ROOT_DELAY='$(TCK_ROOT_DELAY)' TCK_ROOT_BUFFER=$(TCK_ROOT_BUFFER) CTS_OPTIONS='$(CTS_OPTIONS)' \
    SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) HOLD_DELAY_CELLS='$(HOLD_DELAY_CELLS)'

$(CTS_DIR)/inputs.sha: $(SPARE_DIR)/$(TOP).def FORCE
	$(call stamp,$(SPARE_DIR)/$(TOP).odb $(SDC_INPUTS) $(CTS_SCRIPTS),$(CTS_SETTINGS))

$(CTS_DIR)/$(TOP).odb: $(CTS_DIR)/inputs.sha
	ODB=$(SPARE_DIR)/$(TOP).odb CONSTRAINTS_DIR=$(abspath constraints) FLOW_DIR=$(FLOW_DIR) \
	RESULTS_DIR=$(CTS_DIR) REPORTS_DIR=$(CTS_DIR) CTS_OPTIONS='$(CTS_OPTIONS)' \
	$(LAYOUT_CMD) flow/cts.tcl > $(CTS_DIR)/cts.log 2>&1 \
	    || { tail -40 $(CTS_DIR)/cts.log; exit 1; }
	grep -E '^ *(tree|cts|macro clock pins|check)' $(CTS_DIR)/cts.log

cts: $(CTS_DIR)/$(TOP).odb

# ROUTING
ROUTE_SCRIPTS = flow/session.tcl flow/route.tcl
ROUTE_SETTINGS = $(CTS_SETTINGS) HOLD_SETUP_FLOOR=$(HOLD_SETUP_FLOOR) SIGNAL_LAYERS=$(SIGNAL_LAYERS) ROUTE_LAYER_ADJUST='$(ROUTE_LAYER_ADJUST)' \
    ROUTE_THREADS=$(ROUTE_THREADS) REPAIR_OVERFLOW_TRACKS=$(REPAIR_OVERFLOW_TRACKS) FILL_CELLS='$(FILL_CELLS)' RCX_RULES=$(RCX_RULES)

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

ECO_SETTINGS = $(ROUTE_SETTINGS) ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) HOLD_PORT_PADS='$(HOLD_PORT_PADS)' HOLD_PORT_PAD_CELL=$(HOLD_PORT_PAD_CELL)

$(ECO_DIR)/inputs.sha: $(ROUTE_DIR)/$(TOP).odb FORCE
	$(call stamp,$< $(SDC_INPUTS) $(ECO_SCRIPTS),$(ECO_SETTINGS))

$(ECO_DIR)/$(TOP).odb: $(ECO_DIR)/inputs.sha
	ODB=$(ROUTE_DIR)/$(TOP).odb CONSTRAINTS_DIR=$(abspath constraints) FLOW_DIR=$(FLOW_DIR) \
	RESULTS_DIR=$(ECO_DIR) REPORTS_DIR=$(ECO_DIR) \
	$(LAYOUT_CMD) flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 \
	    || { tail -40 $(ECO_DIR)/eco.log; exit 1; }
	grep -E '^ *(routed|eco|check)' $(ECO_DIR)/eco.log

eco: $(ECO_DIR)/$(TOP).odb

# THRESHOLD-VOLTAGE SWAPS
# The last stage on the routed database: cells on the paths below SWAP_SETUP_TARGET at SS take a
# faster threshold voltage of the same footprint in place, so no wire changes (plan, Release
# 2.0: base respin with spare cells).
SWAP_SETTINGS = $(ECO_SETTINGS) SWAP_SETUP_TARGET=$(SWAP_SETUP_TARGET) SWAP_HOLD_FLOOR=$(SWAP_HOLD_FLOOR) \
    SWAP_ROUNDS=$(SWAP_ROUNDS) SWAP_CELL_LEF='$(SWAP_CELL_LEF)' SLVT_GAIN=$(SLVT_GAIN) TABLE_LIMIT_PS=$(SWAP_TABLE_LIMIT_PS)

$(SWAP_DIR)/inputs.sha: $(ECO_DIR)/$(TOP).odb FORCE
	$(call stamp,$< $(SDC_INPUTS) flow/session.tcl flow/vt_swap.tcl,$(SWAP_SETTINGS))

$(SWAP_DIR)/$(TOP).odb: $(SWAP_DIR)/inputs.sha
	ODB=$(ECO_DIR)/$(TOP).odb TABLE_LIMIT_PS=$(SWAP_TABLE_LIMIT_PS) CONSTRAINTS_DIR=$(abspath constraints) FLOW_DIR=$(FLOW_DIR) \
	RESULTS_DIR=$(SWAP_DIR) REPORTS_DIR=$(SWAP_DIR) \
	$(LAYOUT_CMD) flow/vt_swap.tcl > $(SWAP_DIR)/swap.log 2>&1 \
	    || { tail -40 $(SWAP_DIR)/swap.log; exit 1; }
	grep -E '^ *(swap|check)' $(SWAP_DIR)/swap.log

swap: $(SWAP_DIR)/$(TOP).odb

# FINAL LAYOUT
# KLayout streams the DEF with the cells' GDS. The SRAMs have no layout and stay as abstracts.
FINAL_SETTINGS = $(ROUTE_SETTINGS) CELL_GDS='$(CELL_GDS)' KLAYOUT_TECH=$(KLAYOUT_TECH) \
    GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)'

$(FINAL_DIR)/inputs.sha: $(SWAP_DIR)/$(TOP).odb FORCE
	$(call stamp,$< $(SDC_INPUTS) flow/session.tcl flow/final.tcl scripts/merge_gds.py,$(FINAL_SETTINGS))

$(FINAL_DIR)/$(TOP).gds: $(FINAL_DIR)/inputs.sha
	ODB=$(SWAP_DIR)/$(TOP).odb CONSTRAINTS_DIR=$(abspath constraints) FLOW_DIR=$(FLOW_DIR) \
	RESULTS_DIR=$(FINAL_DIR) REPORTS_DIR=$(FINAL_DIR) \
	$(LAYOUT_CMD) flow/final.tcl > $(FINAL_DIR)/final.log 2>&1 \
	    || { tail -40 $(FINAL_DIR)/final.log; exit 1; }
	grep -E '^ *(final|check)' $(FINAL_DIR)/final.log
	python3 scripts/merge_gds.py --def $(FINAL_DIR)/$(TOP).def --top $(TOP) --tech $(KLAYOUT_TECH) \
	    --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) --gds $(CELL_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	    --out $@ > $(FINAL_DIR)/merge.log 2>&1 || { tail -20 $(FINAL_DIR)/merge.log; exit 1; }
	cat $(FINAL_DIR)/merge.log

final: $(FINAL_DIR)/$(TOP).gds

# SPEED GRADES
# The layout is built at the 1,066.7 MHz grade (CLK_PERIOD_PS) and judged at both. The faster
# grade's design description is design.json with clk at 0.9375 ns, so that its bench runs and
# its power workload take that period.
FAST_GRADE_PERIOD_NS = 0.9375
FAST_GRADE_DESIGN := $(abspath $(BUILD))/mfc_1067/design.json

$(FAST_GRADE_DESIGN): design.json scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py --design design.json --clock clk --period-ns $(FAST_GRADE_PERIOD_NS) --out $@

grade-design: $(FAST_GRADE_DESIGN)

# SIGN-OFF
# The configurations read the layout from build/, so this runs on the default build folder. The
# one layout is judged at 933 MHz (mfc) and at 1,066.7 MHz (mfc_1067) side by side, and the
# project's own checks follow once both are done, each even where another failed: two sign-off
# runs and the gate-level simulations at once would need more than the machine's 47 GB. The
# gate-level simulations (scan shift through every chain, capture, MBIST through the TAP and the
# four-state reset) take the final netlist and are defined with the simulator's commands.
SIGNOFF_FLAGS ?=
FAST_SIGNOFF_CONFIG ?= signoff/mfc_1067.toml
LAYOUT_CHECKS = check-vt check-final clock-report check-test-mode gate-scan gate-capture gate-bist gate-reset
SIGNOFF_LOGS := $(abspath $(BUILD))/signoff_logs

# The hand-off views come first, because sign-off holds the committed abstract and pin order
# equal to the ones just built.
signoff: $(FINAL_DIR)/$(TOP).gds $(FAST_GRADE_DESIGN)
	@test "$(realpath $(BUILD))" = "$(realpath build)" \
	    || { echo "sign-off reads build/, not $(BUILD)"; exit 1; }
	$(MAKE) handoff
	@mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/mfc.log 2>&1 & slow=$$!; \
	signoff run $(FAST_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/mfc_1067.log 2>&1 & fast=$$!; \
	wait $$slow || status=1; \
	wait $$fast || status=1; \
	$(MAKE) own-checks || status=1; \
	cat $(SIGNOFF_LOGS)/mfc.log $(SIGNOFF_LOGS)/mfc_1067.log; \
	exit $$status

own-checks:
	status=0; \
	for check in $(LAYOUT_CHECKS); do \
	    $(MAKE) $$check || { echo "own check failed: $$check"; status=1; }; \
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

# TEST-MODE CROSSING
# Sign-off's crossings check on the final layout with test mode left free, where the test-mode
# level must come from a single flop of the TAP. The sign-off configurations hold test mode
# constant in every mode, so they never see it.
check-test-mode: $(LAYOUT_FINAL)/$(TOP).gds
	@test "$(realpath $(BUILD))" = "$(realpath build)" \
	    || { echo "the test-mode crossings run reads build/, not $(BUILD)"; exit 1; }
	signoff run signoff/mfc_test_mode.toml --only crossings --out $(STAGES)/test_mode_crossings

# CLOCK REPORT
# Insertion delay, skew and slew of both trees in every mode at every corner, from the ECO
# stage's database, which is the final one, and the clock pins that no clock reaches in the
# open timer. It stays phony so that its table outlives a failure.
OPEN_TIMER = sta
clock-report: $(LAYOUT_FINAL)/$(TOP).gds
	ODB=$(LAYOUT_ODB) SPEF=$(LAYOUT_FINAL)/$(TOP).spef NETLIST=$(LAYOUT_FINAL)/$(TOP).v CONSTRAINTS_DIR=$(abspath constraints) \
	FLOW_DIR=$(FLOW_DIR) RESULTS_DIR=$(LAYOUT_FINAL) REPORTS_DIR=$(LAYOUT_FINAL) OPEN_TIMER='$(OPEN_TIMER)' \
	INSERTION_TARGETS='$(INSERTION_TARGETS)' INSERTION_BAND_PS=$(INSERTION_BAND_PS) \
	$(LAYOUT_CMD) scripts/clock_report.tcl > $(LAYOUT_FINAL)/clock_report.log 2>&1 \
	    || { grep -E '^(clock|check)' $(LAYOUT_FINAL)/clock_report.log; tail -5 $(LAYOUT_FINAL)/clock_report.log; exit 1; }
	grep -E '^(clock|check)' $(LAYOUT_FINAL)/clock_report.log

# ENDPOINT TABLE
# Every endpoint below TABLE_LIMIT_PS of setup at SS in the at-speed modes, by mode, unit and kind,
# on the placed design with ideal clocks (TABLE_STAGE=spares) or on the final layout's
# extraction (TABLE_STAGE=final), for the run records.
TABLE_LIMIT_PS ?= 50
TABLE_STAGE ?= final
ifeq ($(TABLE_STAGE),final)
TABLE_INPUTS = ODB=$(LAYOUT_ODB) SPEF=$(LAYOUT_FINAL)/$(TOP).spef
else
TABLE_INPUTS = ODB=$(STAGES)/$(TABLE_STAGE)/$(TOP).odb
endif

endpoint-table:
	@mkdir -p $(STAGES)/table/$(TABLE_STAGE)
	$(TABLE_INPUTS) TABLE_LIMIT_PS=$(TABLE_LIMIT_PS) CONSTRAINTS_DIR=$(abspath constraints) FLOW_DIR=$(FLOW_DIR) \
	RESULTS_DIR=$(STAGES)/table/$(TABLE_STAGE) REPORTS_DIR=$(STAGES)/table/$(TABLE_STAGE) \
	$(LAYOUT_CMD) scripts/endpoint_table.tcl > $(STAGES)/table/$(TABLE_STAGE)/table.log 2>&1 \
	    || { tail -20 $(STAGES)/table/$(TABLE_STAGE)/table.log; exit 1; }
	grep -E '^endpoint table' $(STAGES)/table/$(TABLE_STAGE)/table.log
	cat $(STAGES)/table/$(TABLE_STAGE)/endpoints.txt

# HAND-OFF VIEWS
# Each mode's Liberty at each corner is written in a session of its own, and one more session
# writes the views that do not change with the corner. The sessions stay small, so that -j runs
# them side by side.
HANDOFF_DIR := $(STAGES)/handoff
HANDOFF_CORNERS = ss tt ff
HANDOFF_THREADS = 2
# The bist model equals the func model in every port arc at every corner, because the two
# modes differ only in the collar select, which steers internal paths into the macros. Its
# minimum period of clk is at most func's, so the func Liberty serves bist.
HANDOFF_MODES = func shift capture
HANDOFF_LIBS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(mode)_$(corner).lib))
# Each mode's constraints are handed off for every grade of the layout, named by the grade
# (mfc_func_933.sdc, mfc_func_1067.sdc). The models' arcs do not depend on the clk period, so
# they are written from the constraints of the grade that the layout is built at and serve both
# (release 1.4's models were equal at the two periods).
HANDOFF_COMMON = $(addprefix $(HANDOFF_DIR)/$(TOP),.lef .v _physical.v \
    $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(MODES),_$(mode)_$(firstword $(subst =, ,$(grade))).sdc)))
HANDOFF_ENV = ODB=$(LAYOUT_ODB) SPEF=$(LAYOUT_FINAL)/$(TOP).spef CONSTRAINTS_DIR=$(abspath constraints) \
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

# One row a spare group: its place and its cells
$(HANDOFF_DIR)/$(TOP)_spares.csv: $(LAYOUT_FINAL)/$(TOP).gds scripts/spare_table.py scripts/check_floorplan.py
	@mkdir -p $(HANDOFF_DIR)
	python3 scripts/spare_table.py --def $(LAYOUT_FINAL)/$(TOP).def --config flow/config.mk \
	    --lef $(TECH_LEF) $(LAYOUT_CELL_LEF) $(MACRO_LEF) --out $@

handoff: $(HANDOFF_COMMON) $(HANDOFF_LIBS) $(addprefix $(HANDOFF_DIR)/$(TOP),_sram_arcs.txt .gds .spef _pins.csv _spares.csv)

handoff-views: $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP)_pins.csv

# The abstract and the pin order are committed, and sign-off holds them equal to the built ones.
views: $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP)_pins.csv
	@mkdir -p views
	cp $^ views/

ci-flow: spares

# EQUIVALENCE
# The checker refuses inputs in its working folder and paths through a link, so it runs in the
# real folder with its inputs one level below.
$(STAGES)/equivalence.sha: $(SPARE_DIR)/$(TOP).def FORCE
	$(call stamp,$(SPARE_DIR)/$(TOP).v $(RTL_FILES) $(EQUIVALENCE_JOB) scripts/remove_ports.py,$(SCAN_OUTPUTS))

$(EQUIVALENCE_DIR)/result: $(STAGES)/equivalence.sha
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	$(REFERENCE_CMD) -o $(EQUIVALENCE_DIR)/in/ref.v $(abspath $(RTL_FILES)) > $(EQUIVALENCE_DIR)/reference.log 2>&1 \
	    || { tail -20 $(EQUIVALENCE_DIR)/reference.log; exit 1; }
	python3 scripts/remove_ports.py $(SPARE_DIR)/$(TOP).v $(EQUIVALENCE_DIR)/in/net.v $(SCAN_OUTPUTS)
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/in/stages
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@LIBS@|$(EQUIVALENCE_LIBS)|' $(EQUIVALENCE_JOB) > $(EQUIVALENCE_DIR)/job.yaml
	cd $(EQUIVALENCE_DIR) && $(EQUIVALENCE_CMD) job.yaml > check.log 2>&1; \
	    status=$$?; tail -5 check.log; echo "exit $$status" > result; exit $$status

equivalence: $(EQUIVALENCE_DIR)/result

# CHECKS
early: $(SPARE_DIR)/$(TOP).def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $<

check-floorplan: $(SPARE_DIR)/$(TOP).def
	python3 scripts/check_floorplan.py --def $< --config flow/config.mk \
	    --chains $(PLACE_DIR)/scan_chains.txt --swap-report $(FLOORPLAN_DIR)/scan_swap.txt \
	    --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF)

ci:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage
	$(MAKE) grade-design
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

# The routed picture marks each spare group with a red square.
runs/routed.png: $(LAYOUT_FINAL)/$(TOP).gds scripts/layout_picture.tcl scripts/mark_spares.py
	DEF=$(LAYOUT_FINAL)/$(TOP).def IMAGE=$(LAYOUT_FINAL)/routed.png QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp \
	    openroad -no_init -exit scripts/layout_picture.tcl > $(LAYOUT_FINAL)/picture.log 2>&1
	python3 scripts/mark_spares.py --def $(LAYOUT_FINAL)/$(TOP).def --image $(LAYOUT_FINAL)/routed.png --out $@

picture: runs/placed.png runs/routed.png

# MODEL
model:
	$(MAKE) -C model/murphi

clean:
	rm -rf $(STAGES)

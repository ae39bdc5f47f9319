# KIT
export PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
export LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
export SLOW_LIBS = $(foreach vt,RVT LVT,\
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
export MACRO_NAMES = fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256 fakeram_256x128
export MACRO_LEF = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export MACRO_LIBS = $(foreach m,$(MACRO_NAMES),$(LIB_DIR)/$(m).lib)
export SITE = asap7sc7p5t
export RC_FILE = $(PLATFORM_DIR)/setRC.tcl
export TRACKS_FILE = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# CLOCK
# The at-speed clk period in ps, which every mode's constraints read. Release 2.0 is built at
# the 1,066.7 MHz grade and judged at both; the 933 MHz grade's period serves its sign-off
# configuration and the hand-off constraints.
export CLK_PERIOD_PS = 937.5
export SLOW_GRADE_PERIOD_PS = 1072

# SYNTHESIS
export DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
export THREADS = 4

# FLOORPLAN
# The outline is frozen from the first routed layout of the clock-gated RTL on the outline of
# release 1.0 (die 183.276 x 238.140 um), which held 22,580 um2 of cells and macros, 12,820 um2
# of them standard cells.
export PROJECTED_CELL_AREA = 12820
export FROZEN_DIE = 181.548 235.980
export ASPECT = 1.3
export CORE_MARGIN = 1.08
export TARGET_UTIL = 54
export MACRO_HALO = 1.5
# Between the two stacked banks of each staging column, inside their halos. With none, the
# 3 um gap overflowed by one track at global route.
export BANK_CHANNEL = 6.0
export HOLD_CELLS_PER_PIN = 5
export HOLD_CELL = BUFx2_ASAP7_75t_R
export PIN_FACE_FILL = 50
# The pins of release 1.4, which the chip is wired to
export PIN_ORDER = views/mfc_pins.csv
export TAP_CELL = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25

# POWER
export BUMP_PITCH = 50
export BUMP_PAD = 16

# SPARE CELLS
# About one group per 400 um2 of the standard-cell area: a grid of 11 columns by 12 rows over
# the core, less the points that fall on a macro, its halo or the staging column's channel. A
# group can remake either functional ECO of releases 1.2 and 1.3 (a compare and three registers
# with a synchronous clear).
export SPARE_COLUMNS = 11
export SPARE_ROWS = 12
export SPARE_GROUP = SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R \
    INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2xp5_ASAP7_75t_R NAND2xp5_ASAP7_75t_R \
    NOR2xp33_ASAP7_75t_R NOR2xp33_ASAP7_75t_R NOR3xp33_ASAP7_75t_R AOI22xp5_ASAP7_75t_R \
    OAI22xp5_ASAP7_75t_R XOR2xp5_ASAP7_75t_R
export SPARE_TIE = TIELOx1_ASAP7_75t_R
# At least this many grid points must hold a group
export SPARE_MIN_GROUPS = 75

# PLACEMENT
# The target density stands some ten points above the standard cells' share of the free core
# area, so that cells spread into the channels and leave room for the tree and hold cells.
export PLACE_DENSITY = 0.62
# Placed utilization leaves room for the clock tree, hold cells and repair, which bring it
# to the final target.
export PLACE_UTIL_BAND = 44 54
# The routed layout, fill aside, is held to the target within a point.
export FINAL_UTIL_BAND = 53 55
export LAYER_ADJUST = 0.3

# CLOCK TREE
# From the tree on, every mode of sign-off is timed, and hold is repaired at the fast corner
# too. The macros have a typical view only, which serves both corners.
export MODES = func shift capture bist
export FAST_LIBS = $(foreach vt,RVT LVT,\
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz)
export CLOCK_LAYER = M5
export PORT_BUFFER = BUFx4_ASAP7_75t_R
export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_R
export CTS_BUFFERS = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
# Drives one SRAM's clock pins (25 fF each, two on the two-clock macros)
export MACRO_CLOCK_BUFFER = BUFx8_ASAP7_75t_R
# Root cells that bring the trees' mean register insertion to release 1.4's (442.6 and 232.5 ps
# for clk, 181.3 and 94.4 ps for tck, at SS and FF). The builder's trees move with the netlist:
# on the repaired RTL clk read 454.4 and 243.9 ps with a BUFx3 ahead of its root and tck 152.3
# and 78.0 ps with a BUFx4f root. With the cells swapped on that routed layout, clk read 442.3
# and 232.6 ps with no cell ahead and a BUFx4f root, and tck 186.7 and 91.2 ps with a BUFx2 root
# and a BUFx4f ahead of it.
export CLK_ROOT_BUFFER = BUFx4f_ASAP7_75t_R
export CLK_ROOT_DELAY =
export TCK_ROOT_BUFFER = BUFx2_ASAP7_75t_R
export TCK_ROOT_DELAY = BUFx4f_ASAP7_75t_R
# Release 1.4's mean register insertion in func at SS and FF, in ps, as sign-off's port budgets
# count it. The chip balances its clock to it, so the 2.0 trees are held within the band.
export INSERTION_TARGETS = clk slow 442.6 clk fast 232.5 tck slow 181.3 tck fast 94.4
export INSERTION_BAND_PS = 10
# Sign-off holds registers on port paths within 30 ps of the mean arrival, and clock pins to a
# 60 ps slew at the typical corner. The tree is built to both at the slow corner.
export CTS_MAX_SKEW = 30
export CTS_MAX_SLEW = 60
# The routed tree is held to twice the builder's bound at the slow corner, since routing and the
# late derate add to its estimate (see the plan, Clocks and modes).
export CLOCK_SKEW_LIMIT_PS = 60
export TYPICAL_LIBS = $(subst _SS_,_TT_,$(SLOW_LIBS))
# Repair works to 60 ps of setup slack. With gates, a path launched behind a gate starts some 60
# ps late, and the 10 ps of release 1.0 left the sign-off slack to the placement's luck (+54
# ps expected on one gated layout against the +50 ps target).
export SETUP_MARGIN = 60
# Hold is padded to 5 ps, the ECO stage's target. Sign-off read hold 2.7 and 4.3 ps kinder than
# the flow on two routed trials at 937.5 ps, and wants +5 ps. The worst setup paths there are the
# fabric inputs into the get path, whose hold buffers (HB3 and HB2, 150 ps at SS) sit there for
# hold at FF, so every picosecond of padding at FF costs about two of setup at SS.
export HOLD_MARGIN = 5
# Hold repair on global routes and after routing keeps at least this much setup slack on the
# paths that it pads. Without it, at 937.5 ps it spent the repaired global route's setup down to
# +2.7 ps with 3,361 hold buffers, most of them on the fabric inputs' paths.
export HOLD_SETUP_FLOOR = 55
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# ECO
# The routed design is repaired for hold where the flow reads under 5 ps at either corner (see
# HOLD_MARGIN).
export ECO_HOLD_TARGET = 5
# Sign-off counts the port budgets from the mean arrival in its own extraction, and on the
# repaired netlist it read hold at SS in shift and capture 3.6 ps on ahb_hwdata[5] into the SLB
# registers (through a port buffer and one AND gate), where the flow read 13.3 ps. These ports
# get a buffer after their port buffer in the ECO stage. Their setup at SS read +85 ps at
# 937.5 ps.
export HOLD_PORT_PADS = ahb_hwdata[5]
export HOLD_PORT_PAD_CELL = BUFx2_ASAP7_75t_R

# THRESHOLD-VOLTAGE SWAPS
# Every endpoint is raised to 55 ps of setup at SS in the at-speed modes: the specification's
# 50 ps and 5 ps for the difference between the flow's extraction and sign-off's (sign-off read
# setup 1.8 and 3.8 ps harder than the flow on two routed trials at 937.5 ps).
export SWAP_SETUP_TARGET = 55
# A swap that leaves any path through the cell with less hold slack than this, at either corner
# of any mode, is taken back. Sign-off read hold 2.7 and 4.3 ps kinder than the flow on the same
# trials and wants +5 ps.
export SWAP_HOLD_FLOOR = 3
export SWAP_ROUNDS = 16
# SLVT's LEF, for swaps from LVT to SLVT. The flow leaves it out, so cells go from RVT to LVT only.
export SWAP_CELL_LEF =
# Share of an LVT cell's delay that its SLVT twin saves, as the stage estimates it
export SLVT_GAIN = 0.15
# The stage's endpoint tables list every endpoint below the specification's margin.
export SWAP_TABLE_LIMIT_PS = 50

# ROUTING
export SIGNAL_LAYERS = M2-M7
export SUPPLY_LAYERS = M1-M9
# A flat 0.3 left 12 tracks of overflow next to the SRAM pin faces, at a total use of 23%. The
# layers above M3 carry straps that already block their share of tracks, and M5 and M7 are the
# least used (13%), so they are cut least. M2 keeps the most back, for pin access beside the
# rails. With 0.2 on M4 and M6 one track still overflowed on some netlists. On the frozen
# outline 0.4 on M2 left one track over in the 3 um channel between the stacked put banks,
# where M2 is 18% used over the die, so M2 keeps back 0.35.
export ROUTE_LAYER_ADJUST = M2 0.35 M3 0.2 M4 0.15 M5 0.1 M6 0.1 M7 0.1
export ROUTE_THREADS = 8
# Tracks of overflow that the global route after the repair may leave for detailed routing. At
# 937.5 ps one M6 track was over at the west face of the lower get bank, where a strap and every
# east-west wire over the staging column meet, and more overflow rounds did not remove it.
export REPAIR_OVERFLOW_TRACKS = 2
export FILL_CELLS = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# GDS
export CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
export KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
# No macro of the kit has a layout, so all four stay as their LEF abstracts.
export GDS_ALLOW_EMPTY = fake.*

# SCAN
export SCAN_CHAINS = 16
export SCAN_CLOCK = clk
export SCAN_BALANCE_PCT = 2
export SCAN_CELL = SDFHx1_ASAP7_75t_R
export LOCKUP_CELL = DLLx1_ASAP7_75t_R
export SCAN_EN_GROUP = 40
export ASYNC_INPUTS = rst_n trst_n

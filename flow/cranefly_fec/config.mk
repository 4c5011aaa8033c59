# =============================================================================
# config.mk : cranefly_fec settings for the ORFS stages
# =============================================================================

TOP_FLOW     := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))
export PROJECT_ROOT := $(abspath $(TOP_FLOW)/../..)

export PLATFORM          = asap7
export DESIGN_NAME       = cranefly_fec
export DESIGN_NICKNAME   = cranefly_fec

# -----------------------------------------------------------------------------
# Views of the check tile and the memories
# -----------------------------------------------------------------------------

export TILE_VIEWS       ?= $(PROJECT_ROOT)/build/check_tile/views
export TILE_LEF          = $(TILE_VIEWS)/check_tile.lef
export TILE_SLOW_LIB     = $(TILE_VIEWS)/check_tile_slow.lib
export TILE_FAST_LIB     = $(TILE_VIEWS)/check_tile_fast.lib

MEMORIES                 = fakeram7_256x32 fakeregfile_128x64 fakeram7_128x64
MEMORY_LEFS              = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
MEMORY_LIBS              = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)

# -----------------------------------------------------------------------------
# Every stage
# -----------------------------------------------------------------------------

export NUM_CORES         = 8
export CORNERS           = slow fast
export ADDITIONAL_LEFS   = $(MEMORY_LEFS) $(TILE_LEF)
export ADDITIONAL_LIBS   = $(MEMORY_LIBS) $(TILE_SLOW_LIB)
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(TILE_SLOW_LIB)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(TILE_FAST_LIB)
export SDC_FILE          = $(PROJECT_ROOT)/constraints/cranefly_fec/func.sdc
export TOP_SDC           = $(SDC_FILE)

# The clock gate wrapper instantiates the RVT ICG, so RVT stays loaded; the
# make rules keep it out of mapping and repair through DONT_USE_CELLS.
export ASAP7_USE_VT      = LVT RVT SLVT

# Wire parasitics and the floorplan's sizes, read in every flow session
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/setup.tcl

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# The tile and the memories are black boxes here, taken from their Liberty.
export VERILOG_FILES     ?= $(PROJECT_ROOT)/rtl/top/cranefly_pkg.sv \
                            $(filter-out %/cranefly_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))) \
                            $(PROJECT_ROOT)/rtl/common/clock_gate.sv \
                            $(PROJECT_ROOT)/rtl/common/sync_bit.sv
export SYNTH_HDL_FRONTEND      = slang
export CORNER                  = WC
export ABC_CLOCK_PERIOD_IN_PS  = 1000
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_REPEATABLE_BUILD  = 1

# The section table is read as a ROM of 1,024 words by 24 bits in two places,
# and maps to logic.
export SYNTH_MEMORY_MAX_BITS   = 24576

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/floorplan.tcl
export PDN_TCL             = $(TOP_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL  = $(TOP_FLOW)/scan_replace.tcl
export POST_TAPCELL_TCL    = $(TOP_FLOW)/framer.tcl

# Rows stop 1.08 um short of every macro; the pin channels are set apart
# by floorplan.tcl.
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

# floorplan.tcl places every macro, and the macro placer then only checks
# that the cells fit beside them, which its stock 10 um halos would deny.
export MACRO_PLACE_HALO    = 1.08 1.08

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export IO_PLACER_H         = M4 M6
export IO_PLACER_V         = M5 M7
export PLACE_PINS_ARGS     = -min_distance 2 -min_distance_in_tracks

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# The spine's logic fills a tenth of it; a low density spreads the write-back
# around the extrinsic banks, where the first placement overflowed.
export PLACE_DENSITY          = 0.45
export GPL_ROUTABILITY_DRIVEN = 1

# floorplan.tcl buffers the ports and fences every cell. The timing-driven
# placer's own buffers would join no fence, and the nearly empty remainder
# made the placer diverge (GPL-0305), so repair after placement buffers.
export DONT_BUFFER_PORTS      = 1
export GPL_TIMING_DRIVEN      = 0
export PRE_RESIZE_TCL         = $(TOP_FLOW)/place.tcl

# Slew and capacitance are repaired 20% and 10% inside their limits, since
# the routed top broke the slew limit by up to 20% at 22 pins that the global
# route's estimate had met (run 012).
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 10

# The top's own chains: 64 to 70 on clk and 71 on hclk. Chains 0 to 63 are
# the tiles', wired port to tile pin by the RTL.
export SCAN_DOMAINS           = clk 64 7 hclk 71 1
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The memories leave the clock net before the tree is built and join the
# register tree after it, since the tree builder would otherwise put them on
# its macro tree with the tiles. Timing repair after the tree runs in
# clock.tcl, once the port budgets have been taken again from the built tree.
export PRE_CTS_TCL            = $(TOP_FLOW)/clock_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW)/clock.tcl
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L

# Setup is repaired 80 ps past zero. On run 011's layout the extracted wires
# read setup 65 ps worse than the global route's estimate, all of it in the
# schedule's entry decoder, whose weak drivers on 50 to 190 um nets in the
# densest part of the spine see 14 to 29% more wire capacitance; over all
# signal wires the two agree within 1%. Only 24 endpoints lie within 80 ps,
# so the margin upsizes that decoder alone. Hold is repaired 5 ps past zero,
# and 10 ps more on the register paths that extraction and flat timing read
# worse (hold_margin.tcl, TOP_HOLD_ROUTE_MARGIN in rules.mk). A flat 15 ps put
# 4,324 hold buffers on the 513 framer inputs and other port paths, whose
# wires are short.
export SETUP_SLACK_MARGIN     = 80
export HOLD_SLACK_MARGIN      = 5


# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

export OR_SEED                = 1

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------

# The memories' views have no layout, so their cells stay empty in the GDS.
export ADDITIONAL_GDS         = $(TILE_VIEWS)/check_tile.gds
export GDS_ALLOW_EMPTY        = fake.*

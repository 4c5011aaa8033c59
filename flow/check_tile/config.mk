# =============================================================================
# config.mk : check tile settings for the ORFS stages
# =============================================================================

TILE_FLOW                       := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))
export PROJECT_ROOT             := $(abspath $(TILE_FLOW)/../..)

export PLATFORM                 = asap7
export DESIGN_NAME              = check_tile
export DESIGN_NICKNAME          = check_tile

# -----------------------------------------------------------------------------
# Every stage
# -----------------------------------------------------------------------------

export NUM_CORES                = 6
export CORNERS                  = slow fast
export SLOW_LIB_FILES           = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES           = $(BC_NLDM_LIB_FILES)
export SDC_FILE                 = $(PROJECT_ROOT)/constraints/check_tile/check_tile.sdc

# The clock gate wrapper instantiates the RVT ICG, so RVT stays loaded; the
# make rules keep it out of mapping and repair through DONT_USE_CELLS.
export ASAP7_USE_VT             = LVT RVT SLVT

# Clock wires are estimated on M5 rather than at the platform's 51 ohm/um
export LAYER_PARASITICS_FILE    = $(TILE_FLOW)/setup.tcl

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

export VERILOG_FILES           ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/tile/*.sv)) \
                                  $(PROJECT_ROOT)/rtl/common/clock_gate.sv
export SYNTH_HDL_FRONTEND       = slang
export CORNER                   = WC
export ABC_CLOCK_PERIOD_IN_PS   = 1000

# Modules stay whole so that the message and metric files keep their names
export SYNTH_HIERARCHICAL       = 1
export SYNTH_MINIMUM_KEEP_SIZE  = 0

# The stock full-adder map and Yosys's own ABC pass give slower adders than
# the delay-mapped ABC run alone.
export ADDER_MAP_FILE           =
export SYNTH_ARGS               = -noabc
export SYNTH_REPEATABLE_BUILD   = 1

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Core outline from the synthesized area: routed utilization, growth from the
# scan netlist to routing, and width over height of the planned 93 x 74 um.
# The growth is measured: 2,103 um2 of scan netlist became 2,172 um2 after
# the tree and its hold repair, with chains cut by clock leaf, and global
# route added 0.2% more in run 011.
export TILE_UTILIZATION         = 0.52
export TILE_GROWTH              = 0.035
export TILE_ASPECT              = 1.2568
export TILE_CORE_MARGIN         = 1.08

export MIN_ROUTING_LAYER        = M2
export MAX_ROUTING_LAYER        = M5
export IO_PLACER_V              = M5
export IO_PLACER_H              = M4

export SCAN_CHAINS              = 8

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY            = 0.62
export GPL_TIMING_DRIVEN        = 1
export GPL_ROUTABILITY_DRIVEN   = 1
export POST_GLOBAL_PLACE_TCL    = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Timing repair after the tree runs in clock.tcl, once the port budgets have
# been taken again from the built tree.
export SKIP_CTS_REPAIR_TIMING   = 1
export POST_CTS_TCL             = $(TILE_FLOW)/clock.tcl
export TILE_SDC                 = $(SDC_FILE)
export CTS_BUF_LIST             = BUFx12f_ASAP7_75t_L

# Hold is repaired 15 ps past zero, since flat timing at the top reads hold
# inside a block a few ps worse than the block alone does.
export HOLD_SLACK_MARGIN        = 15
export SETUP_SLACK_MARGIN       = 0

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

export OR_SEED                  = 1

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

# views.tcl and timing.tcl load one corner a session, by CORNERS on the
# command line, so the typical one needs its list too.
export TYPICAL_LIB_FILES        = $(TC_NLDM_LIB_FILES)

# ----------------------------------------------------------------------
# config.mk
# ORFS settings for the flat bonny_jta block
# ----------------------------------------------------------------------

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
MACRO_DIR    = $(PLATFORM_DIR)/lef
MACRO_LIB    = $(PLATFORM_DIR)/lib/NLDM

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = bonny_jta
export DESIGN_NICKNAME = bonny_jta

# The patched copy of the sources under build/source is synthesized. The
# simulation models of the macros stay out, since synthesis takes the
# macros from their Liberty views as black boxes.
VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(filter-out rtl/models/%,\
                   $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/build/source/design.json"))["files"]))')))
export VERILOG_FILES
export SDC_FILE        = $(PROJECT_DIR)/constraints/bonny_jta.flow.sdc

export ADDITIONAL_LEFS = $(MACRO_DIR)/fakeram_256x64.lef \
                         $(MACRO_DIR)/fakeregfile_64x64.lef \
                         $(MACRO_DIR)/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIB)/fakeram_256x64.lib \
                         $(MACRO_LIB)/fakeregfile_64x64.lib \
                         $(MACRO_LIB)/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# LVT gives the flops and clock buffers, SLVT serves critical paths
export ASAP7_USE_VT    = LVT SLVT

# ----------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------

export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export SYNTH_REPEATABLE_BUILD  = 1
export ABC_CLOCK_PERIOD_IN_PS  = 1000

# Arrays are mapped and flops kept one per bit as read, so that every
# flop keeps its RTL name for the equivalence check
export SYNTH_CANONICALIZE_TCL  = $(FLOW_DIR)/canonicalize.tcl

# The tracker's 128 x 110 constant table maps to logic and passes this
# bound, which stays low enough to catch a RAM left in flops
export SYNTH_MEMORY_MAX_BITS   = 16384

# The stock FAx1/HAxp5 map gives ripple adders that miss 1 GHz at SS
export ADDER_MAP_FILE          =

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Core 253.908 x 195.21 um (1.30:1) in a 2.16 um ring, derived in the
# physical design document from the synthesized and macro areas
export CORE_AREA         = 2.16 2.16 256.068 197.37
export DIE_AREA          = 0 0 258.228 199.53

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/constants.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_insert.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

export MACRO_PLACE_HALO  = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock nets that drive no register (feeds, quadrant and tap nets) go on
# M6 and M7, which have about 60% of M4's and M5's resistance per um
export MIN_CLK_ROUTING_LAYER = M6

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# clk_core's tree is placed by script and the tree builder makes only the
# clk_tx and pclk trees. Timing repair waits until the macro clock pins
# are hung and the trees are balanced for shift.
export PRE_CTS_TCL            = $(FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 5

# The flow's metric reports take minutes a stage at this size
export SKIP_REPORT_METRICS    = 1

# ----------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------

# flow/eco.tcl repairs setup and hold in func and shift at SS, TT and FF
# on the routed database with these margins in ps, and slew with a margin
# in percent of the limit. With 5% two pins came out 0.1% and 4.2% over in
# sign-off (run closure-4), whose extraction follows the new routing.
#
# The setup margin covers the change that routing every net again after
# the ECO brings: the worst path of run closure-6 moved by 31.9 ps at SS
# (+10.2 ps in the ECO's view, -21.7 ps in sign-off) with a margin of 10.
export ECO_SETUP_MARGIN = 30
export ECO_HOLD_MARGIN  = 5
export ECO_SLEW_MARGIN  = 15

# Input delay chains are cut to each input's hold need (flow/eco.tcl)
# where setup is below the first figure, keeping the second as hold slack
export ECO_TRIM_SETUP = 60
export ECO_TRIM_HOLD  = 20

# The clk_core skew limit of the specification in ps, and the guard kept
# below it for the change that routing the resized clock cells again brings
export ECO_SKEW_LIMIT = 80
export ECO_SKEW_GUARD = 4

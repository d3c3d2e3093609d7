# -----------------------------------------------------------------------------
# config.mk : layout flow settings for rce
# -----------------------------------------------------------------------------

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT_DIR := $(abspath $(FLOW_DIR)/..)

# =============================================================================
# Design and platform
# =============================================================================

export DESIGN_NAME            = rce
export DESIGN_NICKNAME        = rce
export PLATFORM               = asap7
export RCE_FLOW_DIR           = $(FLOW_DIR)

# The layout times the shift paths along with the functional ones, so that
# the chains get hold repair. Its constraints add them to the functional
# mode's. SDC_FILE is unset after the floorplan, so the hooks read RCE_SDC.
export SDC_FILE               = $(ROOT_DIR)/constraints/rce_layout.sdc
export RCE_SDC                = $(SDC_FILE)
export RCE_FUNC_SDC           = $(ROOT_DIR)/constraints/rce_func.sdc

export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS        = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Synthesis maps to RVT and LVT cells, and only the layout's repair may take
# SLVT, which keeps SLVT well under 35% of the cells.
export ASAP7_USE_VT           = RVT LVT SLVT

# Setup is repaired at SS and hold at FF. The SRAM has one typical view,
# which serves both corners.
export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets this list after this file, so it is given with override.
# Flops stay plain and without DFFHQx4 until the scan swap, and the scan
# flops are free for sizing after it. The platform's weak xp cells stay out,
# all but the HB delay cells: every input port needs about 50 ps of hold
# delay, which HB4 gives in one cell where BUFx2 takes three.
override export DONT_USE_CELLS = *x1p*_ASAP7* A2O1A1*xp* AOI*xp* HAxp* INVxp* MAJIxp* NAND*xp* NOR*xp* \
                                 O2A1O1*xp* OAI*xp* XNOR2xp* XOR2xp* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*

export LAYER_PARASITICS_FILE  = $(FLOW_DIR)/rce_rc.tcl

# =============================================================================
# Floorplan
# =============================================================================

# Outline from the measured cell area of the scan-inserted netlist (after
# the swap, before placement adds buffers), taps left out: 5186.0 um2 and
# 5617.9 um2 of SRAM ask for a core of 5617.9 + 5186.0 / 0.435 = 17540 um2.
# A 5:1 die with 1.08 um margins grows in steps of 25 sites by one row, and
# 5560 sites by 216 rows (300.24 x 58.32 um, 17510 um2) comes nearest.
export DIE_AREA               = 0 0 302.40 60.48
export CORE_AREA              = 1.08 1.08 301.32 59.40

# Utilization is standard-cell area over core area less macro area.
export RCE_UTILIZATION_TARGET = 43.5
export RCE_UTILIZATION_BAND   = 0.5

export FOOTPRINT_TCL          = $(FLOW_DIR)/rce_pins.tcl
export RCE_PIN_ORDER          = $(FLOW_DIR)/rce_pin_order.tcl
export POST_FLOORPLAN_TCL     = $(FLOW_DIR)/rce_scan_swap.tcl
export MACRO_PLACEMENT_TCL    = $(FLOW_DIR)/rce_macros.tcl
export POST_MACRO_PLACE_TCL   = $(FLOW_DIR)/rce_post_macro.tcl

# Rows stop this far from each SRAM, and the same halo is on the instance.
# The 2.70 um beside each SRAM's pin edge leave its pins room to escape.
export MACRO_ROWS_HALO_X      = 2.70
export MACRO_ROWS_HALO_Y      = 1.08
export MACRO_PLACE_HALO       = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)

export PDN_TCL                = $(FLOW_DIR)/rce_pdn.tcl

# =============================================================================
# Placement
# =============================================================================

# The placer spreads cells where routes would use over 90% of capacity
# rather than 100%, which leaves global routing some margin.
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export GLOBAL_PLACEMENT_ARGS  = -routability_target_rc_metric 0.90

# Ports get a plain buffer, never a delay cell.
export BUFFER_PORTS_ARGS      = -buffer_cell BUFx2_ASAP7_75t_R

# Chains are stitched once the flops have their places. The flop order of
# each chain is kept for the scan shift simulation. The final drop's flow
# names its spare plan, and its spare cells are then placed after the
# stitch; the base revision's flow names none.
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/rce_post_global_place.tcl
export RCE_SPARE_PLAN        ?=
export RCE_SCAN_CHAINS        = $(RESULTS_DIR)/scan_chains.txt

# =============================================================================
# Clock tree
# =============================================================================

# The SRAMs' clock pins leave clk for the tree's build and join the
# register tree after it. Port budgets follow the tree, so the SDC is read
# again once it is built, and timing is repaired only then.
export PRE_CTS_TCL            = $(FLOW_DIR)/rce_pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/rce_post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10

# =============================================================================
# Routing
# =============================================================================

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7

# Adjustments and layers for every global route, the placer's included
export FASTROUTE_TCL          = $(FLOW_DIR)/rce_route_layers.tcl
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/rce_route_layers.tcl

# ============================================================
# config.mk
# ORFS configuration of the partition ssim_part
# ============================================================

ifndef PROJECT_ROOT
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif
PART_FLOW := $(PROJECT_ROOT)/flow/ssim_part

export DESIGN_NAME     = ssim_part
export DESIGN_NICKNAME = ssim_part

# ------------------------------------------------------------
# Views
# ------------------------------------------------------------
export MEMORY_SHAPES = RM_IHPSG13_2P_256x32_c2_bm_bist

include $(PROJECT_ROOT)/flow/common/ihp.mk

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------
export VERILOG_FILES          ?= $(shell python3 $(FLOW_COMMON)/rtl_files.py ssim_part $(PROJECT_ROOT)/rtl)
export SDC_FILE                = $(PART_FLOW)/ssim_part_flow.sdc
export PART_FLOW_DIR           = $(PART_FLOW)
export ABC_CLOCK_PERIOD_IN_PS  = 8695

# The checks after global placement and the repair after the clock tree
# read the committed SDC, which ORFS no longer names by then
export FLOW_CHECK_SDC = $(SDC_FILE)

# ------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------
# The width holds two banks side by side (2 x 702.83 um) and a channel
# between them. The height sets the start utilization to 52%: after
# synthesis, scan replacement and tie cells the standard cells cover
# 282,469 um2, so the core outside the banks needs 282,469 / 0.52 =
# 543,210 um2, plus 4 x 96,267 um2 of banks = 928,277 um2 of core. At a
# core width of 1,490.40 um (3,105 sites) that is 622.83 um, rounded to
# 165 rows of 3.78 um = 623.70 um (51.9%). The logic band between the
# bank rows is 623.70 - 2 x 136.97 = 349.76 um high. The core sits one
# row and ten sites inside the die, on the routing grid.
export DIE_AREA  = 0 0 1500.0 631.26
export CORE_AREA = 4.8 3.78 1495.2 627.48

export PART_MACRO_HALO     = 10.0
export SCAN_CHAINS         = 2
export POST_FLOORPLAN_TCL  = $(FLOW_COMMON)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(PART_FLOW)/macro_place.tcl
export TAPCELL_TCL         = $(PART_FLOW)/tapcell.tcl
export PDN_TCL             = $(PART_FLOW)/pdn.tcl

# ------------------------------------------------------------
# Placement
# ------------------------------------------------------------
export PLACE_DENSITY                 = 0.62
export PRE_IO_PLACEMENT_TCL          = $(PART_FLOW)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_COMMON)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(PROJECT_ROOT)/scripts/flow_checks.tcl
export POST_RESIZE_TCL               = $(FLOW_COMMON)/place_repair.tcl

# ------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------
# Timing is repaired in POST_CTS_TCL, after the port budgets are set
# again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_COMMON)/cts_repair.tcl
export RESET_PORTS            = rst_core_n
export MAX_WIRE_LENGTH        = 400

# Sign-off extracts at the kit's max and min RC (capacitance x 1.12 and
# x 0.88), which the flow's estimates do not see: repair with margins.
# Sign-off read the sine table lookup 0.10 ns worse than the flow did.
export SETUP_SLACK_MARGIN = 0.15
export HOLD_SLACK_MARGIN  = 0.10
export SLEW_MARGIN        = 30
export CAP_MARGIN         = 20

# ------------------------------------------------------------
# Routing
# ------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)/global_route_layers.tcl

# ------------------------------------------------------------
# Finish
# ------------------------------------------------------------
# No decap cells in the fill: they break M1.b on IHP.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

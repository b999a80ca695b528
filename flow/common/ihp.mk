# ============================================================
# ihp.mk
# ORFS settings shared by both levels on IHP SG13G2
# ============================================================

ifndef PROJECT_ROOT
PROJECT_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif
FLOW_COMMON     := $(PROJECT_ROOT)/flow/common
export FLOW_COMMON_DIR = $(FLOW_COMMON)
MEMORY_LIST_DIR ?= $(PROJECT_ROOT)/build/memories

export PLATFORM  = ihp-sg13g2
export NUM_CORES = 8

# ------------------------------------------------------------
# Views
# ------------------------------------------------------------
include $(MEMORY_LIST_DIR)/memories.mk

# Macro views come only from the memory list, for the shapes that the
# level names in MEMORY_SHAPES. A shape that is not in the list (the
# withdrawn two-port 512x32 among them) stops the flow here.
ifneq ($(filter-out $(MEMORIES),$(MEMORY_SHAPES)),)
$(error $(filter-out $(MEMORIES),$(MEMORY_SHAPES)) not in the memory list $(MEMORY_LIST_DIR)/memories.mk)
endif

export ADDITIONAL_LEFS      += $(foreach shape,$(MEMORY_SHAPES),$(MEM_$(shape)_LEF))
export ADDITIONAL_GDS       += $(foreach shape,$(MEMORY_SHAPES),$(MEM_$(shape)_GDS))
export ADDITIONAL_SLOW_LIBS += $(foreach shape,$(MEMORY_SHAPES),$(MEM_$(shape)_LIB_SLOW))
export ADDITIONAL_TYP_LIBS  += $(foreach shape,$(MEMORY_SHAPES),$(MEM_$(shape)_LIB_TYP))
export ADDITIONAL_FAST_LIBS += $(foreach shape,$(MEMORY_SHAPES),$(MEM_$(shape)_LIB_FAST))
export ADDITIONAL_LIBS      += $(foreach shape,$(MEMORY_SHAPES),$(MEM_$(shape)_LIB_SLOW))

# Synthesis maps at the slow corner, where the period binds; the flow
# repairs setup there and hold at the fast corner.
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1
export SYNTH_REPEATABLE_BUILD = 1
export ABC_AREA               = 1
export REMOVE_ABC_BUFFERS     = 1

# ------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------
export MAKE_TRACKS       = $(FLOW_COMMON)/make_tracks.tcl
export FASTROUTE_TCL     = $(FLOW_COMMON)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export IO_PLACER_H       = Metal3
export IO_PLACER_V       = Metal2

# ------------------------------------------------------------
# Placement
# ------------------------------------------------------------
# Global placement by wirelength alone once scan flops are in; the
# resizer repairs timing after it.
export GPL_TIMING_DRIVEN = 0

# ------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------
# Liberty's fanout limit of 8 binds the tree too.
export CTS_CLUSTER_SIZE  = 8
export CTS_BUF_DISTANCE  = 100
export HOLD_SLACK_MARGIN = 0.03

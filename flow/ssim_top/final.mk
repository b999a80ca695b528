# ============================================================
# final.mk
# Top configuration of the finishing stage
# ============================================================

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# The partition's layout takes the place of its abstract in the GDS
export ADDITIONAL_GDS += $(PART_ABSTRACT)/6_final.gds

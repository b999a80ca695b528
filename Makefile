# ============================================================
# Makefile
# Flow stages of the partition and the top level
# ============================================================

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -eo pipefail -c
MAKEFLAGS   += --no-builtin-rules --no-print-directory

ROOT      := $(CURDIR)
BUILD     := $(ROOT)/build
PYTHON    ?= python3
FLOW_HOME ?= /opt/orfs/flow
STAGE     := flow/common/stage.sh
MEMORIES  := $(BUILD)/memories

export FLOW_HOME

.PHONY: memories clean

# ------------------------------------------------------------
# Memory list
# ------------------------------------------------------------
memories:
	@$(STAGE) $(MEMORIES)/memories.stamp $(MEMORIES)/memories.mk scripts/memory_list.py -- \
	  $(PYTHON) scripts/memory_list.py --out $(MEMORIES)
	@scripts/check_withdrawn.sh $(MEMORIES)

# ------------------------------------------------------------
# Levels
# ------------------------------------------------------------
# part-STAGE and top-STAGE run the same stage rules for ssim_part and
# ssim_top. The top reads the partition's abstract views.
part-%:
	@$(MAKE) stage-$* LEVEL=ssim_part

top-synth: part-abstract

top-%:
	@$(MAKE) stage-$* LEVEL=ssim_top

ifdef LEVEL

CONFIG  := $(ROOT)/flow/$(LEVEL)/config.mk
WORK    := $(BUILD)/$(LEVEL)
RESULTS := $(WORK)/results/ihp-sg13g2/$(LEVEL)/base
REPORTS := $(WORK)/reports/ihp-sg13g2/$(LEVEL)/base
STAMPS  := $(WORK)/stamps
ORFS    := $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(WORK)

PART_RESULTS := $(BUILD)/ssim_part/results/ihp-sg13g2/ssim_part/base
ssim_part_CHECK := scripts/check_floorplan.tcl
ssim_top_CHECK  := $(wildcard scripts/check_floorplan_top.tcl)
ssim_top_VIEWS := $(PART_RESULTS)/ssim_part.lef $(foreach corner,fast typ slow,$(PART_RESULTS)/ssim_part_$(corner).lib)
ssim_top_GDS   := $(PART_RESULTS)/6_final.gds

# A level may give the finishing stage settings of its own
FINAL_CONFIG := $(or $(wildcard $(ROOT)/flow/$(LEVEL)/final.mk),$(CONFIG))
ORFS_FINAL   := $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FINAL_CONFIG) WORK_HOME=$(WORK)

# Stage keys: each stage's own inputs and the key of the stage before
RTL_FILES      = $(shell $(PYTHON) flow/common/rtl_files.py $(LEVEL) rtl)
SYNTH_KEYS     = $(RTL_FILES) $(CONFIG) flow/common/ihp.mk flow/common/rtl_files.py \
                 $(wildcard flow/$(LEVEL)/*.sdc) $(MEMORIES)/memories.mk $($(LEVEL)_VIEWS)
# A level's clock-tree and routing hooks key their own stages only
CTS_HOOKS      = $(wildcard flow/$(LEVEL)/cts_post.tcl flow/$(LEVEL)/clock_*.tcl)
ROUTE_HOOKS    = $(wildcard flow/$(LEVEL)/route_*.tcl)
FLOORPLAN_KEYS = $(STAMPS)/synth $(filter-out %/eco.tcl %/eco_area.tcl %/eco_procs.tcl $(CTS_HOOKS) $(ROUTE_HOOKS),$(wildcard flow/common/*.tcl flow/$(LEVEL)/*.tcl))
GPL_KEYS       = $(STAMPS)/floorplan scripts/flow_checks.tcl
PLACE_KEYS     = $(STAMPS)/gpl $($(LEVEL)_CHECK)
CTS_KEYS       = $(STAMPS)/place $(CTS_HOOKS)
ROUTE_KEYS     = $(STAMPS)/cts $(ROUTE_HOOKS)
FINAL_KEYS     = $(STAMPS)/route $(filter-out $(CONFIG),$(FINAL_CONFIG)) $($(LEVEL)_GDS)
ECO_KEYS       = $(STAMPS)/final flow/$(LEVEL)/eco.tcl flow/$(LEVEL)/eco_procs.tcl signoff/$(LEVEL).toml
ECO_AREA_KEYS  = $(STAMPS)/eco flow/$(LEVEL)/eco_area.tcl flow/$(LEVEL)/eco_procs.tcl signoff/$(LEVEL).toml
ECO_RESULTS    = $(WORK)/results/ihp-sg13g2/$(LEVEL)/eco

# Views come from the routed database once the final stage has run
ABSTRACT_FROM   = $(if $(wildcard $(STAMPS)/final),final,place)
ABSTRACT_SOURCE = $(if $(wildcard $(STAMPS)/final),6_final,3_place)
ABSTRACT_KEYS   = $(STAMPS)/$(ABSTRACT_FROM)

.PHONY: stage-synth stage-floorplan stage-gpl stage-place stage-cts stage-route stage-final stage-eco stage-eco-area stage-abstract

# ORFS's own rules compare dates, which a fresh checkout renews: its do-
# targets run a step without looking at them.
stage-synth: memories
	@$(STAGE) $(STAMPS)/synth $(RESULTS)/1_synth.odb $(SYNTH_KEYS) -- \
	  bash -c 'rm -f $(RESULTS)/clock_period.txt && \
	           $(ORFS) $(RESULTS)/clock_period.txt do-yosys-canonicalize do-yosys do-1_synth && \
	           scripts/check_withdrawn.sh $(WORK)'

stage-floorplan: stage-synth
	@$(STAGE) $(STAMPS)/floorplan $(RESULTS)/2_floorplan.odb $(FLOORPLAN_KEYS) -- \
	  $(ORFS) do-floorplan

stage-gpl: stage-floorplan
	@$(STAGE) $(STAMPS)/gpl $(RESULTS)/3_3_place_gp.odb $(GPL_KEYS) -- \
	  $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

stage-place: stage-gpl
	@$(STAGE) $(STAMPS)/place $(RESULTS)/3_place.odb $(PLACE_KEYS) -- \
	  bash -c '$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	           $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/place_report.tcl RUN_LOG_NAME_STEM=3_place_report && \
	           $(if $($(LEVEL)_CHECK),$(ORFS) run RUN_SCRIPT=$(ROOT)/$($(LEVEL)_CHECK) RUN_LOG_NAME_STEM=3_check_floorplan &&) \
	           scripts/check_withdrawn.sh $(WORK)'

stage-cts: stage-place
	@$(STAGE) $(STAMPS)/cts $(RESULTS)/4_cts.odb $(CTS_KEYS) -- \
	  $(ORFS) do-cts

stage-route: stage-cts
	@$(STAGE) $(STAMPS)/route $(RESULTS)/5_route.odb $(ROUTE_KEYS) -- \
	  $(ORFS) do-route

stage-final: stage-route
	@$(STAGE) $(STAMPS)/final $(RESULTS)/6_final.gds $(FINAL_KEYS) -- \
	  bash -c '$(ORFS_FINAL) do-finish && \
	           $(ORFS_FINAL) do-gds && \
	           $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/final_report.tcl RUN_LOG_NAME_STEM=6_final_report && \
	           scripts/check_withdrawn.sh $(WORK)'

# ECO on the finished database of the base variant, against sign-off's
# extraction of it, into the eco variant, which sign-off then reads. The
# first round sees its own new and resized nets only as estimates (on
# release 2.0's top it left one clock-gate enable 0.032 ns short at
# sign-off), so a second round in the same session repairs against the
# flow's extraction of the first round's routing. With nothing under its
# margins a round leaves the database unchanged. It writes 6_0_eco.odb.
stage-eco: stage-final
	@$(STAGE) $(STAMPS)/eco $(ECO_RESULTS)/6_0_eco.odb $(ECO_KEYS) -- \
	  bash -c 'signoff run signoff/$(LEVEL).toml --only parasitics -D variant=base -j 3 \
	             --out build/so/$(LEVEL)_eco_extract > $(WORK)/eco_extract.log 2>&1 || \
	             { tail -5 $(WORK)/eco_extract.log; exit 1; }; \
	           $(ORFS_FINAL) run FLOW_VARIANT=eco ECO_FROM=base \
	             ECO_PARASITICS=$(BUILD)/so/$(LEVEL)_eco_extract/parasitics \
	             RUN_SCRIPT=$(ROOT)/flow/$(LEVEL)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco'

# Buffer downsizing on the rounds' output, then the restoration of the
# sizes on paths that its rerouting left short, each step against
# sign-off's extraction of its input. Sign-off reads a variant's
# 6_final.odb: the steps' inputs are shown to it as the variants
# eco_rounds and eco_downsized.
define eco_extract
mkdir -p $(ECO_RESULTS)_$(1) && \
	           ln -sfn ../eco/$(2).odb $(ECO_RESULTS)_$(1)/6_final.odb && \
	           { signoff run signoff/$(LEVEL).toml --only parasitics -D variant=eco_$(1) -j 3 \
	               --out build/so/$(LEVEL)_eco_$(1) > $(WORK)/eco_$(1)_extract.log 2>&1 || \
	             { tail -5 $(WORK)/eco_$(1)_extract.log; exit 1; }; }
endef
define eco_area
$(ORFS_FINAL) run FLOW_VARIANT=eco ECO_AREA_STEP=$(1) \
	             ECO_PARASITICS=$(BUILD)/so/$(LEVEL)_eco_$(2)/parasitics \
	             RUN_SCRIPT=$(ROOT)/flow/$(LEVEL)/eco_area.tcl RUN_LOG_NAME_STEM=6_0_eco_$(1)
endef

stage-eco-area: stage-eco
	@$(STAGE) $(STAMPS)/eco_area $(ECO_RESULTS)/6_final.gds $(ECO_AREA_KEYS) -- \
	  bash -c '$(call eco_extract,rounds,6_0_eco) && \
	           $(call eco_area,downsize,rounds) && \
	           $(call eco_extract,downsized,6_0_eco_area) && \
	           $(call eco_area,restore,downsized) && \
	           $(ORFS_FINAL) FLOW_VARIANT=eco do-6_report && \
	           cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc && \
	           $(ORFS_FINAL) FLOW_VARIANT=eco do-gds && \
	           $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(ROOT)/flow/common/final_report.tcl RUN_LOG_NAME_STEM=6_final_report && \
	           scripts/check_withdrawn.sh $(WORK)'

# One session a corner: with several corners loaded, each view gets the
# slow corner's clock-to-output. The views are timed without the SDC's
# driving cells, which write_timing_model would count into every arc.
stage-abstract: stage-place
	@$(STAGE) $(STAMPS)/abstract $(RESULTS)/$(LEVEL)_slow.lib $(ABSTRACT_KEYS) -- \
	  bash -c 'sed "/^set_driving_cell /d" $(RESULTS)/$(ABSTRACT_SOURCE).sdc > $(RESULTS)/$(ABSTRACT_SOURCE)_abstract.sdc && \
	           ln -sf $(ABSTRACT_SOURCE).odb $(RESULTS)/$(ABSTRACT_SOURCE)_abstract.odb && \
	           if [[ -f $(RESULTS)/$(ABSTRACT_SOURCE).spef ]]; then \
	             ln -sf $(ABSTRACT_SOURCE).spef $(RESULTS)/$(ABSTRACT_SOURCE)_abstract.spef; \
	           fi && \
	           for corner in fast typ slow; do \
	             $(ORFS) do-generate_abstract ABSTRACT_SOURCE=$(ABSTRACT_SOURCE)_abstract CORNERS=$$corner || exit 1; \
	           done'

endif

# ------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------
# Both levels to GDS from the committed files, the partition's views from
# its routed database, then the sign-off command at both levels and the
# project's own checks. Every step runs; the target fails if any failed.
SIGNOFF_CORES ?= 8
PART_FINAL    := $(BUILD)/ssim_part/results/ihp-sg13g2/ssim_part/base

# The own checks that read the top's layout take its variant, the ECO
# stage's output by default
TOP_VARIANT   ?= eco
TOP_FINAL     := $(BUILD)/ssim_top/results/ihp-sg13g2/ssim_top/$(TOP_VARIANT)
TOP_WORK_BASE := $(BUILD)/ssim_top/results/ihp-sg13g2/ssim_top/base
TOP_RUN       := ssim_top$(if $(filter-out eco,$(TOP_VARIANT)),_$(TOP_VARIANT))
TOP_CHECKS    := check-scan-top check-flat check-floorplan-top check-four-state-top \
                 check-spares check-spares-thinned
SIGNOFF_RUNS  := signoff-part signoff-top
OWN_CHECKS    := check-scan-part $(TOP_CHECKS) \
                 check-four-state-part check-latency check-withdrawn check-layout-hashes \
                 test-frontend
SIGNOFF_STEPS := $(SIGNOFF_RUNS) $(OWN_CHECKS)

.PHONY: signoff own-checks layout $(SIGNOFF_STEPS)

# Runs each step and fails at the end if any failed
define run_steps
	@failed=""; \
	 for step in $(1); do \
	   $(MAKE) $$step || failed="$$failed $$step"; \
	 done; \
	 if [[ -n "$$failed" ]]; then echo "make $@: failed:$$failed"; exit 1; fi; \
	 echo "make $@: every step passed"
endef

layout:
	@$(MAKE) part-final
	@$(MAKE) part-abstract
	@$(MAKE) top-eco-area

signoff: layout
	$(call run_steps,$(SIGNOFF_STEPS))

# The release run takes the own checks one after another beside the
# sign-off runs
own-checks:
	$(call run_steps,$(OWN_CHECKS))

signoff-part:
	signoff run signoff/ssim_part.toml -j $(SIGNOFF_CORES) --record --out build/so/part

signoff-top:
	signoff run signoff/ssim_top.toml -j $(SIGNOFF_CORES) --record --out build/so/top

check-scan-part:
	SCAN_RUN=ssim_part scripts/scan_flush.sh ssim_part 2 $(PART_FINAL)/6_final.v

check-scan-top:
	SCAN_RUN=$(TOP_RUN) scripts/scan_flush.sh ssim_top 12 $(TOP_FINAL)/6_final.v $(PART_FINAL)/6_final.v

check-flat:
	scripts/flat_timing.sh --extract --variant $(TOP_VARIANT)

check-floorplan-top:
	@mkdir -p build/floorplan
	CHECK_DB=$(TOP_FINAL)/6_final.odb openroad -no_init -exit scripts/check_floorplan_top.tcl \
	  > build/floorplan/$(TOP_RUN).log 2>&1 || { grep -E "^FAIL|Error" build/floorplan/$(TOP_RUN).log; exit 1; }
	@grep -E "check_floorplan_top" build/floorplan/$(TOP_RUN).log

# Spares complete, FIXED, unchanged since global placement and within
# 200 um of every standard cell; and the check failing on a copy without
# the middle spine clusters
check-spares:
	@mkdir -p build/spares
	CHECK_DB=$(TOP_FINAL)/6_final.odb CHECK_REFERENCE=$(TOP_WORK_BASE)/3_3_place_gp.odb \
	  openroad -no_init -exit scripts/check_spares.tcl > build/spares/$(TOP_RUN).log 2>&1 || \
	  { grep -E "^(PASS|FAIL)" build/spares/$(TOP_RUN).log; exit 1; }
	@grep -E "^(PASS|FAIL)|^check_spares" build/spares/$(TOP_RUN).log

check-spares-thinned:
	@mkdir -p build/spares
	CHECK_DB=$(TOP_FINAL)/6_final.odb THIN_DB=build/spares/thinned.odb \
	  openroad -no_init -exit scripts/thin_spares.tcl > build/spares/thin.log 2>&1 || { tail -3 build/spares/thin.log; exit 1; }
	@if CHECK_DB=build/spares/thinned.odb openroad -no_init -exit scripts/check_spares.tcl \
	     > build/spares/thinned.log 2>&1; then \
	   echo "check-spares-thinned: the check passed on a copy without five spine clusters"; exit 1; \
	 fi
	@grep -E "^FAIL" build/spares/thinned.log
	@echo "check-spares-thinned: the check failed on the thinned copy, as it must"

check-four-state-top:
	scripts/four_state.sh ssim_top

check-four-state-part:
	scripts/four_state.sh ssim_part

check-latency:
	scripts/check_latency.sh

check-withdrawn:
	scripts/check_withdrawn.sh build

# The partition's layout is release 1.0's: its files against the hashes
# recorded from the release build (runs/layout_hashes.txt). The top's
# are compared only by the rebuild of a release.
check-layout-hashes:
	scripts/layout_hashes.sh check runs/layout_hashes.txt ssim_part/

# ------------------------------------------------------------
# Releases 1.0 and 1.1
# ------------------------------------------------------------
# Rebuilds RELEASE from its release commit in a work tree and build
# folder of its own, and compares its layouts and netlists with
# runs/layout_hashes.txt
RELEASE ?= 1.1

.PHONY: rebuild-release

rebuild-release:
	scripts/rebuild_release.sh $(RELEASE)

# ------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------
# GDS, LEF with antenna data, Liberty by corner, netlists, SPEF by corner
# and the SDC of both modes from each level's signed-off database, into
# build/handoff. The top's views come from its ECO stage's output
# (TOP_VARIANT=eco).
HANDOFF       := $(BUILD)/handoff
HANDOFF_TOOLS := scripts/handoff.sh scripts/handoff_views.tcl scripts/handoff_lef.py scripts/handoff_lib.py \
                 scripts/handoff_antenna.py scripts/check_handoff.sh scripts/check_lef_gds.py \
                 scripts/check_liberty_ports.tcl scripts/check_withdrawn.sh
HANDOFF_KEYS   = $(HANDOFF_TOOLS) signoff/$(1).toml flow/$(2)/$(2)_func.sdc flow/$(2)/$(2)_shift.sdc \
                 $(addprefix $(3)/,6_final.odb 6_final.gds 6_final.sdc)

.PHONY: handoff handoff-part handoff-top handoff-faults

handoff: layout
	@$(MAKE) handoff-part
	@$(MAKE) handoff-top

handoff-part:
	@$(STAGE) $(HANDOFF)/stamps/ssim_part $(HANDOFF)/ssim_part/ssim_part.lef \
	  $(call HANDOFF_KEYS,ssim_part,ssim_part,$(PART_FINAL)) -- \
	  scripts/handoff.sh ssim_part

# The top's LEF takes the antenna figures of its scan pins that reach a
# partition pin straight from the partition's hand-off LEF
handoff-top: handoff-part
	@$(STAGE) $(HANDOFF)/stamps/$(TOP_RUN) $(HANDOFF)/$(TOP_RUN)/ssim_top.lef \
	  $(call HANDOFF_KEYS,$(TOP_RUN),ssim_top,$(TOP_FINAL)) $(addprefix $(HANDOFF)/ssim_part/ssim_part.,lef v) -- \
	  scripts/handoff.sh ssim_top $(TOP_VARIANT)

# Each hand-off check on a damaged copy of the views must fail
handoff-faults:
	scripts/check_handoff_faults.sh

# ------------------------------------------------------------
# Clean
# ------------------------------------------------------------
clean:
	rm -rf $(MEMORIES) $(BUILD)/ssim_part $(BUILD)/ssim_top

# ------------------------------------------------------------
# Tests
# ------------------------------------------------------------
include tests/ci.mk

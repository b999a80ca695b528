# ============================================================
# ci.mk
# Test targets run by continuous integration
# ============================================================

PYTEST_PYTHON ?= /usr/bin/python3
SIGNOFF_CORES ?= 8
PART_BASE     := build/ssim_part/results/ihp-sg13g2/ssim_part/base
TOP_BASE      := build/ssim_top/results/ihp-sg13g2/ssim_top/base

.PHONY: test test-docs test-model test-frontend test-function test-latency test-four-state test-flow test-early

test: test-docs test-model test-frontend test-function test-latency test-four-state test-flow test-early
	@echo "make test: every step passed"

# ------------------------------------------------------------
# Documents: every reStructuredText file parses without a warning
# ------------------------------------------------------------
test-docs:
	$(PYTEST_PYTHON) scripts/check_docs.py $(sort $(wildcard doc/*.rst runs/*.rst))

# ------------------------------------------------------------
# Reference model and hand-off antenna figures
# ------------------------------------------------------------
test-model:
	$(PYTEST_PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py tests/test_handoff_antenna.py

# ------------------------------------------------------------
# Tile store and both geometry lanes against the model
# ------------------------------------------------------------
FRONTEND_RTL  ?= rtl
FRONTEND_SEED ?= 1

test-frontend:
	$(PYTHON) tests/frontend/frontend.py --rtl $(FRONTEND_RTL) --seed $(FRONTEND_SEED)

# ------------------------------------------------------------
# Bench, coverage and mutants at both levels
# ------------------------------------------------------------
test-function:
	signoff run signoff/ssim_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/so/ci_top_function
	signoff run signoff/ssim_part.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/so/ci_part_function

# ------------------------------------------------------------
# Update latency of the partition
# ------------------------------------------------------------
test-latency:
	scripts/check_latency.sh

# ------------------------------------------------------------
# No unknown control output through reset, both levels
# ------------------------------------------------------------
test-four-state:
	scripts/four_state.sh ssim_top
	scripts/four_state.sh ssim_part

# ------------------------------------------------------------
# Partition through placement, top through synthesis
# ------------------------------------------------------------
test-flow:
	$(MAKE) part-place
	$(MAKE) top-synth
	scripts/check_withdrawn.sh build

# ------------------------------------------------------------
# Early sign-off of constraints at both levels
# ------------------------------------------------------------
test-early: test-flow
	signoff run signoff/ssim_part.toml --early $(PART_BASE)/3_place.odb -j $(SIGNOFF_CORES) --out build/so/ci_part_early
	signoff run signoff/ssim_top.toml --early $(TOP_BASE)/1_2_yosys.v -j $(SIGNOFF_CORES) --out build/so/ci_top_early

# ===================================================================
# Makefile  Rognac-SCE build of cells, levels, views and checks
# ===================================================================

FLOW_ROOT := $(CURDIR)
BUILD     := $(FLOW_ROOT)/build
CELLS_DIR := $(BUILD)/cells
FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3

export FLOW_HOME

include tools/tools.mk

# A stage runs only when the content of its inputs changed:
# $(call staged,STAMP,INPUTS,COMMANDS)
STAMP  = $(FLOW_ROOT)/flow/common/stamp.sh
staged = @$(STAMP) check $(1) $(2) || { $(3) && $(STAMP) write $(1) $(2); }

.PHONY: all cells test model-check ci handoff signoff signoff-1.2 clean FORCE
FORCE:

all: cells core core-views core-reports top top-figures top-pictures eco eco-figures

# ===================================================================
# Approved cells
# ===================================================================

CELLS_STAMP := $(CELLS_DIR)/stamp

cells: $(CELLS_STAMP)

$(CELLS_STAMP): FORCE
	$(call staged,$@,scripts/approved_cells.py,$(PYTHON) scripts/approved_cells.py --out $(CELLS_DIR))

# ===================================================================
# Levels
# ===================================================================

include flow/sce_core/sce_core.mk
-include flow/rognac_sce/rognac_sce.mk
-include flow/rognac_sce_eco/rognac_sce_eco.mk

# ===================================================================
# Checks
# ===================================================================

test:
	bash scripts/run_bench.sh --fourstate-only
	$(MAKE) model-check

# The reference model against the RTL, and the same check on bad records
model-check:
	bash scripts/run_model_check.sh
	bash scripts/run_model_check.sh --self-test

include flow/handoff.mk

# ===================================================================
# Continuous integration
# ===================================================================

CORE_PLACED := build/sce_core/reports/3_place.def
TOP_PLACED  := build/rognac_sce/stages/3_place.def
ECO_PLACED  := build/rognac_sce_eco/layout/6_final.def

# Release 1.2's RTL and bench are locked and unchanged, so its top is
# checked as the lock only; the patched copy of release 1.3 gets the
# bench, coverage and mutants
ci: cells
	$(MAKE) test eco-test
	signoff run signoff/sce_core.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci-sce_core
	signoff run signoff/rognac_sce.toml --only lock --out $(BUILD)/signoff/ci-rognac_sce
	signoff run signoff/rognac_sce_eco.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci-rognac_sce_eco
	$(MAKE) core core-views core-reports top top-figures top-pictures eco eco-figures
	$(PYTHON) scripts/check_flow.py
	signoff run signoff/sce_core.toml --early $(CORE_PLACED) --out $(BUILD)/signoff/ci-sce_core.early
	signoff run signoff/rognac_sce.toml --early $(TOP_PLACED) --out $(BUILD)/signoff/ci-rognac_sce.early
	signoff run signoff/rognac_sce_eco.toml --early $(ECO_PLACED) --out $(BUILD)/signoff/ci-rognac_sce_eco.early
	$(PYTHON) scripts/check_targets.py --only floorplan_sce_core,floorplan_rognac_sce,cells_sce_core,cells_rognac_sce
	$(MAKE) eco-checks ECO_CHECK_ONLY=floorplan_rognac_sce,cells_rognac_sce
	$(MAKE) eco-frozen-check
	$(MAKE) equiv

# Release 1.3 is the core and the ECO'd top. The released top of 1.2,
# from which the ECO starts, keeps its own configuration, which
# signoff-1.2 runs with the own checks on that top.
SIGNOFF_CONFIGS ?= sce_core rognac_sce_eco
SIGNOFF_JOBS    ?= 6

# Sign-off of each configuration, then the project's own checks, which
# must all pass too: the flow's routed results, the ECO's frozen table,
# and the targets that sign-off does not measure (flat timing, scan
# shift, four-state reset, latency, floorplan, cells) on the ECO'd top
signoff: all eco eco-figures
	set -e; for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml --record -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$$config; \
	done
	$(PYTHON) scripts/check_flow.py --strict
	$(MAKE) eco-frozen-check eco-test
	$(MAKE) eco-checks

signoff-1.2: all
	set -e; for config in sce_core rognac_sce; do \
	  signoff run signoff/$$config.toml --record -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$$config; \
	done
	$(PYTHON) scripts/check_flow.py --strict sce_core rognac_sce
	$(PYTHON) scripts/check_targets.py

clean:
	rm -rf $(CELLS_DIR) $(CORE_BUILD) $(BUILD)/rognac_sce $(BUILD)/rognac_sce_eco $(BUILD)/handoff

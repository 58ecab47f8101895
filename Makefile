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

.PHONY: all cells test lane-test model-check ci handoff signoff clean FORCE
FORCE:

all: cells core core-views core-reports top top-figures top-pictures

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

# ===================================================================
# Checks
# ===================================================================

test:
	bash scripts/run_bench.sh --fourstate-only
	$(MAKE) model-check lane-test

# The requantization lane alone, over products that no core can form
LANE_TEST := $(BUILD)/checks/lane

lane-test:
	mkdir -p $(LANE_TEST)
	printf '%s\n' rtl/sce_requant_lane.sv tests/requant_lane_tb.sv > $(LANE_TEST)/files.f
	tools/run_sim.sh $(LANE_TEST)/files.f requant_lane_tb $(LANE_TEST)/run.log 1
	grep '^LANE PASS' $(LANE_TEST)/run.log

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

ci: cells
	$(MAKE) test
	signoff run signoff/sce_core.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci-sce_core
	signoff run signoff/rognac_sce.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci-rognac_sce
	$(MAKE) core core-views core-reports top top-figures top-pictures
	$(PYTHON) scripts/check_flow.py
	signoff run signoff/sce_core.toml --early $(CORE_PLACED) --out $(BUILD)/signoff/ci-sce_core.early
	signoff run signoff/rognac_sce.toml --early $(TOP_PLACED) --out $(BUILD)/signoff/ci-rognac_sce.early
	$(PYTHON) scripts/check_targets.py --only floorplan_sce_core,floorplan_rognac_sce,cells_sce_core,cells_rognac_sce
	$(MAKE) equiv

# Each level adds its name to SIGNOFF_LEVELS; the core goes first, since
# the top reads its views
SIGNOFF_LEVELS ?=
SIGNOFF_JOBS   ?= 6

# Sign-off of each level, then the project's own checks, which must all
# pass too: the flow's routed results, the lane's own testbench and the
# targets that sign-off does not measure (flat timing, scan shift,
# four-state reset, latency, floorplan, cells)
signoff: all
	set -e; for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml --record -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$$level; \
	done
	$(PYTHON) scripts/check_flow.py --strict
	$(MAKE) lane-test
	$(PYTHON) scripts/check_targets.py

clean:
	rm -rf $(CELLS_DIR) $(CORE_BUILD) $(BUILD)/rognac_sce $(BUILD)/handoff

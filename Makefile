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

.PHONY: all cells test signoff clean FORCE
FORCE:

all: cells core core-views core-reports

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
	bash scripts/run_bench.sh

# Each level adds its name to SIGNOFF_LEVELS; the core goes first, since
# the top reads its views
SIGNOFF_LEVELS ?=

signoff: all
	set -e; for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml --out $(BUILD)/signoff/$$level; \
	done

clean:
	rm -rf $(CELLS_DIR) $(CORE_BUILD)

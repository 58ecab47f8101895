# ===================================================================
# rognac_sce_eco.mk  Rounding ECO on the released cluster top
# ===================================================================

# Release 1.3's ECO, built at commit 8c07d24 only, where rtl/, tb/ and
# model/ are release 1.2's and the Makefile includes this file. The
# change is kept as patches in eco/, applied to a copy under the build
# folder, and the ECO edits the routed top of release 1.2.
ECO_BUILD   := $(BUILD)/rognac_sce_eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_STAMPS  := $(ECO_BUILD)/stamps
ECO_SYNTH   := $(ECO_BUILD)/synth
ECO_LAYOUT  := $(ECO_BUILD)/layout
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_INPUTS  := $(sort $(wildcard rtl/*.sv tb/*.sv tb/bench.f tb/models/*.sv model/*.py tests/*.sv \
                 scripts/run_bench.sh scripts/run_model_check.sh tools/run_*.sh)) designs/rognac_sce.json

ECO_NETLIST := $(ECO_SYNTH)/rognac_sce.v
ECO_RTL     := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))

.PHONY: eco-src eco-synth eco-patch eco-layout eco eco-figures eco-pictures

eco-src:    $(ECO_STAMPS)/src
eco-synth:  $(ECO_STAMPS)/synth
eco-patch:  $(ECO_STAMPS)/patch
eco-layout: $(ECO_STAMPS)/layout
eco:        $(ECO_STAMPS)/gds

# ===================================================================
# Patched copy
# ===================================================================

# The copy holds the design, bench, model, own tests and the scripts
# that run them from the copy's root, and a design description whose
# files point into it
$(ECO_STAMPS)/src: FORCE
	$(call staged,$@,$(ECO_PATCHES) $(ECO_INPUTS) flow/rognac_sce_eco/design_copy.py,\
	  rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/designs $(ECO_SRC)/scripts $(ECO_SRC)/tools && \
	  cp -r rtl tb model tests $(ECO_SRC)/ && \
	  cp scripts/run_bench.sh scripts/run_model_check.sh $(ECO_SRC)/scripts/ && cp tools/run_*.sh $(ECO_SRC)/tools/ && \
	  for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done && \
	  $(PYTHON) flow/rognac_sce_eco/design_copy.py designs/rognac_sce.json \
	    --prefix $(patsubst $(FLOW_ROOT)/%,%,$(ECO_SRC)) --out $(ECO_SRC)/designs/rognac_sce.json)

# ===================================================================
# Synthesis
# ===================================================================

# The same script and settings as the released top, on the patched RTL
$(ECO_STAMPS)/synth: $(ECO_STAMPS)/src $(CELLS_STAMP) $(TOP_CORE_STAMP) FORCE
	$(call staged,$@,$(ECO_RTL) tools/synth.tcl $(TOP_SDC_FILES) $(CELLS_DIR)/dont_use.txt \
	  $(TOP_CORE_VIEWS)/sce_core_slow.lib,\
	  $(call synthesize,rognac_sce,$(ECO_RTL),$(FLOW_ROOT)/$(TOP_FUNC_SDC),$(ECO_SYNTH),\
	    $(TOP_CORE_VIEWS)/sce_core_slow.lib) && \
	  $(PYTHON) scripts/check_cells.py $(ECO_NETLIST) --macro sce_core > $(ECO_SYNTH)/cells.txt)

# ===================================================================
# Functional patch
# ===================================================================

# Registers whose next state the change touches: the INT8 result of each
# requantization lane and bit 0 of the AXI read data (the ID value)
ECO_REGISTERS := $(foreach bit,0 1 2 3 4 5 6 7,u_collect.gen_lane[*].u_lane.result[$(bit)]$$_*) u_regs.s_axi_rdata[0]$$_*

ECO_START_ODB := $(TOP_RESULT)/6_final.odb
ECO_LIBS       = $(SYNTH_LIBS) $(TOP_CORE_VIEWS)/sce_core_slow.lib
ECO_FAST_LIBS  = $(TOP_FAST_LIBS) $(TOP_CORE_VIEWS)/sce_core_fast.lib

$(ECO_STAMPS)/patch: $(ECO_STAMPS)/synth $(TOP_STAMPS)/gds FORCE
	$(call staged,$@,$(ECO_NETLIST) $(ECO_START_ODB) flow/rognac_sce_eco/start_netlist.tcl \
	  flow/rognac_sce_eco/functional_patch.py,\
	  mkdir -p $(ECO_LAYOUT) && \
	  ECO_START_ODB=$(ECO_START_ODB) ECO_START_NETLIST=$(ECO_LAYOUT)/start.v ECO_START_DEF=$(ECO_LAYOUT)/start.def \
	    $(call pnr_run,flow/rognac_sce_eco/start_netlist.tcl,$(ECO_LAYOUT)/start.log) && \
	  $(PYTHON) flow/rognac_sce_eco/functional_patch.py --layout $(ECO_LAYOUT)/start.v --def $(ECO_LAYOUT)/start.def \
	    --synth $(ECO_NETLIST) \
	    --lib $(ECO_LIBS) --registers $(foreach register,$(ECO_REGISTERS),'$(register)') \
	    --patch $(ECO_LAYOUT)/patch.tcl --report $(ECO_LAYOUT)/patch.rpt > $(ECO_LAYOUT)/patch.log 2>&1 \
	  || { tail -5 $(ECO_LAYOUT)/patch.log; exit 1; })

# ===================================================================
# Layout
# ===================================================================

$(ECO_STAMPS)/layout: $(ECO_STAMPS)/patch FORCE
	$(call staged,$@,$(ECO_LAYOUT)/patch.tcl $(ECO_START_ODB) flow/rognac_sce_eco/functional_eco.tcl $(ROUTED_REPAIR_HOOK) \
	  $(TOP_FUNC_SDC) $(CELLS_DIR)/dont_use.txt,\
	  ECO_START_ODB=$(ECO_START_ODB) ECO_PATCH=$(ECO_LAYOUT)/patch.tcl \
	    ECO_ODB=$(ECO_LAYOUT)/6_final.odb ECO_DEF=$(ECO_LAYOUT)/6_final.def \
	    ECO_VERILOG=$(ECO_LAYOUT)/6_final.v ECO_DRC=$(ECO_LAYOUT)/6_final_drc.rpt ECO_REMOVED=$(ECO_LAYOUT)/removed.tsv \
	    SLOW_LIB_FILES="$(ECO_LIBS)" FAST_LIB_FILES="$(ECO_FAST_LIBS)" DONT_USE_FILE=$(CELLS_DIR)/dont_use.txt \
	    ROUTED_REPAIR_HOOK=$(ROUTED_REPAIR_HOOK) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(call pnr_run,flow/rognac_sce_eco/functional_eco.tcl,$(ECO_LAYOUT)/eco.log))

# The GDS is merged by the stock flow from the ECO's DEF, as a variant of
# the top's layout
ECO_ORFS    := $(ECO_BUILD)/orfs
ECO_RESULT  := $(ECO_ORFS)/results/asap7/rognac_sce/eco

$(ECO_STAMPS)/gds: $(ECO_STAMPS)/layout FORCE
	$(call staged,$@,$(ECO_LAYOUT)/6_final.def $(TOP_CORE_VIEWS)/sce_core.gds,\
	  mkdir -p $(ECO_RESULT) $(ECO_ORFS)/logs/asap7/rognac_sce/eco && cp $(ECO_LAYOUT)/6_final.def $(ECO_RESULT)/6_final.def && \
	  $(TOP_PNR) WORK_HOME=$(ECO_ORFS) FLOW_VARIANT=eco do-gds)

# ===================================================================
# Frozen table
# ===================================================================

# Rewrites the committed [frozen] table of the ECO's sign-off from the
# cells that the ECO removed. Run it after a change to the ECO.
ECO_FROZEN := signoff/rognac_sce_eco.frozen.toml

.PHONY: eco-frozen eco-frozen-check
eco-frozen: $(ECO_STAMPS)/layout
	$(PYTHON) flow/rognac_sce_eco/frozen_table.py $(ECO_LAYOUT)/removed.tsv \
	  --start build/rognac_sce/stages/6_final.def --out $(ECO_FROZEN)

# The committed table must be the one that this build gives
eco-frozen-check: $(ECO_STAMPS)/layout
	$(PYTHON) flow/rognac_sce_eco/frozen_table.py $(ECO_LAYOUT)/removed.tsv \
	  --start build/rognac_sce/stages/6_final.def --out $(ECO_LAYOUT)/frozen.toml
	cmp $(ECO_LAYOUT)/frozen.toml $(ECO_FROZEN)

# ===================================================================
# Figures and pictures
# ===================================================================

# Final timing of the ECO'd top, and every endpoint's slack against the
# start's, read the same way
eco-figures: $(ECO_STAMPS)/layout
	rm -f $(ECO_LAYOUT)/*.slack
	for layout in start eco; do \
	  def=$(ECO_LAYOUT)/6_final.def; [ $$layout = start ] && def=$(ECO_LAYOUT)/start.def; \
	  for corner in slow fast; do \
	    libs="$(ECO_LIBS)"; [ $$corner = fast ] && libs="$(ECO_FAST_LIBS)"; \
	    TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef SC_LEFS="$(TOP_PICTURE_LEFS)" \
	      CORE_LEF=$(TOP_CORE_LEF) STAGE_DEF=$$def CORNER=$$corner LIB_FILES="$$libs" \
	      STAGE_SPEF=$(ECO_LAYOUT)/$$layout.$$corner.spef ENDPOINT_SLACK=$(ECO_LAYOUT)/$$layout.$$corner.slack \
	      PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	      $(FINAL_TIMING_TOOL) flow/rognac_sce_eco/endpoint_slack.tcl > $(ECO_LAYOUT)/$$layout.$$corner.figures 2>&1 & \
	  done; \
	done; wait
	for run in start.slow start.fast eco.slow eco.fast; do \
	  test -s $(ECO_LAYOUT)/$$run.slack || { tail -5 $(ECO_LAYOUT)/$$run.figures; exit 1; }; \
	done
	cat $(ECO_LAYOUT)/eco.slow.figures $(ECO_LAYOUT)/eco.fast.figures > $(ECO_LAYOUT)/6_final.figures
	{ $(PYTHON) flow/rognac_sce_eco/endpoint_changes.py --label setup --start $(ECO_LAYOUT)/start.slow.slack \
	    --eco $(ECO_LAYOUT)/eco.slow.slack --registers $(foreach register,$(ECO_REGISTERS),'$(register)') && \
	  $(PYTHON) flow/rognac_sce_eco/endpoint_changes.py --label hold --start $(ECO_LAYOUT)/start.fast.slack \
	    --eco $(ECO_LAYOUT)/eco.fast.slack --registers $(foreach register,$(ECO_REGISTERS),'$(register)'); \
	} > $(ECO_LAYOUT)/endpoint_changes.txt
	cat $(ECO_LAYOUT)/endpoint_changes.txt

# The README's picture, a small copy of the ECO'd top
.PHONY: eco-readme-picture
eco-readme-picture: $(ECO_STAMPS)/layout
	TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef SC_LEFS="$(TOP_PICTURE_LEFS)" \
	  CORE_LEF=$(TOP_CORE_LEF) STAGE_DEF=$(ECO_LAYOUT)/6_final.def STAGE_PNG=doc/images/rognac_sce.png \
	  PICTURE_RESOLUTION=0.8 $(PICTURE_TOOL) flow/rognac_sce/picture.tcl > $(ECO_LAYOUT)/readme.png.log 2>&1

eco-pictures: $(ECO_STAMPS)/layout
	TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef SC_LEFS="$(TOP_PICTURE_LEFS)" \
	  CORE_LEF=$(TOP_CORE_LEF) STAGE_DEF=$(ECO_LAYOUT)/6_final.def STAGE_PNG=$(ECO_LAYOUT)/6_final.png \
	  $(PICTURE_TOOL) flow/rognac_sce/picture.tcl > $(ECO_LAYOUT)/6_final.png.log 2>&1

# ===================================================================
# Own checks on the ECO'd top
# ===================================================================

# The project's own targets, read on the patched RTL and the ECO'd top:
# flat timing on sign-off's extraction of this configuration, scan shift,
# four-state reset, latency, floorplan and cells
ECO_CHECKS     := $(ECO_BUILD)/checks
ECO_CHECK_ONLY ?=

.PHONY: eco-checks eco-test
eco-checks:
	CHECK_DIR=$(ECO_CHECKS) CHECK_SOURCE_ROOT=$(ECO_SRC) \
	  CHECK_TOP_SYNTH=$(ECO_NETLIST) CHECK_TOP_NETLIST=$(ECO_LAYOUT)/6_final.v CHECK_TOP_DEF=$(ECO_LAYOUT)/6_final.def \
	  CHECK_TOP_SPEF_SLOW=$(BUILD)/signoff/rognac_sce_eco/parasitics/SS.spef \
	  CHECK_TOP_SPEF_FAST=$(BUILD)/signoff/rognac_sce_eco/parasitics/FF.spef \
	  CHECK_TOP_FIGURES=$(ECO_LAYOUT)/eco.%s.figures \
	  $(PYTHON) scripts/check_targets.py $(if $(ECO_CHECK_ONLY),--only $(ECO_CHECK_ONLY))

# The patched copy's bench in the four-state simulator, its reference
# model against its RTL, run from the copy's root, the bench against
# every mutant of the new logic, and the lane alone over the products
# that no core can form
eco-test: $(ECO_STAMPS)/src
	cd $(ECO_SRC) && BENCH_OUT=$(ECO_BUILD)/bench bash scripts/run_bench.sh --fourstate-only
	cd $(ECO_SRC) && bash scripts/run_model_check.sh && bash scripts/run_model_check.sh --self-test
	$(PYTHON) scripts/eco_mutants.py --source $(ECO_SRC) --out $(ECO_BUILD)/mutants
	mkdir -p $(ECO_BUILD)/lane
	printf '%s\n' rtl/sce_requant_lane.sv tests/requant_lane_tb.sv > $(ECO_BUILD)/lane/files.f
	cd $(ECO_SRC) && tools/run_sim.sh $(ECO_BUILD)/lane/files.f requant_lane_tb $(ECO_BUILD)/lane/run.log 1
	grep '^LANE PASS' $(ECO_BUILD)/lane/run.log

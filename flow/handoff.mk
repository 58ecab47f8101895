# ===================================================================
# handoff.mk  Hand-off views of both levels
# ===================================================================

HANDOFF       := $(BUILD)/handoff
HANDOFF_CORE  := $(HANDOFF)/sce_core
HANDOFF_TOP   := $(HANDOFF)/rognac_sce
HANDOFF_CELLS := $(HANDOFF)/cells
HANDOFF_WORK  := $(HANDOFF)/work
HANDOFF_SPEF  := $(HANDOFF_TOP)/rognac_sce.spef
HANDOFF_MODES := func shift

HANDOFF_TOP_DEF := $(TOP_STAGES)/6_final.def

HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/asap7
HANDOFF_TECH_LEF := $(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef

# One corner's cells a session, for the top (the core comes as a model)
# and for the flat tree (the core's own cells and SRAMs)
HANDOFF_CELL_LIBS_slow    := $(SYNTH_LIBS)
HANDOFF_CELL_LIBS_typical := $(subst _SS_,_TT_,$(SYNTH_LIBS))
HANDOFF_CELL_LIBS_fast    := $(subst _SS_,_FF_,$(SYNTH_LIBS))
HANDOFF_TOP_LIBS   = $(HANDOFF_CELL_LIBS_$(1)) $(TOP_CORE_VIEWS)/sce_core_$(1).lib
HANDOFF_FLAT_LIBS  = $(HANDOFF_CELL_LIBS_$(1)) $(CORE_SRAM_LIBS)

HANDOFF_RECORD = $(PYTHON) scripts/handoff_manifest.py --handoff $(HANDOFF) record
SRAM_ESTIMATE := SRAM timing is the fakeram typical corner at every corner

.PHONY: handoff handoff-start handoff-core handoff-cells handoff-sdc handoff-top handoff-clock

handoff: core-views top
	$(MAKE) --no-print-directory handoff-start
	$(MAKE) --no-print-directory handoff-core handoff-cells handoff-sdc
	$(MAKE) --no-print-directory handoff-top handoff-clock
	$(PYTHON) scripts/handoff_manifest.py --handoff $(HANDOFF) manifest --out $(HANDOFF)/manifest.tsv

# The run is named once, by the commit the tree stands on
handoff-start:
	rm -rf $(HANDOFF)
	$(PYTHON) scripts/handoff_manifest.py --handoff $(HANDOFF) start --root $(FLOW_ROOT)

# The stage DEF, which OpenROAD reads, if the routed database is newer
$(HANDOFF_TOP_DEF): $(TOP_RESULT)/6_final.odb
	mkdir -p $(TOP_STAGES)
	STAGE_ODB=$< STAGE_DEF=$@ $(call pnr_run,flow/rognac_sce/write_def.tcl,$@.log)

# ===================================================================
# Core partition
# ===================================================================

# ASAP7 has one RC set, so the one extraction serves SS, TT and FF
handoff-core:
	mkdir -p $(HANDOFF_CORE)
	cp $(CORE_VIEWS)/sce_core.lef $(CORE_VIEWS)/sce_core.gds $(CORE_VIEWS)/sce_core.v \
	  $(CORE_VIEWS)/sce_core.spef $(HANDOFF_CORE)/
	cp $(CORE_VIEWS)/sce_core_slow.lib $(CORE_VIEWS)/sce_core_typical.lib $(CORE_VIEWS)/sce_core_fast.lib $(HANDOFF_CORE)/
	$(HANDOFF_RECORD) --target $@ $(addprefix $(HANDOFF_CORE)/,sce_core.lef sce_core.gds sce_core.v)
	$(HANDOFF_RECORD) --target $@ --note "one extraction for SS, TT and FF, since ASAP7 has one RC set" \
	  $(HANDOFF_CORE)/sce_core.spef
	$(HANDOFF_RECORD) --target $@ --estimate "$(SRAM_ESTIMATE)" \
	  --note "each corner written in its own session, without port drivers" \
	  $(addprefix $(HANDOFF_CORE)/,sce_core_slow.lib sce_core_typical.lib sce_core_fast.lib)

# ===================================================================
# Approved cells
# ===================================================================

handoff-cells:
	mkdir -p $(HANDOFF_CELLS)
	cp scripts/approved_cells.py $(CELLS_DIR)/approved.txt $(CELLS_DIR)/dont_use.txt $(HANDOFF_CELLS)/
	$(HANDOFF_RECORD) --target $@ --note "derives the two lists from the platform's LEF and Liberty" \
	  $(HANDOFF_CELLS)/approved_cells.py
	$(HANDOFF_RECORD) --target $@ $(HANDOFF_CELLS)/approved.txt $(HANDOFF_CELLS)/dont_use.txt

# ===================================================================
# Stand-alone constraints
# ===================================================================

# $(call handoff_timing,MODE,CORNER,SDC,LABEL,LOG)
handoff_timing = TECH_LEF=$(HANDOFF_TECH_LEF) SC_LEFS="$(TOP_PICTURE_LEFS)" CORE_LEF=$(TOP_CORE_LEF) \
  STAGE_DEF=$(HANDOFF_TOP_DEF) LIB_FILES="$(call HANDOFF_TOP_LIBS,$(2))" PLATFORM_DIR=$(HANDOFF_PLATFORM) \
  SPEF=$(HANDOFF_SPEF) CORNER=$(2) MODE=$(1) SDC=$(3) LABEL=$(4) \
  $(FINAL_TIMING_TOOL) scripts/handoff_timing.tcl > $(5) 2>&1 || { tail -20 $(5); exit 1; }

# The project's constraints pick the port budget reference in each
# session. Their hand-off copies carry its arrival as plain numbers and
# must give the same slack at the corner whose arrival they took.
HANDOFF_SDC_DONE := $(HANDOFF_WORK)/sdc.done

handoff-sdc: $(HANDOFF_SDC_DONE)

$(HANDOFF_SDC_DONE): $(HANDOFF_TOP_DEF)
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_WORK) $(HANDOFF)/reports
	TECH_LEF=$(HANDOFF_TECH_LEF) SC_LEFS="$(TOP_PICTURE_LEFS)" CORE_LEF=$(TOP_CORE_LEF) \
	  STAGE_DEF=$(HANDOFF_TOP_DEF) LIB_FILES="$(call HANDOFF_TOP_LIBS,slow)" PLATFORM_DIR=$(HANDOFF_PLATFORM) \
	  SPEF=$(HANDOFF_SPEF) EXTRACT=1 $(FINAL_TIMING_TOOL) scripts/handoff_timing.tcl \
	  > $(HANDOFF_WORK)/extract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/extract.log; exit 1; }
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,\
	  $(call handoff_timing,$(mode),$(corner),constraints/rognac_sce_$(mode).sdc,project,\
	    $(HANDOFF_WORK)/project_$(mode)_$(corner).log) &&)) true
	$(foreach mode,$(HANDOFF_MODES),\
	  $(PYTHON) scripts/handoff_sdc.py write --mode $(mode) --constraints constraints/rognac_sce_$(mode).sdc \
	    --log $(HANDOFF_WORK)/project_$(mode)_slow.log $(HANDOFF_WORK)/project_$(mode)_fast.log \
	    --run $$(cat $(HANDOFF)/run.txt) --out $(HANDOFF_TOP)/rognac_sce_$(mode).sdc &&) true
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,\
	  $(call handoff_timing,$(mode),$(corner),$(HANDOFF_TOP)/rognac_sce_$(mode).sdc,handoff,\
	    $(HANDOFF_WORK)/handoff_$(mode)_$(corner).log) &&)) true
	$(PYTHON) scripts/handoff_sdc.py compare --log $(HANDOFF_WORK)/project_*.log $(HANDOFF_WORK)/handoff_*.log \
	  --out $(HANDOFF)/reports/sdc_check.txt
	$(HANDOFF_RECORD) --target handoff-sdc $(HANDOFF_TOP)/rognac_sce_func.sdc $(HANDOFF_TOP)/rognac_sce_shift.sdc \
	  $(HANDOFF)/reports/sdc_check.txt
	$(HANDOFF_RECORD) --target handoff-sdc --note "one extraction for SS, TT and FF, since ASAP7 has one RC set" \
	  $(HANDOFF_SPEF)
	touch $@

# ===================================================================
# Cluster views
# ===================================================================

# Timing models read the hand-off functional constraints without their
# port drivers, which the chip brings itself
HANDOFF_VIEW_SDC := $(HANDOFF_WORK)/rognac_sce_views.sdc

handoff-top: $(HANDOFF_SDC_DONE)
	grep -v '^ *set_driving_cell' $(HANDOFF_TOP)/rognac_sce_func.sdc > $(HANDOFF_VIEW_SDC)
	$(foreach corner,slow typical fast,\
	  VIEW_NAME=rognac_sce VIEW_CORNER=$(corner) VIEW_DIR=$(HANDOFF_TOP) VIEW_SDC=$(HANDOFF_VIEW_SDC) \
	  VIEW_ODB=$(TOP_RESULT)/6_final.odb VIEW_SPEF=$(HANDOFF_SPEF) \
	  VIEW_LIBS="$(call HANDOFF_TOP_LIBS,$(corner))" \
	  $(call pnr_run,flow/common/block_views.tcl,$(HANDOFF_WORK)/views_$(corner).log) &&) true
	cp $(TOP_RESULT)/6_final.gds $(HANDOFF_TOP)/rognac_sce.gds
	cp $(TOP_RESULT)/6_final.v $(HANDOFF_TOP)/rognac_sce.v
	cp $(CORE_VIEWS)/sce_core.v $(HANDOFF_TOP)/sce_core.v
	$(HANDOFF_RECORD) --target $@ --note "the six cores merged in" $(HANDOFF_TOP)/rognac_sce.gds
	$(HANDOFF_RECORD) --target $@ --note "abstract of the whole cluster" $(HANDOFF_TOP)/rognac_sce.lef
	$(HANDOFF_RECORD) --target $@ --note "routed top, the cores as sce_core instances" $(HANDOFF_TOP)/rognac_sce.v
	$(HANDOFF_RECORD) --target $@ --note "routed core netlist, for a flat netlist with rognac_sce.v" \
	  $(HANDOFF_TOP)/sce_core.v
	$(HANDOFF_RECORD) --target $@ --estimate "$(SRAM_ESTIMATE), through the core models" \
	  --note "each corner written in its own session from the functional constraints without port drivers" \
	  $(addprefix $(HANDOFF_TOP)/,rognac_sce_slow.lib rognac_sce_typical.lib rognac_sce_fast.lib)

# ===================================================================
# Clock insertion delay
# ===================================================================

# Flat across the hierarchy, so that the cores' registers are seen too.
# The integration notes take their table from this report.
HANDOFF_FLAT_TOOL = sta -no_init -no_splash -threads $(FLOW_THREADS) -exit

handoff-clock: $(HANDOFF_SDC_DONE)
	mkdir -p $(HANDOFF)/reports
	$(foreach corner,slow typical fast,\
	  CORNER=$(corner) LIB_FILES="$(call HANDOFF_FLAT_LIBS,$(corner))" \
	  TOP_NETLIST=$(TOP_RESULT)/6_final.v CORE_NETLIST=$(CORE_VIEWS)/sce_core.v \
	  TOP_SPEF=$(HANDOFF_SPEF) CORE_SPEF=$(CORE_VIEWS)/sce_core.spef SDC=constraints/rognac_sce_func.sdc \
	  $(HANDOFF_FLAT_TOOL) scripts/clock_insertion.tcl > $(HANDOFF_WORK)/insertion_$(corner).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/insertion_$(corner).log; exit 1; };) true
	{ echo "# Run $$(cat $(HANDOFF)/run.txt)"; \
	  grep -h '^INSERTION' $(HANDOFF_WORK)/insertion_slow.log $(HANDOFF_WORK)/insertion_typical.log \
	    $(HANDOFF_WORK)/insertion_fast.log; \
	  grep -h '^HANDOFF func .* reference' $(HANDOFF_WORK)/project_func_slow.log $(HANDOFF_WORK)/project_func_fast.log; \
	} > $(HANDOFF)/reports/clock_insertion.txt
	test $$(grep -c '^INSERTION' $(HANDOFF)/reports/clock_insertion.txt) -ge 12
	$(HANDOFF_RECORD) --target $@ $(HANDOFF)/reports/clock_insertion.txt

# ===================================================================
# sce_core.mk  Core partition build targets
# ===================================================================

CORE_BUILD  := $(BUILD)/sce_core
SIGNOFF_LEVELS += sce_core
CORE_SYNTH  := $(CORE_BUILD)/synth
CORE_STAMPS := $(CORE_BUILD)/stamps
CORE_ORFS   := $(CORE_BUILD)/orfs
CORE_RESULT := $(CORE_ORFS)/results/asap7/sce_core/base
CORE_VIEWS  := $(CORE_BUILD)/views

CORE_NETLIST  := $(CORE_SYNTH)/sce_core.v
CORE_FLOW_SDC := $(CORE_BUILD)/sdc/sce_core_flow.sdc
CORE_VIEW_SDC := $(CORE_BUILD)/sdc/sce_core_views.sdc
CORE_FUNC_SDC := constraints/sce_core_func.sdc
CORE_SRAM_LIBS := $(ASAP7_LIB_DIR)/fakeram_256x64.lib $(ASAP7_LIB_DIR)/fakeram_256x128.lib

# The core's RTL, in the order of its design description
CORE_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/sce_core.json"))["files"]))')

CORE_SETTINGS := flow/sce_core/config.mk $(CORE_BUILD)/outline.mk $(CELLS_DIR)/dont_use.txt \
                 flow/common/parasitics.tcl

CORE_PNR = $(PNR_MAKE) DESIGN_CONFIG=$(FLOW_ROOT)/flow/sce_core/config.mk WORK_HOME=$(CORE_ORFS) \
  CORE_BUILD=$(CORE_BUILD) CORE_NETLIST=$(CORE_NETLIST) CORE_FLOW_SDC=$(CORE_FLOW_SDC) \
  DONT_USE_CELLS="$$(tr '\n' ' ' < $(CELLS_DIR)/dont_use.txt)"

.PHONY: synth-core core core-place core-cts core-grt core-views core-reports

synth-core: $(CORE_STAMPS)/synth
core-place: $(CORE_STAMPS)/place
core-cts:   $(CORE_STAMPS)/cts
core-grt:   $(CORE_STAMPS)/grt
core:       $(CORE_STAMPS)/gds
core-views: $(CORE_STAMPS)/views

# ===================================================================
# Synthesis and outline
# ===================================================================

# The flow reads the functional constraints with scan_en and test_mode
# left free, so that shift paths are repaired too. The views are timed
# without the port driver, which the top adds itself.
$(CORE_STAMPS)/synth: $(CELLS_STAMP) FORCE
	$(call staged,$@,$(CORE_RTL) tools/synth.tcl $(CORE_FUNC_SDC) $(CELLS_DIR)/dont_use.txt,\
	  $(call synthesize,sce_core,$(CORE_RTL),$(FLOW_ROOT)/$(CORE_FUNC_SDC),$(CORE_SYNTH),$(CORE_SRAM_LIBS)) && \
	  mkdir -p $(CORE_BUILD)/sdc && \
	  grep -v '^set_case_analysis' $(CORE_FUNC_SDC) > $(CORE_FLOW_SDC) && \
	  grep -v '^set_driving_cell' $(CORE_FUNC_SDC) > $(CORE_VIEW_SDC) && \
	  $(PYTHON) flow/sce_core/outline.py $(CORE_NETLIST) --out $(CORE_BUILD)/outline.mk && \
	  $(PYTHON) scripts/check_cells.py $(CORE_NETLIST) --macro fakeram_256x64 --macro fakeram_256x128 \
	    > $(CORE_SYNTH)/cells.txt)

# ===================================================================
# Layout stages
# ===================================================================

$(CORE_STAMPS)/floorplan: $(CORE_STAMPS)/synth FORCE
	$(call staged,$@,$(CORE_NETLIST) $(CORE_FLOW_SDC) $(CORE_SETTINGS) flow/sce_core/macros.tcl \
	  flow/sce_core/pins.tcl flow/sce_core/tapcell.tcl flow/sce_core/pdn.tcl flow/common/scan_swap.tcl flow/common/dont_use.tcl,\
	  $(CORE_PNR) do-yosys do-1_synth do-floorplan)

$(CORE_STAMPS)/place: $(CORE_STAMPS)/floorplan FORCE
	$(call staged,$@,$(CORE_RESULT)/2_floorplan.odb $(CORE_SETTINGS) flow/common/scan_stitch.tcl flow/common/post_resize.tcl,\
	  $(CORE_PNR) do-place)

$(CORE_STAMPS)/cts: $(CORE_STAMPS)/place FORCE
	$(call staged,$@,$(CORE_RESULT)/3_place.odb $(CORE_SETTINGS) flow/common/pre_cts.tcl \
	  flow/common/post_cts.tcl flow/common/sram_clock.tcl,\
	  $(CORE_PNR) do-cts)

$(CORE_STAMPS)/grt: $(CORE_STAMPS)/cts FORCE
	$(call staged,$@,$(CORE_RESULT)/4_cts.odb $(CORE_SETTINGS),\
	  $(CORE_PNR) do-5_1_grt)

$(CORE_STAMPS)/route: $(CORE_STAMPS)/grt FORCE
	$(call staged,$@,$(CORE_RESULT)/5_1_grt.odb $(CORE_SETTINGS),\
	  $(CORE_PNR) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

$(CORE_STAMPS)/final: $(CORE_STAMPS)/route FORCE
	$(call staged,$@,$(CORE_RESULT)/5_route.odb $(CORE_SETTINGS),\
	  $(CORE_PNR) do-finish)

$(CORE_STAMPS)/gds: $(CORE_STAMPS)/final FORCE
	$(call staged,$@,$(CORE_RESULT)/6_final.odb,\
	  $(CORE_PNR) do-gds)

# ===================================================================
# Hand-off views
# ===================================================================

CORE_VIEW_CORNERS := slow typical fast
CORE_VIEW_LIBS_slow := $(SYNTH_LIBS) $(CORE_SRAM_LIBS)
CORE_VIEW_LIBS_typical := $(subst _SS_,_TT_,$(SYNTH_LIBS)) $(CORE_SRAM_LIBS)
CORE_VIEW_LIBS_fast := $(subst _SS_,_FF_,$(SYNTH_LIBS)) $(CORE_SRAM_LIBS)

$(CORE_STAMPS)/views: $(CORE_STAMPS)/gds FORCE
	$(call staged,$@,$(CORE_RESULT)/6_final.odb $(CORE_RESULT)/6_final.gds $(CORE_VIEW_SDC) flow/sce_core/views.tcl,\
	  mkdir -p $(CORE_VIEWS) && \
	  $(foreach corner,$(CORE_VIEW_CORNERS),\
	    VIEW_CORNER=$(corner) VIEW_LIBS="$(CORE_VIEW_LIBS_$(corner))" VIEW_DIR=$(CORE_VIEWS) VIEW_SDC=$(CORE_VIEW_SDC) RESULT_DIR=$(CORE_RESULT) \
	    $(call pnr_run,flow/sce_core/views.tcl,$(CORE_VIEWS)/views_$(corner).log) &&) \
	  cp $(CORE_RESULT)/6_final.gds $(CORE_VIEWS)/sce_core.gds && \
	  cp $(CORE_RESULT)/6_final.def $(CORE_VIEWS)/sce_core.def && \
	  cp $(CORE_RESULT)/6_final.v $(CORE_VIEWS)/sce_core.v && \
	  cp $(CORE_RESULT)/6_final.spef $(CORE_VIEWS)/sce_core.spef)

# ===================================================================
# Stage reports and pictures
# ===================================================================

CORE_REPORTS      := $(CORE_BUILD)/reports

CORE_PICTURE_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
                       asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
                       asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram_256x128.lef)

# $(call core_report,STAGE)
core_report = REPORT_ODB=$(CORE_RESULT)/$(1).odb REPORT_SDC=$(CORE_RESULT)/$(1).sdc REPORT_DIR=$(CORE_REPORTS) \
  $(if $(filter 6_final,$(1)),REPORT_SPEF=$(CORE_RESULT)/6_final.spef) \
  SLOW_LIBS="$(CORE_VIEW_LIBS_slow)" FAST_LIBS="$(CORE_VIEW_LIBS_fast)" \
  FLOW_ROOT=$(FLOW_ROOT) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  $(call pnr_run,flow/common/stage_report.tcl,$(CORE_REPORTS)/$(1).log)

$(CORE_STAMPS)/reports: $(CORE_STAMPS)/gds FORCE
	$(call staged,$@,$(CORE_RESULT)/6_final.odb flow/common/stage_report.tcl flow/common/picture.tcl,\
	  mkdir -p $(CORE_REPORTS) && \
	  $(foreach stage,3_place 4_cts 5_1_grt 6_final,$(call core_report,$(stage)) &&) \
	  PICTURE_LEFS="$(CORE_PICTURE_LEFS)" PICTURE_DEF=$(CORE_RESULT)/6_final.def \
	    PICTURE_PNG=$(CORE_REPORTS)/sce_core.png $(PICTURE_TOOL) flow/common/picture.tcl \
	    > $(CORE_REPORTS)/picture.log 2>&1 && \
	  $(PYTHON) scripts/check_cells.py $(CORE_RESULT)/6_final.def --macro fakeram_256x64 --macro fakeram_256x128 \
	    | tee $(CORE_REPORTS)/cells.txt && \
	  grep -h . $(CORE_REPORTS)/*.figures)

core-reports: $(CORE_STAMPS)/reports

# ===================================================================
# rognac_sce.mk  Cluster top build targets
# ===================================================================

TOP_BUILD  := $(BUILD)/rognac_sce
SIGNOFF_LEVELS += rognac_sce
TOP_SYNTH  := $(TOP_BUILD)/synth
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_ORFS   := $(TOP_BUILD)/orfs
TOP_RESULT := $(TOP_ORFS)/results/asap7/rognac_sce/base
TOP_STAGES := $(TOP_BUILD)/stages

TOP_NETLIST    := $(TOP_SYNTH)/rognac_sce.v
TOP_CORE_LEF   := $(TOP_BUILD)/views/sce_core.lef
TOP_FUNC_SDC   := constraints/rognac_sce_func.sdc
TOP_SDC_FILES  := $(TOP_FUNC_SDC) constraints/rognac_sce_shift.sdc constraints/rognac_sce_common.sdc
TOP_CORE_VIEWS ?= $(CORE_VIEWS)
TOP_CORE_STAMP ?= $(CORE_STAMPS)/views

# The top's own units: every file of the cluster that the core does not
# use, after the package and the clock gate wrapper
TOP_ALL_RTL  := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/rognac_sce.json"))["files"]))')
TOP_CORE_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/sce_core.json"))["files"]))')
TOP_RTL      := rtl/sce_pkg.sv rtl/sce_clock_gate.sv $(filter-out $(TOP_CORE_RTL),$(TOP_ALL_RTL))

TOP_SETTINGS := $(wildcard flow/rognac_sce/*.tcl) flow/rognac_sce/config.mk $(TOP_SDC_FILES) \
                $(CELLS_DIR)/dont_use.txt flow/common/dont_use.tcl flow/common/scan_swap.tcl flow/common/scan_stitch.tcl

TOP_PNR = $(PNR_MAKE) DESIGN_CONFIG=$(FLOW_ROOT)/flow/rognac_sce/config.mk WORK_HOME=$(TOP_ORFS) \
  TOP_NETLIST=$(TOP_NETLIST) CORE_VIEWS=$(TOP_CORE_VIEWS) CORE_LEF=$(TOP_CORE_LEF) TOP_BUILD=$(TOP_BUILD) \
  DONT_USE_CELLS="$$(tr '\n' ' ' < $(CELLS_DIR)/dont_use.txt)"

.PHONY: synth-top top top-place top-cts top-grt top-route top-eco top-pictures top-figures readme-picture

synth-top:  $(TOP_STAMPS)/synth
top-place:  $(TOP_STAMPS)/place
top-cts:    $(TOP_STAMPS)/cts
top-grt:    $(TOP_STAMPS)/grt
top-route:  $(TOP_STAMPS)/route
top-eco:    $(TOP_STAMPS)/eco
top:        $(TOP_STAMPS)/gds

# ===================================================================
# Synthesis
# ===================================================================

# The core is a macro here, known by its slow timing view
$(TOP_STAMPS)/synth: $(CELLS_STAMP) $(TOP_CORE_STAMP) FORCE
	$(call staged,$@,$(TOP_RTL) tools/synth.tcl $(TOP_SDC_FILES) $(CELLS_DIR)/dont_use.txt \
	  $(TOP_CORE_VIEWS)/sce_core_slow.lib,\
	  $(call synthesize,rognac_sce,$(TOP_RTL),$(FLOW_ROOT)/$(TOP_FUNC_SDC),$(TOP_SYNTH),\
	    $(TOP_CORE_VIEWS)/sce_core_slow.lib) && \
	  $(PYTHON) scripts/check_cells.py $(TOP_NETLIST) --macro sce_core > $(TOP_SYNTH)/cells.txt)

# ===================================================================
# Layout stages
# ===================================================================

$(TOP_STAMPS)/floorplan: $(TOP_STAMPS)/synth FORCE
	$(call staged,$@,$(TOP_NETLIST) $(TOP_SETTINGS) $(TOP_CORE_VIEWS)/sce_core.lef flow/rognac_sce/open_pins.py,\
	  mkdir -p $(dir $(TOP_CORE_LEF)) && \
	  $(PYTHON) flow/rognac_sce/open_pins.py $(TOP_CORE_VIEWS)/sce_core.lef --out $(TOP_CORE_LEF) && \
	  $(TOP_PNR) do-yosys do-1_synth do-floorplan)

$(TOP_STAMPS)/place: $(TOP_STAMPS)/floorplan FORCE
	$(call staged,$@,$(TOP_RESULT)/2_floorplan.odb $(TOP_SETTINGS),\
	  $(TOP_PNR) do-place)

$(TOP_STAMPS)/cts: $(TOP_STAMPS)/place FORCE
	$(call staged,$@,$(TOP_RESULT)/3_place.odb $(TOP_SETTINGS) $(TOP_CORE_VIEWS)/sce_core_fast.lib,\
	  $(TOP_PNR) do-cts)

$(TOP_STAMPS)/grt: $(TOP_STAMPS)/cts FORCE
	$(call staged,$@,$(TOP_RESULT)/4_cts.odb $(TOP_SETTINGS),\
	  $(TOP_PNR) do-5_1_grt)

$(TOP_STAMPS)/route: $(TOP_STAMPS)/grt FORCE
	$(call staged,$@,$(TOP_RESULT)/5_1_grt.odb $(TOP_SETTINGS),\
	  $(TOP_PNR) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Threshold swaps on the routed database, in place, ahead of the final
# reports. The stamp hashes the changed database, so the swaps run once
# for each new route.
# The ECO loads both corners in one session. It takes the port budget
# reference that each corner's own session picks on the routed top, as
# sign-off does.
TOP_ECO := $(TOP_BUILD)/eco

$(TOP_STAMPS)/eco: $(TOP_STAMPS)/route FORCE
	$(call staged,$@,$(TOP_RESULT)/5_route.odb $(TOP_SETTINGS) $(TOP_CORE_VIEWS)/sce_core_slow.latency $(TOP_CORE_VIEWS)/sce_core_fast.latency,\
	  mkdir -p $(TOP_ECO) && \
	  STAGE_ODB=$(TOP_RESULT)/5_route.odb STAGE_DEF=$(TOP_ECO)/5_route.def \
	    $(call pnr_run,flow/rognac_sce/write_def.tcl,$(TOP_ECO)/5_route.def.log) && \
	  for corner in slow fast; do \
	    libs="$(SYNTH_LIBS) $(TOP_CORE_VIEWS)/sce_core_slow.lib"; \
	    [ $$corner = fast ] && libs="$(TOP_FAST_LIBS) $(TOP_CORE_VIEWS)/sce_core_fast.lib"; \
	    TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef SC_LEFS="$(TOP_PICTURE_LEFS)" \
	      CORE_LEF=$(TOP_CORE_LEF) STAGE_DEF=$(TOP_ECO)/5_route.def CORNER=$$corner LIB_FILES="$$libs" \
	      STAGE_SPEF=$(TOP_ECO)/5_route.$$corner.spef PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	      $(FINAL_TIMING_TOOL) flow/rognac_sce/final_timing.tcl > $(TOP_ECO)/5_route.$$corner.figures 2>&1 || exit 1; \
	    test $$(grep -c '^reference: ' $(TOP_ECO)/5_route.$$corner.figures) -eq 2 || exit 1; \
	  done && \
	  PORT_REFERENCE_SLOW="$$(sed -n 's/^reference: //p' $(TOP_ECO)/5_route.slow.figures)" \
	  PORT_REFERENCE_FAST="$$(sed -n 's/^reference: //p' $(TOP_ECO)/5_route.fast.figures)" \
	  ECO_ODB=$(TOP_RESULT)/5_route.odb ECO_SPEF=$(TOP_ECO)/5_route.slow.spef DONT_USE_FILE=$(CELLS_DIR)/dont_use.txt \
	    SLOW_LIB_FILES="$(SYNTH_LIBS) $(TOP_CORE_VIEWS)/sce_core_slow.lib" \
	    FAST_LIB_FILES="$(TOP_FAST_LIBS) $(TOP_CORE_VIEWS)/sce_core_fast.lib" \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(call pnr_run,flow/rognac_sce/eco.tcl,$(TOP_BUILD)/eco.log))

$(TOP_STAMPS)/final: $(TOP_STAMPS)/eco FORCE
	$(call staged,$@,$(TOP_RESULT)/5_route.odb $(TOP_SETTINGS),\
	  $(TOP_PNR) do-finish)

$(TOP_STAMPS)/gds: $(TOP_STAMPS)/final FORCE
	$(call staged,$@,$(TOP_RESULT)/6_final.odb $(TOP_CORE_VIEWS)/sce_core.gds,\
	  $(TOP_PNR) do-gds)

# ===================================================================
# Bump feed points
# ===================================================================

# Rewrites the committed [power] sources of the sign-off configuration
# from the routed grid. Run it after a change to the grid or the outline.
TOP_FEED_POINTS := signoff/rognac_sce.power.toml

.PHONY: top-feed-points
top-feed-points: $(TOP_STAMPS)/gds
	mkdir -p $(TOP_BUILD)/ir
	STAGE_ODB=$(TOP_RESULT)/6_final.odb \
	  $(call pnr_run,flow/rognac_sce/feed_points.tcl,$(TOP_BUILD)/ir/feed_points.log)
	{ printf '%s\n' \
	    '# ===================================================================' \
	    '# rognac_sce.power.toml  Bump feed points of the top supply straps' \
	    '# ===================================================================' \
	    '' \
	    '# Generated by flow/rognac_sce/feed_points.tcl (make top-feed-points)' \
	    '# from the routed top. Do not edit by hand.' \
	    '' '[power]'; \
	  grep '^sources\.' $(TOP_BUILD)/ir/feed_points.log; } > $(TOP_FEED_POINTS).new
	test $$(grep -c '^sources\.' $(TOP_FEED_POINTS).new) -eq 2
	mv $(TOP_FEED_POINTS).new $(TOP_FEED_POINTS)

# ===================================================================
# Frozen ports
# ===================================================================

# Rewrites flow/rognac_sce/pin_placement.tcl from the routed top. The
# committed file holds the ports of release 1.1; placement puts every
# port back there, so the file stays the same on any later build.
TOP_PIN_FILE := flow/rognac_sce/pin_placement.tcl

.PHONY: top-freeze-pins
top-freeze-pins: $(TOP_STAMPS)/gds
	mkdir -p $(TOP_STAGES)
	STAGE_ODB=$(TOP_RESULT)/6_final.odb PIN_FILE=$(TOP_STAGES)/pins.tcl \
	  $(call pnr_run,flow/rognac_sce/freeze_pins.tcl,$(TOP_STAGES)/pins.log)
	{ printf '%s\n' \
	    '# ===================================================================' \
	    '# pin_placement.tcl  Port locations of the released top' \
	    '# ===================================================================' \
	    '' \
	    '# Generated by flow/rognac_sce/freeze_pins.tcl (make top-freeze-pins)' \
	    '# from the routed top of release 1.1. Do not edit by hand.' ''; \
	  grep '^place_pin ' $(TOP_STAGES)/pins.tcl | grep -v -e ' -pin_name VDD ' -e ' -pin_name VSS ' -e ' -pin_name clk '; \
	} > $(TOP_PIN_FILE).new
	test $$(grep -c '^place_pin ' $(TOP_PIN_FILE).new) -eq 608
	mv $(TOP_PIN_FILE).new $(TOP_PIN_FILE)

# ===================================================================
# Stage pictures
# ===================================================================

# The router's databases are copied to DEF, which openroad draws
TOP_PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                   $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                   $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# The README's picture, a small copy of the final stage
readme-picture: top-pictures
	TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef SC_LEFS="$(TOP_PICTURE_LEFS)" \
	  CORE_LEF=$(TOP_CORE_LEF) STAGE_DEF=$(TOP_STAGES)/6_final.def STAGE_PNG=doc/images/rognac_sce.png \
	  PICTURE_RESOLUTION=0.8 $(PICTURE_TOOL) flow/rognac_sce/picture.tcl > $(TOP_STAGES)/readme.png.log 2>&1

top-pictures:
	mkdir -p $(TOP_STAGES)
	for stage in 2_floorplan 3_place 4_cts 5_1_grt 5_route 6_final; do \
	  [ -f $(TOP_RESULT)/$$stage.odb ] || continue; \
	  STAGE_ODB=$(TOP_RESULT)/$$stage.odb STAGE_DEF=$(TOP_STAGES)/$$stage.def \
	    $(call pnr_run,flow/rognac_sce/write_def.tcl,$(TOP_STAGES)/$$stage.def.log) && \
	  TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef SC_LEFS="$(TOP_PICTURE_LEFS)" \
	    CORE_LEF=$(TOP_CORE_LEF) STAGE_DEF=$(TOP_STAGES)/$$stage.def \
	    STAGE_PNG=$(TOP_STAGES)/$$stage.png \
	    $(PICTURE_TOOL) flow/rognac_sce/picture.tcl > $(TOP_STAGES)/$$stage.png.log 2>&1 || exit 1; \
	done

# ===================================================================
# Stage figures
# ===================================================================

TOP_FAST_LIBS = $(foreach vt,$(SYNTH_VTS),$(foreach group,$(SYNTH_GROUPS),\
                  $(firstword $(filter-out %250407.lib.gz,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_FF_nldm_*.lib*)))))

top-figures:
	mkdir -p $(TOP_STAGES)
	for stage in 3_place 4_cts 5_1_grt 5_route; do \
	  [ -f $(TOP_RESULT)/$$stage.odb ] || continue; \
	  propagated=$$(case $$stage in 3_place) echo 0;; *) echo 1;; esac); \
	  extract=$$(case $$stage in 5_route) echo 1;; *) echo 0;; esac); \
	  STAGE_ODB=$(TOP_RESULT)/$$stage.odb PROPAGATED=$$propagated EXTRACT=$$extract CORNER=slow \
	    LIB_FILES="$(SYNTH_LIBS) $(TOP_CORE_VIEWS)/sce_core_slow.lib" \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(call pnr_run,flow/rognac_sce/stage_figures.tcl,$(TOP_STAGES)/$$stage.slow.figures) || exit 1; \
	  STAGE_ODB=$(TOP_RESULT)/$$stage.odb PROPAGATED=$$propagated EXTRACT=$$extract CORNER=fast \
	    LIB_FILES="$(TOP_FAST_LIBS) $(TOP_CORE_VIEWS)/sce_core_fast.lib" \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(call pnr_run,flow/rognac_sce/stage_figures.tcl,$(TOP_STAGES)/$$stage.fast.figures) || exit 1; \
	  cat $(TOP_STAGES)/$$stage.slow.figures $(TOP_STAGES)/$$stage.fast.figures > $(TOP_STAGES)/$$stage.figures; \
	done
	STAGE_ODB=$(TOP_RESULT)/6_final.odb STAGE_DEF=$(TOP_STAGES)/6_final.def \
	  $(call pnr_run,flow/rognac_sce/write_def.tcl,$(TOP_STAGES)/6_final.def.log)
	TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef SC_LEFS="$(TOP_PICTURE_LEFS)" \
	  CORE_LEF=$(TOP_CORE_LEF) STAGE_DEF=$(TOP_STAGES)/6_final.def CORNER=slow \
	  LIB_FILES="$(SYNTH_LIBS) $(TOP_CORE_VIEWS)/sce_core_slow.lib" STAGE_SPEF=$(TOP_STAGES)/6_final.slow.spef \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(FINAL_TIMING_TOOL) flow/rognac_sce/final_timing.tcl > $(TOP_STAGES)/6_final.slow.figures 2>&1
	TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef SC_LEFS="$(TOP_PICTURE_LEFS)" \
	  CORE_LEF=$(TOP_CORE_LEF) STAGE_DEF=$(TOP_STAGES)/6_final.def CORNER=fast \
	  LIB_FILES="$(TOP_FAST_LIBS) $(TOP_CORE_VIEWS)/sce_core_fast.lib" STAGE_SPEF=$(TOP_STAGES)/6_final.fast.spef \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(FINAL_TIMING_TOOL) flow/rognac_sce/final_timing.tcl > $(TOP_STAGES)/6_final.fast.figures 2>&1
	cat $(TOP_STAGES)/6_final.slow.figures $(TOP_STAGES)/6_final.fast.figures > $(TOP_STAGES)/6_final.figures

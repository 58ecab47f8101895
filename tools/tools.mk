# ===================================================================
# tools.mk  Tool commands and options of the flow
# ===================================================================

SYNTH_TOOL   := /usr/local/bin/gatesyn
PNR_TOOL     := /usr/local/bin/laypnr
SIM_TOOL     := /usr/local/bin/poppy
EQUIV_TOOL   := /usr/local/bin/eqcheck
FLOW_THREADS := 4

# ===================================================================
# Synthesis
# ===================================================================

ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VTS     := LVT RVT SLVT
SYNTH_GROUPS  := AO INVBUF OA SEQ SIMPLE
SYNTH_LIBS    := $(foreach vt,$(SYNTH_VTS),$(foreach group,$(SYNTH_GROUPS),\
                   $(firstword $(filter-out %250407.lib.gz,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))))

# $(call synthesize,TOP,FILES,SDC,OUT_DIR,MACRO_LIBS)
synthesize = mkdir -p $(4) && \
  SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_OUT_DIR=$(4) \
  SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(5)" \
  SYNTH_DONT_USE_FILE=$(CELLS_DIR)/dont_use.txt SYNTH_THREADS=$(FLOW_THREADS) \
  $(SYNTH_TOOL) --run-record $(4)/run.json $(FLOW_ROOT)/tools/synth.tcl > $(4)/synth.log 2>&1 \
  || { tail -20 $(4)/synth.log; exit 1; }

# ===================================================================
# Place and route
# ===================================================================

# The stock ORFS makefile drives every layout stage with the router in
# place of openroad. Pictures still come from openroad itself.
PNR_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  OPENROAD_EXE=$(PNR_TOOL) NUM_CORES=$(FLOW_THREADS) FLOW_ROOT=$(FLOW_ROOT) \
  SKIP_REPORT_METRICS=1

# $(call pnr_run,SCRIPT,LOG) runs one Tcl script in the router
pnr_run = $(PNR_TOOL) -threads $(FLOW_THREADS) -no_splash -exit $(1) > $(2) 2>&1 \
  || { tail -20 $(2); exit 1; }

PICTURE_TOOL = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# The router's round of repair, extraction and routing on a routed design,
# which release 1.3's layout ECO sources at commit 8c07d24
ROUTED_REPAIR_HOOK := $(FLOW_ROOT)/tools/routed_repair.tcl

# The router's own session picks another port budget reference than
# sign-off's, so the final timing report runs in OpenROAD
FINAL_TIMING_TOOL = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

include tools/equiv.mk

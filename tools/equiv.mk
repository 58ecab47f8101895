# ===================================================================
# equiv.mk  Routed netlists proved equal to the RTL
# ===================================================================

# The checker refuses paths through a symbolic link, so every folder it
# sees is taken below the real build folder
EQUIV_DIR    = $(or $(realpath $(BUILD)),$(error $(BUILD) does not resolve))/equiv
EQUIV_WALL_S = 900

EQUIV_COMMA  := ,
EQUIV_EMPTY  :=
EQUIV_SPACE  := $(EQUIV_EMPTY) $(EQUIV_EMPTY)
equiv_list    = [$(subst $(EQUIV_SPACE),$(EQUIV_COMMA) ,$(patsubst %,'%',$(strip $(1))))]
equiv_rtl     = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')

.PHONY: equiv equiv-core equiv-top equiv-eco

equiv: equiv-core equiv-top

# ===================================================================
# One level
# ===================================================================

# $(call equiv_ref,DIR,TOP,RTL,LIBS,REF_OPTIONS) writes the RTL reference.
# It loses scan_out, as the netlist copies do, and scan_en and test_mode
# are held at 0 in every job, so only the functional mode is proved.
define equiv_ref
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH_TOOL) ref --top $(2) $(addprefix --lib ,$(4)) $(5) --remove-port scan_out \
	  --threads $(FLOW_THREADS) --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(3) \
	  > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
endef

# $(call equiv_netlist,NETLIST,TOP,OUT) copies a netlist without scan_out
equiv_netlist = $(PYTHON) $(FLOW_ROOT)/tools/drop_port.py "$$(realpath -e $(1))" --top $(2) \
  --port scan_out --out $(3)

# $(call equiv_run,DIR,TOP,GOLDEN,LIBS,JOB_LINES) proves in/net.v of DIR.
# Any exit but 0 fails, also an undecided result or a spent budget.
define equiv_run
	{ echo "input_paths:"; \
	  echo "  - ['$(3)', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: $(call equiv_list,$(4))"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  $(foreach line,$(5),echo "$(subst ~, ,$(line))";) \
	  echo "threads: $(FLOW_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(1)/job.yaml
	cd $(1) && start=$$(date +%s); \
	  timeout $$(( $(EQUIV_WALL_S) + 300 )) $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
	  status=$$?; \
	  echo "$(2) $(notdir $(1)): exit $$status after $$(( $$(date +%s) - start )) s" | tee result.txt; \
	  grep -h 'Verdict' run.log | tail -1 | cut -c1-600; \
	  test $$status -eq 0
endef

# ===================================================================
# Core partition
# ===================================================================

# The SRAM macros are library cells in both designs, compared at their pins
EQUIV_CORE_DIR     ?= $(EQUIV_DIR)/core
EQUIV_CORE_NETLIST ?= $(BUILD)/sce_core/orfs/results/asap7/sce_core/base/6_final.v
EQUIV_CORE_LIBS     = $(SYNTH_LIBS) $(ASAP7_LIB_DIR)/fakeram_256x64.lib $(ASAP7_LIB_DIR)/fakeram_256x128.lib

equiv-core:
	$(call equiv_ref,$(EQUIV_CORE_DIR),sce_core,$(call equiv_rtl,designs/sce_core.json),\
	  $(EQUIV_CORE_LIBS),--blackbox fakeram_256x64 --blackbox fakeram_256x128)
	$(call equiv_netlist,$(EQUIV_CORE_NETLIST),sce_core,$(EQUIV_CORE_DIR)/in/net.v)
	$(call equiv_run,$(EQUIV_CORE_DIR),sce_core,in/ref.v,$(EQUIV_CORE_LIBS),\
	  coarse_cells:~true hints:~['$(realpath $(BUILD))/sce_core/synth/stages'])

# ===================================================================
# Cluster top
# ===================================================================

# The six cores are black boxes compared at their pins, since each is
# proved at its own level. The gated clk_axi is a second clock, so the
# control rule is off, which leaves glitches and crossings unchecked.
#
# The routed top against the RTL in one job ends undecided (no relation
# found within the budget), so the proof goes in two steps through the
# netlist that the layout started from: the RTL to it, then it to the
# routed netlist. Both claim mode replace, which chains.
EQUIV_TOP_DIR     ?= $(EQUIV_DIR)/top
EQUIV_TOP_RESULT   = $(BUILD)/rognac_sce/orfs/results/asap7/rognac_sce/base
EQUIV_TOP_SYNTH   ?= $(EQUIV_TOP_RESULT)/1_2_yosys.v
EQUIV_TOP_NETLIST ?= $(EQUIV_TOP_RESULT)/6_final.v
EQUIV_TOP_JOB      = control_rule:~off

equiv-top:
	$(call equiv_ref,$(EQUIV_TOP_DIR)/rtl,rognac_sce,$(call equiv_rtl,designs/rognac_sce.json),\
	  $(SYNTH_LIBS),--blackbox sce_core)
	$(call equiv_netlist,$(EQUIV_TOP_SYNTH),rognac_sce,$(EQUIV_TOP_DIR)/rtl/in/net.v)
	$(call equiv_run,$(EQUIV_TOP_DIR)/rtl,rognac_sce,in/ref.v,$(SYNTH_LIBS),\
	  coarse_cells:~true $(EQUIV_TOP_JOB))
	rm -rf $(EQUIV_TOP_DIR)/layout && mkdir -p $(EQUIV_TOP_DIR)/layout/in
	cp $(EQUIV_TOP_DIR)/rtl/in/net.v $(EQUIV_TOP_DIR)/layout/in/synth.v
	cp $(EQUIV_TOP_DIR)/rtl/in/ref.v.boxes $(EQUIV_TOP_DIR)/layout/in/
	$(call equiv_netlist,$(EQUIV_TOP_NETLIST),rognac_sce,$(EQUIV_TOP_DIR)/layout/in/net.v)
	$(call equiv_run,$(EQUIV_TOP_DIR)/layout,rognac_sce,in/synth.v,$(SYNTH_LIBS),$(EQUIV_TOP_JOB))

# ===================================================================
# ECO'd top
# ===================================================================

# Release 1.3's ECO'd top against the patched RTL, in the same two
# steps, at commit 8c07d24, whose Makefile includes the ECO: the patched
# RTL to its synthesized netlist, then that netlist to the netlist
# written from the ECO's database
EQUIV_ECO_DIR     ?= $(EQUIV_DIR)/eco
EQUIV_ECO_SYNTH   ?= $(ECO_NETLIST)
EQUIV_ECO_NETLIST ?= $(ECO_LAYOUT)/6_final.v

equiv-eco:
	$(call equiv_ref,$(EQUIV_ECO_DIR)/rtl,rognac_sce,$(call equiv_rtl,$(ECO_SRC)/designs/rognac_sce.json),\
	  $(SYNTH_LIBS),--blackbox sce_core)
	$(call equiv_netlist,$(EQUIV_ECO_SYNTH),rognac_sce,$(EQUIV_ECO_DIR)/rtl/in/net.v)
	$(call equiv_run,$(EQUIV_ECO_DIR)/rtl,rognac_sce,in/ref.v,$(SYNTH_LIBS),\
	  coarse_cells:~true $(EQUIV_TOP_JOB))
	rm -rf $(EQUIV_ECO_DIR)/layout && mkdir -p $(EQUIV_ECO_DIR)/layout/in
	cp $(EQUIV_ECO_DIR)/rtl/in/net.v $(EQUIV_ECO_DIR)/layout/in/synth.v
	cp $(EQUIV_ECO_DIR)/rtl/in/ref.v.boxes $(EQUIV_ECO_DIR)/layout/in/
	$(call equiv_netlist,$(EQUIV_ECO_NETLIST),rognac_sce,$(EQUIV_ECO_DIR)/layout/in/net.v)
	$(call equiv_run,$(EQUIV_ECO_DIR)/layout,rognac_sce,in/synth.v,$(SYNTH_LIBS),$(EQUIV_TOP_JOB))

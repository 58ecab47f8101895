# ===================================================================
# equiv.mk  Routed netlists proved equal to the RTL
# ===================================================================

# The checker refuses paths through a symbolic link, so every folder it
# sees is taken below the real build folder
EQUIV_DIR    = $(realpath $(BUILD))/equiv
EQUIV_WALL_S = 1800

EQUIV_COMMA  := ,
EQUIV_EMPTY  :=
EQUIV_SPACE  := $(EQUIV_EMPTY) $(EQUIV_EMPTY)
equiv_list    = [$(subst $(EQUIV_SPACE),$(EQUIV_COMMA) ,$(patsubst %,'%',$(strip $(1))))]
equiv_rtl     = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')

.PHONY: equiv equiv-core equiv-top

equiv: equiv-core equiv-top

# ===================================================================
# One level
# ===================================================================

# $(call equiv_check,DIR,TOP,NETLIST,RTL,LIBS,REF_OPTIONS,JOB_LINES)
#
# The reference and the netlist copy both lose scan_out, and scan_en and
# test_mode are held at 0, so only the functional mode is proved. Any
# exit but 0 fails, also an undecided result or a spent budget.
define equiv_check
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH_TOOL) ref --top $(2) $(addprefix --lib ,$(5)) $(6) --remove-port scan_out \
	  --threads $(FLOW_THREADS) --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(4) \
	  > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	$(PYTHON) $(FLOW_ROOT)/tools/drop_port.py "$$(realpath -e $(3))" --top $(2) --port scan_out \
	  --out $(1)/in/net.v
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: $(call equiv_list,$(5))"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  $(foreach line,$(7),echo "$(subst ~, ,$(line))";) \
	  echo "threads: $(FLOW_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(1)/job.yaml
	cd $(1) && start=$$(date +%s); \
	  timeout $$(( $(EQUIV_WALL_S) + 300 )) $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
	  status=$$?; \
	  echo "$(2): exit $$status after $$(( $$(date +%s) - start )) s" | tee result.txt; \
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
	$(call equiv_check,$(EQUIV_CORE_DIR),sce_core,$(EQUIV_CORE_NETLIST),\
	  $(call equiv_rtl,designs/sce_core.json),$(EQUIV_CORE_LIBS),\
	  --blackbox fakeram_256x64 --blackbox fakeram_256x128,\
	  mode:~replace hints:~['$(realpath $(BUILD))/sce_core/synth/stages'])

# ===================================================================
# Cluster top
# ===================================================================

# The six cores are black boxes compared at their pins, since each is
# proved at its own level. The gated clk_axi is a second clock, so the
# control rule is off, which leaves glitches and crossings unchecked.
EQUIV_TOP_DIR     ?= $(EQUIV_DIR)/top
EQUIV_TOP_NETLIST ?= $(BUILD)/rognac_sce/orfs/results/asap7/rognac_sce/base/6_final.v

equiv-top:
	$(call equiv_check,$(EQUIV_TOP_DIR),rognac_sce,$(EQUIV_TOP_NETLIST),\
	  $(call equiv_rtl,designs/rognac_sce.json),$(SYNTH_LIBS),\
	  --blackbox sce_core,\
	  $(EQUIV_TOP_JOB))

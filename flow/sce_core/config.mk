# ===================================================================
# config.mk  Core partition flow settings
# ===================================================================

export DESIGN_NAME     = sce_core
export DESIGN_NICKNAME = sce_core
export PLATFORM        = asap7

export SYNTH_NETLIST_FILES = $(CORE_NETLIST)
export VERILOG_FILES       = $(CORE_NETLIST)
export SDC_FILE            = $(CORE_FLOW_SDC)
export FLOW_SDC            = $(CORE_FLOW_SDC)

# ===================================================================
# Libraries
# ===================================================================

# LVT comes first, so flops, taps, ties and fill are LVT
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export SRAM_LIBS       = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)

export LAYER_PARASITICS_FILE = $(FLOW_ROOT)/flow/common/parasitics.tcl

# ===================================================================
# Floorplan
# ===================================================================

# The outline is derived from the synthesized area by outline.py: 56%
# utilization counted as cells with 15% growth, taps and the eleven SRAMs
# (9,129 um2) over the core, whose height is the 168 um column and 19
# rows above and below it. Die and core coincide, as there is no ring.
include $(CORE_BUILD)/outline.mk

export DIE_AREA  = 0 0 $(CORE_WIDTH) $(CORE_HEIGHT)
export CORE_AREA = 0 0 $(CORE_WIDTH) $(CORE_HEIGHT)

export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/sce_core/macros.tcl
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export CORE_L1_SHARE       = 0.5

export FOOTPRINT_TCL       = $(FLOW_ROOT)/flow/sce_core/pins.tcl
export TAPCELL_TCL         = $(FLOW_ROOT)/flow/sce_core/tapcell.tcl
export PDN_TCL             = $(FLOW_ROOT)/flow/sce_core/pdn.tcl
export PRE_FLOORPLAN_TCL   = $(FLOW_ROOT)/flow/common/dont_use.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_ROOT)/flow/common/scan_swap.tcl

# ===================================================================
# Placement
# ===================================================================

export PLACE_DENSITY         = 0.55
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/common/scan_stitch.tcl
export POST_RESIZE_TCL       = $(FLOW_ROOT)/flow/common/post_resize.tcl
export SCAN_CHAINS           = 8
export SCAN_CHAIN_FILE       = $(CORE_BUILD)/scan_chains.tsv
export SCAN_PORT_BUFFER      = BUFx4_ASAP7_75t_L

# ===================================================================
# Clock tree
# ===================================================================

export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_ROOT)/flow/common/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_ROOT)/flow/common/post_cts.tcl
# Leaves of BUFx4 over wide clusters reached 78 ps of clock slew at TT,
# against the 60 ps limit, so leaves are BUFx8 or larger over 20 um
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L
export CTS_CLUSTER_DIAMETER   = 20
export SRAM_CLOCK_BUFFER      = BUFx8_ASAP7_75t_L

# ===================================================================
# Repair
# ===================================================================

export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 15

# ===================================================================
# Routing
# ===================================================================

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# ===================================================================
# config.mk  Layout settings of the cluster top
# ===================================================================

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
REPO_DIR := $(abspath $(FLOW_DIR)/../..)

export DESIGN_NAME     = rognac_sce
export DESIGN_NICKNAME = rognac_sce
export PLATFORM        = asap7

# ===================================================================
# Inputs
# ===================================================================

TOP_BUILD   ?= $(REPO_DIR)/build/rognac_sce
TOP_NETLIST ?= $(TOP_BUILD)/synth/rognac_sce.v
CORE_VIEWS  ?= $(REPO_DIR)/build/sce_core/views

# The core's abstract with its M5 pins opened, made by open_pins.py
CORE_LEF    ?= $(TOP_BUILD)/views/sce_core.lef

export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE            = $(REPO_DIR)/constraints/rognac_sce_func.sdc
export TOP_SDC_FILE        = $(SDC_FILE)
export SCAN_EN_FREE        = 1

export ADDITIONAL_LEFS = $(CORE_LEF)
export ADDITIONAL_GDS  = $(CORE_VIEWS)/sce_core.gds
export ADDITIONAL_LIBS = $(CORE_VIEWS)/sce_core_slow.lib

# ===================================================================
# Libraries and corners
# ===================================================================

export ASAP7_USE_VT   = RVT LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(CORE_VIEWS)/sce_core_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(CORE_VIEWS)/sce_core_fast.lib

# ===================================================================
# Floorplan
# ===================================================================

export DIE_AREA  := $(shell tclsh $(FLOW_DIR)/outline.tcl die  $(CORE_LEF))
export CORE_AREA := $(shell tclsh $(FLOW_DIR)/outline.tcl core $(CORE_LEF))

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/place_cores.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/taps.tcl
# The cores' rows carry the LVT tap, and the n-well check of the merged
# GDS knows a tap only by the masters that this level places, so the top
# uses the same tap
export TOP_TAP_CELL        = TAPCELL_ASAP7_75t_L
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/pins.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/route.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# The floorplan step repairs timing before any stage has barred cells
export PRE_FLOORPLAN_TCL  = $(REPO_DIR)/flow/common/dont_use.tcl
export POST_FLOORPLAN_TCL = $(REPO_DIR)/flow/common/scan_swap.tcl

# ===================================================================
# Placement
# ===================================================================

export PLACE_DENSITY   = 0.55
export POST_RESIZE_TCL = $(REPO_DIR)/flow/common/post_resize.tcl

# Timing-driven placement pulled the NoC port registers up to 95 um
# along the band toward their loads, away from the pins that the first
# placement had given them, and their inputs missed setup by 12 ps.
# Placement by wire length keeps them within reach of their pins.
export GPL_TIMING_DRIVEN = 0

# The top's own flops form chains 48 to 51, stitched by their location
# after the first placement. This happens before the main placement,
# whose buffer removal leaves the tied scan outputs on one shared net.
# The same hook puts the ports back at their released locations.
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/place_pre.tcl
export SCAN_CHAINS           = 4
export SCAN_FIRST_CHAIN      = 48
export SCAN_CHAIN_FILE       = $(TOP_BUILD)/scan_chains.tsv
export SCAN_PORT_BUFFER      = BUFx4_ASAP7_75t_R

# ===================================================================
# Clock tree
# ===================================================================

export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# The band's tree takes the buffers of the cores' trees, so that band and
# cores scale alike between the corners. With the tree builder's own
# choice (RVT, 1.82 from FF to SS against the cores' LVT 1.66) the cores
# came 12 ps after the band at FF while balanced at SS.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L

# Hold is judged flat across the core boundary later, where it reads a
# few ps worse than against the core's timing views. At 25 ps the margin
# also padded almost every scan path between band registers (5,381 of
# the 6,854 hold buffers after the tree drove a scan input).
export HOLD_SLACK_MARGIN = 12

# ===================================================================
# Routing and reports
# ===================================================================

export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl
export SKIP_REPORT_METRICS  = 1

export NUM_CORES = 4

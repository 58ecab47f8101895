# ===================================================================
# rognac_sce.shared.toml  Modes, macros and structure of the top
# ===================================================================

# Shared by the top's configuration and by the rounding ECO's

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rognac_sce_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rognac_sce_shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# The layout reads the core abstract with its pin cuts opened
[[macro]]
name = "sce_core"
lef  = "build/rognac_sce/views/sce_core.lef"
gds  = "build/sce_core/views/sce_core.gds"
lib  = { slow = "build/sce_core/views/sce_core_slow.lib", typical = "build/sce_core/views/sce_core_typical.lib", fast = "build/sce_core/views/sce_core_fast.lib" }
report = "build/signoff/sce_core/report.json"

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and the top's four chains are added by the layout flow"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI4-Lite response is OKAY, as the register access rules state"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are word aligned and address bits 1 and 0 are ignored"

[[allow]]
what   = "unread_input"
names  = ["s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "no register has a writable or clearable bit above bit 21"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_sync.stage1"]
modes  = ["func"]
reason = "the core reset input is synchronized by two stages and then used synchronously"

[[crossing]]
scheme = "reset"
from   = ["axi_rst_n"]
to     = ["u_axi_rst_sync.stage1"]
modes  = ["func"]
reason = "the AXI reset is synchronized to clk by two stages in both directions, blocks writes from the second and clears the AXI registers from the fourth"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["gen_core[*].u_core.scan_in"]
modes  = ["func"]
reason = "scan inputs reach only scan-in pins, which scan_en at 0 ignores in functional mode"

# ===================================================================
# sce_core.toml  Sign-off configuration of the core partition
# ===================================================================

include = "signoff/sce_core.limits.toml"
design  = "designs/sce_core.json"

[files]
synth = "build/sce_core/synth/sce_core.v"
def   = "build/sce_core/orfs/results/asap7/sce_core/base/6_final.def"
gds   = "build/sce_core/orfs/results/asap7/sce_core/base/6_final.gds"

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc  = ["constraints/sce_core_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sce_core_shift.sdc"]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.2127]
output_ns = [0.0, 0.2836]
against   = "mean"

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 4.0]
against   = "mean"

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after synthesis"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the core's clock gates open on scan_en and it has no asynchronous reset, so test_mode has no load inside the partition; the port keeps the test interface alike at both levels"

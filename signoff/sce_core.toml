# ===================================================================
# sce_core.toml  Sign-off configuration of the core partition
# ===================================================================

include = "signoff/sce_core.limits.toml"
design  = "designs/sce_core.json"

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ===================================================================
# rognac_sce.toml  Sign-off configuration of the cluster top
# ===================================================================

include = "signoff/rognac_sce.limits.toml"
design  = "designs/rognac_sce.json"

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ===================================================================
# rognac_sce.toml  Sign-off configuration of the cluster top
# ===================================================================

include = ["signoff/rognac_sce.limits.toml", "signoff/rognac_sce.power.toml", "signoff/rognac_sce.shared.toml"]
design  = "designs/rognac_sce.json"
patience = 3

[files]
synth = "build/rognac_sce/synth/rognac_sce.v"
def   = "build/rognac_sce/stages/6_final.def"
gds   = "build/rognac_sce/orfs/results/asap7/rognac_sce/base/6_final.gds"

# ------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------

# The lanes round a negative tie upwards, as release 1.2 did
[[fault]]
patch = "tests/faults/ties_upward.patch"
fails = "bench"

# ===================================================================
# rognac_sce_eco.toml  Sign-off configuration of the rounding ECO
# ===================================================================

# Runs at commit 8c07d24, whose build makes the ECO

include = ["signoff/rognac_sce.limits.toml", "signoff/rognac_sce.power.toml", "signoff/rognac_sce.shared.toml",
           "signoff/rognac_sce_eco.frozen.toml"]
design  = "build/rognac_sce_eco/src/designs/rognac_sce.json"
patience = 3

# The patched RTL's netlist, and the layout of the ECO on the routed top
# of release 1.2
[files]
synth = "build/rognac_sce_eco/synth/rognac_sce.v"
def   = "build/rognac_sce_eco/layout/6_final.def"
gds   = "build/rognac_sce_eco/orfs/results/asap7/rognac_sce/eco/6_final.gds"

# ------------------------------------------------------------------
# ECO targets
# ------------------------------------------------------------------

# Specification, section 11.5
[[goal]]
figure = "cells_added"
max    = 1000

[[goal]]
figure = "cells_removed"
max    = 800

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 3000

# ------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------

# The lanes round a tie upwards again, as release 1.2 does
[[fault]]
patch = "tests/faults/eco_ties_upward.patch"
fails = "bench"

# ===================================================================
# write_def.tcl  DEF copy of a saved stage database
# ===================================================================

# Usage: ROUTER -exit write_def.tcl with STAGE_ODB and STAGE_DEF set
read_db  $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)

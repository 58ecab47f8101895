#!/bin/bash
# ===================================================================
# run_router.sh  Tcl script in the router, for timing and exports
# ===================================================================

# Arguments: Tcl script, log file
set -u
script=$1
log=$2

mkdir -p "$(dirname "$log")"
laypnr -no_init -no_splash -threads 4 -exit "$script" >"$log" 2>&1

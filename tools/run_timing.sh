#!/bin/bash
# ===================================================================
# run_timing.sh  Timing script in the router's timer
# ===================================================================

# Arguments: Tcl script, log file
set -u
script=$1
log=$2

mkdir -p "$(dirname "$log")"
laypnr -no_init -no_splash -threads 4 -exit "$script" >"$log" 2>&1

#!/bin/bash
# ===================================================================
# run_sim.sh  Four-state simulator run of a bench with plusargs
# ===================================================================

# Arguments: file list, bench top, log file, seed, then plusargs
set -u
list=$1
top=$2
log=$3
seed=$4
shift 4

cache=$(dirname "$log")/sim-cache
mkdir -p "$cache"
poppy sim -f "$list" --top "$top" --seed "$seed" --threads 4 --build-threads 4 \
    --cache "$cache" "$@" >"$log" 2>&1

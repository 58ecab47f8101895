#!/bin/bash
# ===================================================================
# run_fourstate.sh  Four-state simulation of a file list
# ===================================================================

# Arguments: file list, bench top, log file, optional seed
set -u
list=$1
top=$2
log=$3
seed=${4:-1}

cache=$(dirname "$log")/sim-cache
mkdir -p "$cache"
poppy sim -f "$list" --top "$top" --seed "$seed" --threads 4 --build-threads 4 \
    --cache "$cache" >"$log" 2>&1

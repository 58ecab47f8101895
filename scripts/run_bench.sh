#!/bin/bash
# ===================================================================
# run_bench.sh  Build and run every testbench run in both simulators
# ===================================================================
#
# Usage: scripts/run_bench.sh [--verilator-only | --fourstate-only] [NAME ...]
# NAME picks the runs that hold a test of that name (workload, w1c, ...);
# all run by default. A run may join several tests with commas.
# BENCH_OUT sets the build folder, build/bench by default.

set -u
cd "$(dirname "$0")/.."

# ===================================================================
# Runs
# ===================================================================
RUNS=(
  "+test=workload"
  "+test=linebuf"
  "+test=ordering"
  "+test=dbuf"
  "+test=pointwise"
  "+test=credits"
  "+test=resets,reset_hold +verilator+rand+reset+2"
  "+test=parity"
  "+test=requant"
  "+test=stride2"
  "+test=registers,w1c,axi_reset,axi_edges"
  "+test=stream"
)
PERIOD="+period_ns=0.709"
TOP=rognac_sce_tb
FILES=tb/bench.f
OUT=${BENCH_OUT:-build/bench}
TIME_BUDGET=40

use_verilator=1
use_fourstate=1
picked=()
for arg in "$@"; do
  case $arg in
    --verilator-only) use_fourstate=0 ;;
    --fourstate-only) use_verilator=0 ;;
    *)                picked+=("$arg") ;;
  esac
done

selected=()
for run in "${RUNS[@]}"; do
  names=${run#+test=}
  names=${names%% *}
  keep=0
  [ ${#picked[@]} -eq 0 ] && keep=1
  for name in ${names//,/ }; do
    [[ " ${picked[*]} " == *" $name "* ]] && keep=1
  done
  [ $keep -eq 1 ] && selected+=("$run")
done

# Run label from its plusargs, without the simulator's own
label() {
  echo "$1" | sed -e 's/ *+verilator+[^ ]*//g' -e 's/+//g' -e 's/ /,/g'
}

mkdir -p "$OUT/logs"
passed=0
failed=0

# A run passes when its last line is BENCH PASS and no BENCH FAIL appears.
# Lines starting with "- " are the simulator's own $finish notes.
judge() {
  local label=$1 log=$2 status=$3 seconds=$4
  local last
  last=$(grep -v -e '^\s*$' -e '^- ' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf "%-34s PASS  %6.1f s\n" "$label" "$seconds"
  else
    failed=$((failed + 1))
    printf "%-34s FAIL  %6.1f s  (%s)\n" "$label" "$seconds" "$log"
  fi
}

# ===================================================================
# Verilator
# ===================================================================
if [ $use_verilator -eq 1 ]; then
  # The C++ of the cluster's bench takes 20 to 30 minutes to compile here
  # (one 170,000-line trigger function), so 'make test' runs the
  # four-state simulator alone; sign-off's bench check runs every run in
  # Verilator with its own build
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
       --top-module $TOP -Mdir "$OUT/vl" -f $FILES >"$OUT/logs/verilator_build.log" 2>&1; then
    echo "verilator build FAIL ($OUT/logs/verilator_build.log)"
    failed=$((failed + 1))
  else
    total=0
    for run in "${selected[@]}"; do
      name=$(label "$run")
      log="$OUT/logs/vl_${name//[=,]/_}.log"
      start=$(date +%s.%N)
      # shellcheck disable=SC2086
      timeout 300 "$OUT/vl/V$TOP" $run $PERIOD +verilator+quiet >"$log" 2>&1
      status=$?
      seconds=$(echo "$(date +%s.%N) - $start" | bc)
      total=$(echo "$total + $seconds" | bc)
      judge "verilator $name" "$log" $status "$seconds"
    done
    printf "verilator time %.1f s of %d s\n" "$total" $TIME_BUDGET
    if [ "$(echo "$total > $TIME_BUDGET" | bc)" -eq 1 ]; then
      echo "verilator runs exceed the time budget"
      failed=$((failed + 1))
    fi
  fi
fi

# ===================================================================
# Four-state simulator
# ===================================================================
if [ $use_fourstate -eq 1 ]; then
  seed=1
  for run in "${selected[@]}"; do
    name=$(label "$run")
    log="$OUT/logs/fs_${name//[=,]/_}.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    tools/run_sim.sh $FILES $TOP "$log" $seed $run $PERIOD
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    judge "four-state $name" "$log" $status "$seconds"
    seed=$((seed + 1))
  done
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

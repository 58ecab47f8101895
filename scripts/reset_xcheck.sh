#!/bin/bash
# ===================================================================
# reset_xcheck.sh  Four-state check of outputs after reset
# ===================================================================

# Usage:
#   reset_xcheck.sh rtl [SOURCE...]            RTL of the cluster, or the sources given
#   reset_xcheck.sh netlist TOP.v CORE.v       a synthesized or final netlist of each level
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
source_root=${CHECK_SOURCE_ROOT:-$root}
mode=${1:-rtl}
shift || true
out=${CHECK_DIR:-$root/build/checks}/reset_xcheck_${RESET_XCHECK_NAME:-$mode}
mkdir -p "$out"
list=$out/files.f
: >"$list"

fail() {
    echo "XCHECK FAIL $mode: $*"
    exit 1
}

# -------------------------------------------------------------------
# Sources
# -------------------------------------------------------------------

case $mode in
rtl)
    if [ $# -gt 0 ]; then
        sources=("$@")
    elif [ -f "$source_root/designs/rognac_sce.json" ]; then
        mapfile -t sources < <(python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
            "$source_root/designs/rognac_sce.json")
    else
        sources=("$source_root/rtl/sce_pkg.sv")
        for file in "$source_root"/rtl/*.sv; do
            [ "$file" = "$source_root/rtl/sce_pkg.sv" ] || sources+=("$file")
        done
    fi
    for file in "$root"/tb/models/*.sv; do
        echo "$file" >>"$list"
    done
    ;;
netlist)
    [ $# -eq 2 ] || fail "give the top netlist and the core netlist"
    sources=("$2" "$1")
    models=$(python3 "$root/scripts/scan_shift_sim.py" --models-only) || fail "no cell models"
    echo "$models" >>"$list"
    for file in "$root"/tb/models/fakeram_*.sv; do
        echo "$file" >>"$list"
    done
    ;;
*)
    fail "unknown mode"
    ;;
esac

for file in "${sources[@]}"; do
    case $file in
    /*) path=$file ;;
    *) path=$root/$file ;;
    esac
    [ -f "$path" ] || fail "missing source $file"
    echo "$path" >>"$list"
done
echo "$root/tests/reset_xcheck_tb.sv" >>"$list"

# -------------------------------------------------------------------
# Simulation
# -------------------------------------------------------------------

log=$out/reset_xcheck.log
"$root/tools/run_fourstate.sh" "$list" reset_xcheck_tb "$log"
status=$?
grep -E '^XCHECK' "$log"
if [ $status -eq 0 ] && grep -q '^XCHECK PASS' "$log" && ! grep -q '^XCHECK FAIL' "$log"; then
    echo "XCHECK PASS $mode"
    exit 0
fi
echo "XCHECK FAIL $mode: simulation exit $status, see $log"
tail -5 "$log"
exit 1

#!/bin/bash
# ===================================================================
# latency_check.sh  Flit-to-line-buffer latency of the RTL
# ===================================================================

# Usage: latency_check.sh [LIMIT]
# LIMIT is the latest edge after E1 at which a flit may be written (5,
# as the specification gives). A smaller one shows the check failing.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
source_root=${CHECK_SOURCE_ROOT:-$root}
limit=${1:-5}
out=${CHECK_DIR:-$root/build/checks}/latency_$limit
mkdir -p "$out"

fail() {
    echo "LATENCY FAIL: $*"
    exit 1
}

# -------------------------------------------------------------------
# Build
# -------------------------------------------------------------------

mapfile -t sources < <(grep '^rtl/\|^tb/models/' "$source_root/tb/bench.f" | grep -v 'ICGx2')
[ ${#sources[@]} -gt 0 ] || fail "no sources in tb/bench.f"
cd "$source_root" || fail "no source root"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module latency_tb \
     -Mdir "$out/obj" "${sources[@]}" tb/models/ICGx2_ASAP7_75t_R.sv tb/sce_model_pkg.sv tb/sce_noc_router.sv tb/sce_axi_master.sv tests/latency_tb.sv \
     >"$out/build.log" 2>&1; then
    fail "build failed, see $out/build.log"
fi

# -------------------------------------------------------------------
# Run
# -------------------------------------------------------------------

if ! timeout 600 "$out/obj/Vlatency_tb" +period_ns=0.709 +limit="$limit" >"$out/run.log" 2>&1; then
    fail "simulation stopped, see $out/run.log"
fi
measured=$(grep '^latency E1' "$out/run.log" | tail -n 1)
[ -n "$measured" ] || fail "no latency line in $out/run.log"
last=$(grep -v -e '^\s*$' -e '^- ' "$out/run.log" | tail -n 1)
if [ "$last" = "PASS" ]; then
    echo "LATENCY PASS: $measured"
else
    echo "LATENCY FAIL: $measured"
    exit 1
fi

#!/usr/bin/env bash
# ============================================================================
# run.sh
# Bench runs at a queue depth of 48
# ============================================================================

# Usage: run.sh RTL_DIR OUT_DIR
# The bench may not override parameters, so copies of the RTL and of the
# testbench are made with QUEUE_DEPTH 48 and built with the sign-off tool's
# Verilator options. The config run holds the queue fill, and the ordering
# run the drains by watermark.

set -euo pipefail

rtl_dir=$(realpath "$1")
out_dir=$(mkdir -p "$2" && realpath "$2")
root=$(cd "$(dirname "$0")/../.." && pwd)
runs="config ordering"

# Copies at depth 48
rm -rf "$out_dir/rtl" "$out_dir/tb" "$out_dir/obj"
mkdir -p "$out_dir/rtl" "$out_dir/tb"
cp "$rtl_dir"/*.sv "$out_dir/rtl/"
cp "$root"/tb/*.sv "$out_dir/tb/"

set_depth() {
    local file=$1 pattern=$2 original=$3 changed
    sed -i "s/^\($pattern\)24\([;]*\)$/\148\2/" "$file"
    changed=$(diff "$original" "$file" | grep -c '^>' || true)
    if [ "$changed" -ne 1 ] || ! grep -q "^${pattern}48;*$" "$file"; then
        echo "DEPTH48 FAIL: QUEUE_DEPTH not set to 48 in $file ($changed lines changed)"
        exit 1
    fi
}
set_depth "$out_dir/rtl/mullein_dmc.sv" "  parameter int QUEUE_DEPTH = " "$rtl_dir/mullein_dmc.sv"
set_depth "$out_dir/tb/dmc_tb_pkg.sv" "  localparam int QUEUE_DEPTH   = " "$root/tb/dmc_tb_pkg.sv"

# Build, with the files in design.json order
read -r rtl_files tb_files < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print(",".join(design["files"]), ",".join(design["bench"]["files"]))' "$root/design.json")
rtl_files=$(echo "$rtl_files" | tr ',' ' ' | sed "s|rtl/|$out_dir/rtl/|g")
tb_files=$(echo "$tb_files" | tr ',' ' ' | sed "s|tb/|$out_dir/tb/|g")

# shellcheck disable=SC2086
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out_dir/obj" --cc --main --exe \
    --prefix Vbench --top-module mullein_dmc_tb -o bench --x-initial unique --x-assign unique \
    --output-groups 4 --output-split-cfuncs 1000 -I"$out_dir/tb" -I"$out_dir/rtl" \
    "$root/sim/fakeregfile_32x46.v" "$root/tests/depth48/cells.v" $rtl_files $tb_files \
    > "$out_dir/build.log" 2>&1 || { tail -n 20 "$out_dir/build.log"; exit 1; }
make -s -C "$out_dir/obj" -f Vbench.mk -j "${NUM_CORES:-8}" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
    >> "$out_dir/build.log" 2>&1 || { tail -n 20 "$out_dir/build.log"; exit 1; }

# Runs, from the repository for the timing file
status=0
cd "$root"
for run in $runs; do
    "$out_dir/obj/bench" +verilator+seed+1 +test=$run +period_ns=1.25 > "$out_dir/$run.log" 2>&1 || true
    grep -E "queue: .* entries in use|^ERROR|^BENCH" "$out_dir/$run.log" || true
    if grep -q "^BENCH PASS$" "$out_dir/$run.log" && ! grep -qE "BENCH FAIL|%Error" "$out_dir/$run.log"; then
        echo "$run: pass"
    else
        echo "$run: FAIL"
        status=1
    fi
done

if [ $status -eq 0 ]; then
    echo "DEPTH48 PASS"
else
    echo "DEPTH48 FAIL"
fi
exit $status

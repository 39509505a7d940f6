#!/usr/bin/env bash
# Prefix adder unit test: lint, build and run the self-checking testbench.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
grade=${GRADE_DIR:-$root/rtl/grade_1200}
out=${OUT_DIR:-$(mktemp -d /tmp/slc_prefix_add.XXXXXX)}
seed=${1:-1}
source="$grade/slc_dp_prefix_add.v"
if [ ! -f "$source" ]; then
  echo "error: $source is missing"
  exit 1
fi
mkdir -p "$out"

echo "linting $source at widths 8, 16, 17 and 33"
for width in 8 16 17 33; do
  verilator --lint-only -Wall --top-module slc_dp_prefix_add -GWIDTH=$width "$source"
done

echo "building in $out"
verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps --top-module tb_prefix_add --Mdir "$out" -o tb \
  "$source" "$here/tb_prefix_add.sv" > "$out/build.log" 2>&1 || {
  tail -40 "$out/build.log"
  exit 1
}

echo "running with seed $seed"
"$out/tb" "+seed=$seed" | tee "$out/run.log"
grep -q '^PASS$' "$out/run.log"

#!/usr/bin/env bash
# Lane register unit test
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"

# LANE_REGS names another copy of the register block, for the mutant check
source_file="${LANE_REGS:-$root/rtl/slc_lane_regs.v}"
if [ ! -f "$source_file" ]; then
  echo "error: $source_file is missing"
  exit 1
fi

# build in SIM_DIR when it is given, else in a temporary folder removed at the end
if [ -n "${SIM_DIR:-}" ]; then
  work="$SIM_DIR"
  mkdir -p "$work"
else
  work="$(mktemp -d)"
  trap 'rm -rf "$work"' EXIT
fi

echo "lint: $source_file"
verilator --lint-only -Wall --top-module slc_lane_regs "$source_file"

# The run is short, so the C++ is built without optimisation.
echo "build: $work"
verilator --binary --timing -j 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module tb_lane_regs -Mdir "$work/obj" \
  "$source_file" "$here/tb_lane_regs.sv" > "$work/build.log" 2>&1 \
  || { tail -30 "$work/build.log"; exit 1; }

echo "run"
"$work/obj/Vtb_lane_regs" | tee "$work/run.log"
grep -q '^PASS$' "$work/run.log"

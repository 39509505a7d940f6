#!/usr/bin/env bash
# Datapath unit test: lint, build and run the self-checking testbench.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
# build in BUILD_DIR, else in SIM_DIR as the other unit tests, else under the checkout
build=${BUILD_DIR:-${SIM_DIR:-$root/build/unit/datapath}}
seed=${1:-1}

rtl=(
  slc_datapath slc_regfile slc_cmac slc_stream_port
  slc_dp_csa slc_dp_mul_rows slc_dp_reduce8 slc_dp_acc_add slc_dp_round
  slc_dp_addr_gen slc_dp_out_queue
  slc_skid slc_clock_gate slc_sbuf_mem
)
# Take a grade's own file where it has one, and add the modules that only the
# grade has. Without GRADE_DIR the base files are built.
grade=${GRADE_DIR:-}
if [ -n "$grade" ] && [ ! -d "$grade" ]; then
  echo "error: no grade folder $grade"
  exit 1
fi
sources=()
taken=()
for name in "${rtl[@]}"; do
  if [ -n "$grade" ] && [ -f "$grade/$name.v" ]; then
    sources+=("$grade/$name.v")
    taken+=("$name")
  else
    sources+=("$root/rtl/$name.v")
  fi
done
if [ -n "$grade" ]; then
  if [ "${#taken[@]}" = 0 ]; then
    echo "error: $grade replaces no unit of the datapath"
    exit 1
  fi
  for file in "$grade"/*.v; do
    [ -f "$root/rtl/$(basename "$file")" ] || sources+=("$file")
  done
  echo "taking ${taken[*]} from $grade"
fi
models=("$root/tb/models/ICGx1_ASAP7_75t_L.v" "$root/tb/models/fakeram7_128x64.v")
mkdir -p "$build"

# The clock gate model holds a latch on purpose; only that file is waived.
echo "linting the datapath RTL"
printf '`verilator_config\nlint_off -rule LATCH -file "*ICGx1_ASAP7_75t_L.v"\n' > "$build/models.vlt"

# The grade leaves the carry out of its prefix adders open, which -Wall
# reports. That rule alone is waived, on the grade's files alone.
if [ -n "$grade" ]; then
  printf 'lint_off -rule PINCONNECTEMPTY -file "%s/*"\n' "$grade" >> "$build/models.vlt"
fi
verilator --lint-only -Wall --top-module slc_datapath "$build/models.vlt" "${sources[@]}" "${models[@]}"

# Build without the gate pass and without C++ optimisation. The run takes under a
# second, and those two steps alone would take over a minute.
echo "building in $build"
verilator --binary --timing -j 2 -fno-gate -Wno-fatal -Wno-LATCH -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
  --MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module tb_slc_datapath --Mdir "$build" -o tb \
  "${sources[@]}" "${models[@]}" "$here/tb_slc_datapath.sv" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  exit 1
}

echo "running with seed $seed"
"$build/tb" "+seed=$seed" | tee "$build/run.log"
grep -q '^PASS$' "$build/run.log"

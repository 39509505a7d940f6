#!/usr/bin/env bash
# Lane memory access unit test
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"

# build in SIM_DIR when it is given, else in a temporary folder removed at the end
if [ -n "${SIM_DIR:-}" ]; then
  work="$SIM_DIR"
  mkdir -p "$work"
else
  work="$(mktemp -d)"
  trap 'rm -rf "$work"' EXIT
fi

rtl=(
  slc_lane slc_lane_regs slc_sequencer slc_datapath slc_regfile slc_cmac slc_stream_port
  slc_dp_csa slc_dp_mul_rows slc_dp_reduce8 slc_dp_acc_add slc_dp_round slc_dp_addr_gen slc_dp_out_queue
  slc_skid slc_clock_gate slc_sbuf_mem slc_ucode_mem
)
sources=()
for name in "${rtl[@]}"; do
  sources+=("$root/rtl/$name.v")
done
models=("$root/tb/models/ICGx1_ASAP7_75t_L.v" "$root/tb/models/fakeram7_128x64.v" "$root/tb/models/fakeram7_256x32.v")

# The run is short, so the C++ is built without optimisation.
echo "build: $work"
verilator --binary --timing -j "${THREADS:-2}" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module tb_lane_findings -Mdir "$work/obj" \
  "${sources[@]}" "${models[@]}" "$root/tb/slc_ucode_pkg.sv" "$here/tb_lane_findings.sv" > "$work/build.log" 2>&1 \
  || { tail -30 "$work/build.log"; exit 1; }

echo "run"
"$work/obj/Vtb_lane_findings"

#!/usr/bin/env bash
# Mutants of the ECO's new logic
set -uo pipefail

eco=${1:-build/eco}
out=${2:-build/eco_mutants}
jobs=${JOBS:-3}
rm -rf "$out"
mkdir -p "$out"

# name, file under rtl/, text of the patched RTL, text of the mutant
mutants=(
  "refusal_off~slc_top_regs.v~assign write_refused = write && (word == LANE_STATUS_WORD || word == ID_WORD);~assign write_refused = 1'b0;"
  "status_kept~slc_top_regs.v~assign write_refused = write && (word == LANE_STATUS_WORD || word == ID_WORD);~assign write_refused = write && (word == ID_WORD);"
  "id_kept~slc_top_regs.v~assign write_refused = write && (word == LANE_STATUS_WORD || word == ID_WORD);~assign write_refused = write && (word == LANE_STATUS_WORD);"
  "reads_refused~slc_top_regs.v~assign write_refused = write && (word == LANE_STATUS_WORD || word == ID_WORD);~assign write_refused = (word == LANE_STATUS_WORD || word == ID_WORD);"
  "other_word~slc_top_regs.v~assign write_refused = write && (word == LANE_STATUS_WORD || word == ID_WORD);~assign write_refused = write && (word == LANE_STATUS_WORD || word == IRQ_MASK_WORD);"
  "revision_0~slc_top_regs.v~localparam [7:0]  REVISION   = 8'd1;~localparam [7:0]  REVISION   = 8'd0;"
  "master_ignores~slc_cfg_master.v~stage_err   <= !to_top | top_refused;~stage_err   <= !to_top;"
)

# Build the top unit test at 8 lanes on one copy and run one seed.
run_copy() {
  local dir=$1
  local sources=()
  for file in slc_sync slc_reset_sync slc_reset_ctrl slc_apb_slave slc_top_regs slc_cfg_master slc_bcast; do
    sources+=("$dir/rtl/$file.v")
  done
  sources+=("$dir/tests/unit/top/tb_top.sv")
  verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique -GN_LANES=8 --top-module tb_top \
    --Mdir "$dir/obj" -o tb_top "${sources[@]}" > "$dir/build.log" 2>&1 || { echo "build failed"; return 2; }
  "$dir/obj/tb_top" +verilator+seed+1 +verilator+rand+reset+2 > "$dir/run.log" 2>&1
  grep -q "^[0-9]* passed, 0 failed" "$dir/run.log"
}
export -f run_copy

# Make each copy and check that its change took.
names=(clean)
mkdir -p "$out/clean"
cp -r "$eco/rtl" "$eco/tests" "$out/clean/"
for entry in "${mutants[@]}"; do
  IFS='~' read -r name file before after <<< "$entry"
  mkdir -p "$out/$name"
  cp -r "$eco/rtl" "$eco/tests" "$out/$name/"
  python3 - "$out/$name/rtl/$file" "$before" "$after" <<'EOF' || { echo "mutants: $name: text not found in $file"; exit 1; }
import sys
path, before, after = sys.argv[1:]
text = open(path).read()
if text.count(before) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(before, after))
EOF
  names+=("$name")
done
echo "mutants: ${#mutants[@]} mutants of the ECO's logic and the clean copy, $jobs at a time"

# Run every copy; the clean one must pass and every mutant must fail.
printf '%s\n' "${names[@]}" | xargs -P "$jobs" -I{} bash -c 'run_copy "$0/{}"; echo $? > "$0/{}/status"' "$out"
status=0
for name in "${names[@]}"; do
  result=$(cat "$out/$name/status")
  first=$(grep -m1 "FAIL\|ERROR\|error" "$out/$name/run.log" 2>/dev/null | cut -c1-120)
  if [ "$name" = clean ]; then
    if [ "$result" = 0 ]; then echo "mutants: clean copy passes"; else echo "mutants: clean copy FAILS"; status=1; fi
  elif [ "$result" = 1 ]; then
    echo "mutants: $name caught: $first"
  else
    echo "mutants: $name NOT caught (status $result)"
    status=1
  fi
done
if [ "$status" = 0 ]; then echo "mutants: PASS"; else echo "mutants: FAIL"; fi
exit "$status"

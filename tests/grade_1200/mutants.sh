#!/usr/bin/env bash
# Mutants of the 1.2 GHz grade's new logic
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
grade=$(cd "${1:-$root/rtl/grade_1200}" && pwd)
out=${2:-$root/build/grade_mutants}
jobs=${JOBS:-2}
rm -rf "$out"
mkdir -p "$out"

# name, file of the grade, text of the grade's RTL, text of the mutant (\n for a new line)
mutants=(
  "merge_and~slc_dp_prefix_add.v~assign gen[(level+1)*SPAN+position] = gen[level*SPAN+position] |~assign gen[(level+1)*SPAN+position] = gen[level*SPAN+position] &"
  "merge_no_propagate~slc_dp_prefix_add.v~(prop[level*SPAN+position] & gen[level*SPAN+position-(1<<level)]);~(gen[level*SPAN+position-(1<<level)]);"
  "propagate_or~slc_dp_prefix_add.v~assign prop[(level+1)*SPAN+position] = prop[level*SPAN+position] &~assign prop[(level+1)*SPAN+position] = prop[level*SPAN+position] |"
  "merge_skips_carry_in~slc_dp_prefix_add.v~if (position >= (1 << level)) begin : g_merge~if (position > (1 << level)) begin : g_merge"
  "one_level_short~slc_dp_prefix_add.v~localparam integer LEVELS = \$clog2(SPAN);~localparam integer LEVELS = \$clog2(SPAN) - 1;"
  "carry_out_below_top~slc_dp_prefix_add.v~assign carry_out = carries[WIDTH];~assign carry_out = carries[WIDTH-1];"
  "sum_i_carry_in~slc_cmac.v~.carry_in  (subtract),~.carry_in  (1'b0),"
  "sum_q_carry_in~slc_cmac.v~.carry_in  (subtract | negate),~.carry_in  (subtract),"
  "acc_carry_out_swapped~slc_dp_acc_add.v~.sum       (low_sum[32:0]),\n    .carry_out (low_sum[33])~.sum       ({low_sum[33], low_sum[31:0]}),\n    .carry_out (low_sum[32])"
  "round_carry_in~slc_dp_round.v~.carry_in  (shifted[0]),~.carry_in  (1'b0),"
)

# Run both unit tests on one copy of the grade's files; the status is 0 if
# both pass. Each test's log tells where it stopped.
run_copy() {
  local dir=$1
  local status=0
  GRADE_DIR="$dir/grade" OUT_DIR="$dir/prefix_add" bash "$root/tests/unit/prefix_add/run.sh" > "$dir/prefix_add.log" 2>&1 \
    || status=1
  GRADE_DIR="$dir/grade" BUILD_DIR="$dir/datapath" bash "$root/tests/unit/datapath/run.sh" > "$dir/datapath.log" 2>&1 \
    || status=1
  return "$status"
}
export -f run_copy
export root

# Say which test failed a copy, and at which step.
verdict() {
  local dir=$1
  local test
  local found=()
  for test in prefix_add datapath; do
    if grep -q '^PASS$' "$dir/$test.log"; then
      continue
    elif grep -q '^running with seed' "$dir/$test.log"; then
      found+=("$test: $(grep -m1 '^ERROR\|FAIL' "$dir/$test.log" | cut -c1-100)")
    elif grep -q '^building in' "$dir/$test.log"; then
      found+=("$test: build failed")
    else
      found+=("$test: lint failed")
    fi
  done
  local line=${found[0]:-nothing}
  for test in "${found[@]:1}"; do line="$line; $test"; done
  echo "$line"
}

# Make each copy and check that its change took.
names=(clean)
mkdir -p "$out/clean/grade"
cp "$grade"/*.v "$out/clean/grade/"
for entry in "${mutants[@]}"; do
  IFS='~' read -r name file before after <<< "$entry"
  mkdir -p "$out/$name/grade"
  cp "$grade"/*.v "$out/$name/grade/"
  python3 - "$out/$name/grade/$file" "$before" "$after" <<'EOF' || { echo "mutants: $name: text not found in $file"; exit 1; }
import sys
path, before, after = sys.argv[1:]
before = before.replace("\\n", "\n")
after = after.replace("\\n", "\n")
text = open(path).read()
if text.count(before) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(before, after))
EOF
  names+=("$name")
done
echo "mutants: ${#mutants[@]} mutants of the grade's logic and the clean copy, $jobs at a time"

# Run every copy; the clean one must pass and every mutant must fail.
printf '%s\n' "${names[@]}" | xargs -P "$jobs" -I{} bash -c 'run_copy "$0/{}"; echo $? > "$0/{}/status"; echo "mutants: {} done"' "$out"
status=0
for name in "${names[@]}"; do
  result=$(cat "$out/$name/status")
  if [ "$name" = clean ]; then
    if [ "$result" = 0 ]; then echo "mutants: clean copy passes"; else echo "mutants: clean copy FAILS: $(verdict "$out/clean")"; status=1; fi
  elif [ "$result" = 1 ]; then
    echo "mutants: $name caught by $(verdict "$out/$name")"
  else
    echo "mutants: $name NOT caught"
    status=1
  fi
done
if [ "$status" = 0 ]; then echo "mutants: PASS"; else echo "mutants: FAIL"; fi
exit "$status"

#!/usr/bin/env bash
# Lane register mutant check: lane_running stuck at 0 in the stopped term
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
out="${OUT_DIR:-$root/build/unit_mutant90}"
original="$root/rtl/slc_lane_regs.v"
mutant="$out/rtl/slc_lane_regs.v"
pattern='^ *wire +stopped = ~run_command & ~lane_running & ~busy;'

rm -rf "$out/rtl" "$out/mutant" "$out/clean" "$out/mutant.log" "$out/clean.log"
mkdir -p "$out/rtl"

# find the one line that the mutant changes
matches=$(grep -cE "$pattern" "$original" || true)
if [ "$matches" != 1 ]; then
  echo "mutant check: FAIL ($matches lines of $original match the stopped term, 1 expected)"
  exit 1
fi
line=$(grep -nE "$pattern" "$original" | cut -d: -f1)
echo "mutate: $original:$line, ~lane_running -> ~1'b0"

# apply the mutation on that line only
sed "${line}s/~lane_running/~1'b0/" "$original" > "$mutant"
changed=$(diff "$original" "$mutant" | grep -c '^>' || true)
if [ "$changed" != 1 ] || ! sed -n "${line}p" "$mutant" | grep -qF "~run_command & ~1'b0 & ~busy"; then
  echo "mutant check: FAIL (the copy differs on $changed lines, 1 expected)"
  exit 1
fi
diff "$original" "$mutant" || true

# The mutant must build and run, then fail its checks. A build or lint error does not count as caught.
echo "run on the mutant"
set +e
LANE_REGS="$mutant" SIM_DIR="$out/mutant" bash "$here/run.sh" > "$out/mutant.log" 2>&1
mutant_status=$?
set -e
mutant_summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/mutant.log" || true)
mutant_failures=$(grep -c '^FAIL at' "$out/mutant.log" || true)
echo "mutant: exit $mutant_status, ${mutant_summary:-no summary}"
grep '^FAIL at' "$out/mutant.log" | head -5 || true

echo "run on the clean RTL"
set +e
SIM_DIR="$out/clean" bash "$here/run.sh" > "$out/clean.log" 2>&1
clean_status=$?
set -e
clean_summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/clean.log" || true)
echo "clean: exit $clean_status, ${clean_summary:-no summary}"

# report
if [ "$mutant_status" -eq 0 ] || [ -z "$mutant_summary" ] || [ "$mutant_failures" -eq 0 ]; then
  echo "mutant check: FAIL (mutant not caught, see $out/mutant.log)"
  exit 1
fi
if [ "$clean_status" -ne 0 ] || ! grep -q '^PASS$' "$out/clean.log"; then
  echo "mutant check: FAIL (clean RTL does not pass, see $out/clean.log)"
  exit 1
fi
echo "mutant check: PASS (mutant caught by $mutant_failures checks, clean RTL passes)"

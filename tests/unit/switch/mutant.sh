#!/usr/bin/env bash
# Switch mutant check: the start-of-frame bit of source 1 inverted in egress 1's discard term
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
out="${OUT_DIR:-$root/build/switch_mutant}"
original="$root/rtl/slc_switch.v"
pattern='\(discard\[e\] & ~source_data\[34\*p \+ 33\]\)'

rm -rf "$out/rtl" "$out/mutant" "$out/clean" "$out/mutant.log" "$out/clean.log"
mkdir -p "$out/rtl"
cp "$root/rtl/slc_skid.v" "$root/rtl/slc_switch_stage.v" "$root/rtl/slc_switch_egress.v" "$out/rtl/"

# find the one line that the mutant changes
matches=$(grep -cE "$pattern" "$original" || true)
if [ "$matches" != 1 ]; then
  echo "mutant check: FAIL ($matches lines of $original match the discard term, 1 expected)"
  exit 1
fi
line=$(grep -nE "$pattern" "$original" | cut -d: -f1)
echo "mutate: $original:$line, tuser of source 1 inverted in the discard term of egress 1"

# apply the mutation on that line only
sed "${line}s/~source_data\[34\*p + 33\]/((p == 1 \&\& e == 1) ? source_data[34*p + 33] : ~source_data[34*p + 33])/" \
  "$original" > "$out/rtl/slc_switch.v"
changed=$(diff "$original" "$out/rtl/slc_switch.v" | grep -c '^>' || true)
if [ "$changed" != 1 ]; then
  echo "mutant check: FAIL (the copy differs on $changed lines, 1 expected)"
  exit 1
fi
diff "$original" "$out/rtl/slc_switch.v" || true

# The mutant must build and run, then fail its checks with each seed. A
# build error does not count as caught. The random traffic reaches a
# discarding egress fed by its own lane with seeds 1, 3, 4, 5, 7 and 8 of
# the first eight, not with 2 and 6.
for seed in 1 3 4; do
  echo "run on the mutant, seed $seed"
  set +e
  RTL_DIR="$out/rtl" SCRATCH="$out/mutant$seed" bash "$here/run.sh" "$seed" > "$out/mutant$seed.log" 2>&1
  mutant_status=$?
  set -e
  errors=$(grep -c '^ERROR' "$out/mutant$seed/unit/run.log" 2>/dev/null || true)
  echo "mutant, seed $seed: exit $mutant_status, ${errors:-0} errors"
  grep -m 3 '^ERROR' "$out/mutant$seed/unit/run.log" || true
  if [ "$mutant_status" -eq 0 ] || [ "${errors:-0}" -eq 0 ]; then
    echo "mutant check: FAIL (mutant not caught with seed $seed, see $out/mutant$seed.log)"
    exit 1
  fi
done

echo "run on the clean RTL"
set +e
SCRATCH="$out/clean" bash "$here/run.sh" 1 > "$out/clean.log" 2>&1
clean_status=$?
set -e
if [ "$clean_status" -ne 0 ] || ! grep -q '^PASS$' "$out/clean/unit/run.log"; then
  echo "mutant check: FAIL (clean RTL does not pass, see $out/clean.log)"
  exit 1
fi
echo "mutant check: PASS (mutant caught with seeds 1, 3 and 4, clean RTL passes)"

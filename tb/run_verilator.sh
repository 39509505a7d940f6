#!/bin/bash
# Cluster testbench runs

set -u
cd "$(dirname "$0")/.."

# Take the scratch folder and the compile jobs from the environment if set.
scratch=${SCRATCH:-build/bench}
threads=${THREADS:-2}
mkdir -p "$scratch"

# Run the given plusargs entries, or every run that sign-off runs and the directed random AG_BASE run.
runs=("+test=workload" "+test=latency" "+test=resets +reset=core" "+test=resets +reset=apb" "+test=resets +reset=both"
      "+test=frames" "+test=simd_backpressure" "+test=simd_group" "+test=apb" "+test=stream_random" "+test=routes"
      "+test=alu" "+test=random_programs +ag_base=random +seed=142")
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# Take the memory wrappers from BENCH_MEMORIES when it is set, to run the
# same checks on the original 256 x 64 memories.
files=tb/bench.f
if [ -n "${BENCH_MEMORIES:-}" ]; then
  files="$scratch/bench.f"
  sed "s|^rtl/slc_ucode_mem.v|$BENCH_MEMORIES/slc_ucode_mem.v|; s|^rtl/slc_sbuf_mem.v|$BENCH_MEMORIES/slc_sbuf_mem.v|" tb/bench.f > "$files"
  echo "memories from $BENCH_MEMORIES"
fi

# Add the files in BENCH_EXTRA, such as the lane port monitor, which sign-off's bench does not have.
if [ -n "${BENCH_EXTRA:-}" ]; then
  cp "$files" "$scratch/bench_extra.f"
  for extra in $BENCH_EXTRA; do
    echo "$extra" >> "$scratch/bench_extra.f"
  done
  files="$scratch/bench_extra.f"
  echo "extra bench files: $BENCH_EXTRA"
fi

# Build once, with the options that sign-off uses.
echo "building the bench in $scratch"
rm -rf "$scratch/obj"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      --x-initial unique --x-assign unique -j "$threads" -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1 \
      --Mdir "$scratch/obj" --top-module slc_tb -o bench \
      -f "$files" > "$scratch/build.log" 2>&1; then
  grep -m 5 "%Error" "$scratch/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Run each entry with the core clock period appended last.
passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/+test=//; s/ +reset=/_/; s/ +ag_base=/_base_/; s/ +seed=/_seed/')
  log="$scratch/$name.log"
  start=$(date +%s%N)
  timeout 300 "$scratch/obj/bench" +verilator+seed+1 $run +period_ns=1 > "$log" 2>&1
  milliseconds=$((($(date +%s%N) - start) / 1000000))
  verdict=$(grep -v '^- ' "$log" | grep -v '^FIGURE ' | tail -n 1)
  echo "== $name ($milliseconds ms)"
  grep '^FIGURE ' "$log"
  grep -m 5 '^ERROR\|^MODEL ERROR' "$log"
  grep -v '^- ' "$log" | tail -n 2
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

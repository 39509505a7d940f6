#!/usr/bin/env bash
# Mutants of the low-power units' clock enables
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
overlay=$(cd "${1:-$root/rtl/lp}" && pwd)
out=${2:-$root/build/lp_tests/mutants}
jobs=${JOBS:-2}
make_command=${MAKE:-make}
rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)

# name, file of the overlay, text of the low-power RTL, text of the mutant
# (\n for a new line). Each of these must make a lockstep bench fail.
faults=(
  "rows_i_off~slc_cmac.v~(is_product),\n    .test_enable (scan_en),\n    .gclk        (clk_rows_i)~(1'b0),\n    .test_enable (scan_en),\n    .gclk        (clk_rows_i)"
  "rows_q_off~slc_cmac.v~(is_product),\n    .test_enable (scan_en),\n    .gclk        (clk_rows_q)~(1'b0),\n    .test_enable (scan_en),\n    .gclk        (clk_rows_q)"
  "rows_i_inverted~slc_cmac.v~(is_product),\n    .test_enable (scan_en),\n    .gclk        (clk_rows_i)~(!is_product),\n    .test_enable (scan_en),\n    .gclk        (clk_rows_i)"
  "rows_q_on_sums~slc_cmac.v~(is_product),\n    .test_enable (scan_en),\n    .gclk        (clk_rows_q)~(arith_q),\n    .test_enable (scan_en),\n    .gclk        (clk_rows_q)"
  "sums_off~slc_cmac.v~.enable      (arith_q),~.enable      (1'b0),"
  "sums_inverted~slc_cmac.v~.enable      (arith_q),~.enable      (!arith_q),"
  "sums_without_conj~slc_cmac.v~.enable      (arith_q),~.enable      (arith_i),"
  "m3_off~slc_cmac.v~(m2_live | m3_live)~(1'b0)"
  "m3_inverted~slc_cmac.v~(m2_live | m3_live)~(!(m2_live | m3_live))"
  "m3_without_m2_live~slc_cmac.v~(m2_live | m3_live)~(m3_live)"
  "m3_without_m3_live~slc_cmac.v~(m2_live | m3_live)~(m2_live)"
  "ac_off~slc_cmac.v~(m3_live | ac_live)~(1'b0)"
  "ac_inverted~slc_cmac.v~(m3_live | ac_live)~(!(m3_live | ac_live))"
  "ac_without_m3_live~slc_cmac.v~(m3_live | ac_live)~(ac_live)"
  "ac_without_ac_live~slc_cmac.v~(m3_live | ac_live)~(m3_live)"
  "wb_off~slc_cmac.v~(ac_live | wb_live)~(1'b0)"
  "wb_inverted~slc_cmac.v~(ac_live | wb_live)~(!(ac_live | wb_live))"
  "wb_without_ac_live~slc_cmac.v~(ac_live | wb_live)~(wb_live)"
  "wb_without_wb_live~slc_cmac.v~(ac_live | wb_live)~(ac_live)"
  "live_clear_in_reset~slc_cmac.v~m2_live <= 1'b1;\n      m3_live <= 1'b1;\n      ac_live <= 1'b1;\n      wb_live <= 1'b1;~m2_live <= 1'b0;\n      m3_live <= 1'b0;\n      ac_live <= 1'b0;\n      wb_live <= 1'b0;"
  "m2_live_clear_in_reset~slc_cmac.v~m2_live <= 1'b1;~m2_live <= 1'b0;"
  "wb_live_clear_in_reset~slc_cmac.v~wb_live <= 1'b1;~wb_live <= 1'b0;"
  "live_on_products~slc_cmac.v~m2_live <= (opcode != 4'd0);~m2_live <= is_product;"
  "chain_cut_m3~slc_cmac.v~m3_live <= m2_live;~m3_live <= 1'b0;"
  "chain_cut_ac~slc_cmac.v~ac_live <= m3_live;~ac_live <= 1'b0;"
  "chain_cut_wb~slc_cmac.v~wb_live <= ac_live;~wb_live <= 1'b0;"
  "chain_skips_m3~slc_cmac.v~ac_live <= m3_live;~ac_live <= m2_live;"
  "acc_off~slc_cmac.v~(!rst_n || (ac_writes_acc && ac_acc_select == INDEX))~(1'b0)"
  "acc_inverted~slc_cmac.v~(!rst_n || (ac_writes_acc && ac_acc_select == INDEX))~(!(!rst_n || (ac_writes_acc && ac_acc_select == INDEX)))"
  "acc_without_reset~slc_cmac.v~(!rst_n || (ac_writes_acc && ac_acc_select == INDEX))~(ac_writes_acc && ac_acc_select == INDEX)"
  "acc_reset_only~slc_cmac.v~(!rst_n || (ac_writes_acc && ac_acc_select == INDEX))~(!rst_n)"
  "acc_select_of_m3~slc_cmac.v~(!rst_n || (ac_writes_acc && ac_acc_select == INDEX))~(!rst_n || (ac_writes_acc && m3_acc_select == INDEX))"
  "acc_write_of_m3~slc_cmac.v~(!rst_n || (ac_writes_acc && ac_acc_select == INDEX))~(!rst_n || (m3_writes_acc && ac_acc_select == INDEX))"
  "m1_off~slc_datapath.v~.enable      (rd_opcode != 4'd0),~.enable      (1'b0),"
  "m1_inverted~slc_datapath.v~.enable      (rd_opcode != 4'd0),~.enable      (rd_opcode == 4'd0),"
  "m1_on_ex0~slc_datapath.v~.enable      (rd_opcode != 4'd0),~.enable      (ex0_valid),"
  "m1_on_kernel_reads~slc_datapath.v~.enable      (rd_opcode != 4'd0),~.enable      (rd_kernel_read),"
  "sbuf_lo_off~slc_sbuf_mem.v~.enable      (ce_lo),~.enable      (1'b0),"
  "sbuf_hi_off~slc_sbuf_mem.v~.enable      (ce_hi),~.enable      (1'b0),"
  "sbuf_lo_on_hi~slc_sbuf_mem.v~.enable      (ce_lo),~.enable      (ce_hi),"
  "sbuf_hi_on_lo~slc_sbuf_mem.v~.enable      (ce_hi),~.enable      (ce_lo),"
  "sbuf_lo_inverted~slc_sbuf_mem.v~.enable      (ce_lo),~.enable      (~ce_lo),"
  "sbuf_lo_writes_only~slc_sbuf_mem.v~.enable      (ce_lo),~.enable      (ce_lo & we),"
  "ucode_off~slc_ucode_mem.v~.enable      (ce),~.enable      (1'b0),"
  "ucode_inverted~slc_ucode_mem.v~.enable      (ce),~.enable      (~ce),"
  "ucode_writes_only~slc_ucode_mem.v~.enable      (ce),~.enable      (ce & we),"
)

# Enables stuck open: each clock runs as in the base, which changes power
# only, so the benches must pass on every one.
open_gates=(
  "open_rows_i~slc_cmac.v~(is_product),\n    .test_enable (scan_en),\n    .gclk        (clk_rows_i)~(1'b1),\n    .test_enable (scan_en),\n    .gclk        (clk_rows_i)"
  "open_rows_q~slc_cmac.v~(is_product),\n    .test_enable (scan_en),\n    .gclk        (clk_rows_q)~(1'b1),\n    .test_enable (scan_en),\n    .gclk        (clk_rows_q)"
  "open_sums~slc_cmac.v~.enable      (arith_q),~.enable      (1'b1),"
  "open_m3~slc_cmac.v~(m2_live | m3_live)~(1'b1)"
  "open_ac~slc_cmac.v~(m3_live | ac_live)~(1'b1)"
  "open_wb~slc_cmac.v~(ac_live | wb_live)~(1'b1)"
  "live_always_set~slc_cmac.v~m2_live <= (opcode != 4'd0);~m2_live <= 1'b1;"
  "open_acc~slc_cmac.v~(!rst_n || (ac_writes_acc && ac_acc_select == INDEX))~(1'b1)"
  "open_acc_on_any_write~slc_cmac.v~(!rst_n || (ac_writes_acc && ac_acc_select == INDEX))~(!rst_n || ac_writes_acc)"
  "open_cmac_test_enable~slc_datapath.v~.scan_en         (scan_en),~.scan_en         (1'b1),"
  "open_m1~slc_datapath.v~.enable      (rd_opcode != 4'd0),~.enable      (1'b1),"
  "open_sbuf_lo~slc_sbuf_mem.v~.enable      (ce_lo),~.enable      (1'b1),"
  "open_sbuf_hi~slc_sbuf_mem.v~.enable      (ce_hi),~.enable      (1'b1),"
  "open_sbuf_on_both_banks~slc_sbuf_mem.v~.enable      (ce_lo),~.enable      (ce),"
  "open_sbuf0_test_enable~slc_stream_port.v~slc_sbuf_mem u_sbuf0 (\n    .clk   (clk),\n    .scan_en (scan_en),~slc_sbuf_mem u_sbuf0 (\n    .clk   (clk),\n    .scan_en (1'b1),"
  "open_ucode~slc_ucode_mem.v~.enable      (ce),~.enable      (1'b1),"
  "open_ucode_test_enable~slc_lane.v~.scan_en (scan_en),~.scan_en (1'b1),"
)

# Make a copy of the overlay with one change, checking that it took.
make_copy() {
  local name=$1 file=$2 before=$3 after=$4
  mkdir -p "$out/$name/overlay"
  cp "$overlay"/*.v "$out/$name/overlay/"
  python3 - "$out/$name/overlay/$file" "$before" "$after" <<'EOF' || { echo "mutants: $name: text not found once in $file"; exit 1; }
import sys
path, before, after = sys.argv[1:]
before = before.replace("\\n", "\n")
after = after.replace("\\n", "\n")
text = open(path).read()
if text.count(before) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(before, after))
EOF
}

names=(clean)
mkdir -p "$out/clean/overlay"
cp "$overlay"/*.v "$out/clean/overlay/"
for entry in "${faults[@]}" "${open_gates[@]}"; do
  IFS='~' read -r name file before after <<< "$entry"
  make_copy "$name" "$file" "$before" "$after"
  names+=("$name")
done
echo "mutants: ${#faults[@]} faults, ${#open_gates[@]} enables stuck open and the clean copy, $jobs at a time"

# Run both RTL lockstep benches on one copy; the status is that of lp-unit.
run_copy() {
  local dir=$1
  cd "$root" && $make_command --no-print-directory lp-unit LP_OVERLAY="$dir/overlay" LP_UNIT_DIR="$dir" \
    > "$dir/unit.log" 2>&1
}
export -f run_copy
export root make_command

printf '%s\n' "${names[@]}" | xargs -P "$jobs" -I{} bash -c 'run_copy "$0/{}"; echo $? > "$0/{}/status"; echo "mutants: {} done"' "$out"

# Name the bench that failed a copy and its first mismatch.
verdict() {
  local dir=$1 bench line found=""
  for bench in datapath lane; do
    line=$(grep -m1 "^error:" "$dir/$bench.log" 2>/dev/null | cut -c1-150)
    if [ -n "$line" ]; then
      found="${found:+$found; }$line"
    elif [ -f "$dir/$bench.log" ] && ! grep -q ": PASS$" "$dir/$bench.log"; then
      found="${found:+$found; }$bench bench did not finish: $(tail -1 "$dir/$bench.log" | cut -c1-100)"
    fi
  done
  echo "${found:-no bench failed}"
}

status=0
caught=0
passed_open=0
for name in "${names[@]}"; do
  result=$(cat "$out/$name/status" 2>/dev/null || echo missing)
  kind=fault
  for entry in "${open_gates[@]}"; do
    [ "${entry%%~*}" = "$name" ] && kind=open
  done
  if [ "$name" = clean ]; then
    if [ "$result" = 0 ]; then echo "mutants: clean copy passes"; else echo "mutants: clean copy FAILS: $(verdict "$out/clean")"; status=1; fi
  elif [ "$kind" = open ]; then
    if [ "$result" = 0 ]; then
      echo "mutants: $name passes, power only"
      passed_open=$((passed_open + 1))
    else
      echo "mutants: $name FAILS, though it changes power only: $(verdict "$out/$name")"
      status=1
    fi
  elif [ "$result" != 0 ] && grep -q "^error: lockstep" "$out/$name"/*.log; then
    echo "mutants: $name caught: $(verdict "$out/$name")"
    caught=$((caught + 1))
  else
    echo "mutants: $name NOT caught (status $result)"
    status=1
  fi
done
echo "mutants: ${caught} of ${#faults[@]} faults caught, ${passed_open} of ${#open_gates[@]} open enables pass"
if [ "$status" = 0 ]; then echo "mutants: PASS"; else echo "mutants: FAIL"; fi
exit "$status"

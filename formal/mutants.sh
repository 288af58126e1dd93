#!/bin/sh
# Usage: formal/mutants.sh [build folder] [jobs], from the repository root.
set -eu

out=$(realpath -m "${1:-build/formal/mutants}")
jobs=${2:-3}
mkdir -p "$out"
rm -rf "$out"/*.sby "$out"/runs.txt "$out"/src "$out"/bad_*

# EDITED COPIES
# Each edit must change its file, so an edit that no longer matches the RTL stops the script.
edit() {
  source=$1
  target=$2
  shift 2
  mkdir -p "$(dirname "$target")"
  sed "$@" "$source" > "$target"
  if cmp -s "$source" "$target"; then
    echo "mutants: an edit of $source matches nothing"
    exit 1
  fi
}

rename_decoder='s/^module dfu_secded_decoder #(/module dfu_secded_decoder_mutant #(/'
mutant_decoder='s/assign corrected\[i\] = data\[i\] ^ (parity_error & (syndrome == column(i)));/assign corrected[i] = data[i] ^ (((i == 16) ? 1'"'"'b1 : parity_error) \& (syndrome == column(i)));/'
rename_plan='s/^module dfu_mul_plan (/module dfu_mul_plan_mutant (/'
mutant_plan="s/end else if (largest_shift > 13'sd34) begin/end else if (\$signed({largest_shift[12:6], 1'b0, largest_shift[4:0]}) > 13'sd34) begin/"
twin='s/^module dfu_datapath #(/module dfu_datapath_twin #(/
s/^  input  logic \[63:0\]    s2_b,$/&\n  input  logic [63:0]    shared_multiplicand,\n  input  logic [63:0]    shared_multiplier,/
s/^    \.multiplicand (decode_x_coefficient),$/    .multiplicand (shared_multiplicand),/
s/^    \.multiplier   (decode_y_coefficient),$/    .multiplier   (shared_multiplier),/'

edit rtl/dfu_secded_decoder.sv "$out/src/dfu_secded_decoder_mutant.sv" -e "$rename_decoder" -e "$mutant_decoder"
edit rtl/dfu_issue.sv "$out/src/dfu_issue_mutant.sv" \
  -e 's/^module dfu_issue (/module dfu_issue_mutant (/' -e 's/^  dfu_secded_decoder #(/  dfu_secded_decoder_mutant #(/'
edit rtl/dfu_mul_plan.sv "$out/src/dfu_mul_plan_mutant.sv" -e "$rename_plan" -e "$mutant_plan"
edit rtl/dfu_datapath.sv "$out/src/dfu_datapath_twin.sv" -e "$twin"
edit rtl/dfu_checker.sv "$out/src/dfu_checker_mutant.sv" -e 's/^module dfu_checker (/module dfu_checker_mutant (/' \
  -e 's/^    \.en      (config_pulse | rst),$/    .en      (~config_pulse | rst),/'
edit rtl/dfu_datapath.sv "$out/src/dfu_datapath_twin_mutant.sv" -e "$twin" \
  -e 's/^  dfu_mul_plan u_plan (/  dfu_mul_plan_mutant u_plan (/'

# BAD INPUTS
# Each damaged copy must give a counterexample in the named task.
edit "$out/src/dfu_secded_decoder_mutant.sv" "$out/bad_tag/dfu_secded_decoder_mutant.sv" -e 's/(i == 16)/(i == 21)/'
edit rtl/dfu_dp_encode.sv "$out/bad_encode/dfu_dp_encode.sv" \
  -e '/end else if (!arithmetic) begin/{n;s/result = 64'"'"'h0;/result = coefficient;/;}'
edit "$out/src/dfu_mul_plan_mutant.sv" "$out/bad_bit6/dfu_mul_plan_mutant.sv" \
  -e "s/largest_shift\[12:6\], 1'b0, largest_shift\[4:0\]/largest_shift[12:7], 1'b0, largest_shift[5:0]/"
edit rtl/dfu_mul_window.sv "$out/bad_window/dfu_mul_window.sv" -e "s/end else if (shift >= 6'd34) begin/end else if (shift == 6'd34) begin/"
edit rtl/dfu_mul.sv "$out/bad_operand/dfu_mul.sv" -e 's/^    \.en      (start),$/    .en      (start | busy),/'
edit "$out/src/dfu_checker_mutant.sv" "$out/bad_commit/dfu_checker_mutant.sv" \
  -e 's/(~config_pulse | rst)/(config_commit | rst)/' \
  -e 's/buffer_inject_bit0 <= inject_bit0;/buffer_inject_bit0 <= a_result[CFG_MBIT0 +: 7];/' \
  -e 's/buffer_inject_bit1 <= inject_bit1;/buffer_inject_bit1 <= a_result[CFG_MBIT1 +: 7];/' \
  -e 's/buffer_inject_double <= inject_double;/buffer_inject_double <= a_result[CFG_MDOUBLE];/'

# CONFIGURATIONS
# A bad input takes the mutant copies and one damaged file in place of its original.
sed "s#^\(.*\)mutants/#\1$out/src/#" formal/mutants.sby > "$out/mutants.sby"
for bad in tag bit6 commit; do
  cp -n "$out"/src/*.sv "$out/bad_$bad/"
  sed "s#^\(.*\)mutants/#\1$out/bad_$bad/#" formal/mutants.sby > "$out/bad_$bad.sby"
done
for bad in encode:dfu_dp_encode window:dfu_mul_window operand:dfu_mul; do
  name=${bad%%:*}
  file=${bad#*:}.sv
  sed "s#rtl/$file\$#$out/bad_$name/$file#" "$out/mutants.sby" > "$out/bad_$name.sby"
  if cmp -s "$out/mutants.sby" "$out/bad_$name.sby"; then
    echo "mutants: no configuration line reads $file"
    exit 1
  fi
done

# RUNS
# Each line gives the expected status, the configuration and the task.
cat > "$out/runs.txt" <<EOF
PASS mutants issue
PASS mutants datapath_nop
PASS mutants datapath_plan
PASS mutants mul_start
PASS mutants checker_held
FAIL mutants checker_free
FAIL bad_tag issue
FAIL bad_encode datapath_nop
FAIL bad_bit6 datapath_plan
FAIL bad_window datapath_plan
FAIL bad_operand mul_start
FAIL bad_commit checker_held
EOF

rm -f "$out/results.txt"
export out
xargs -P "$jobs" -L 1 sh -c '
  timeout 3600 sby -f -d "$out/$1_$2" "$out/$1.sby" "$2" > "$out/$1_$2.log" 2>&1 || true
  status=$(cut -d" " -f1 "$out/$1_$2/status" 2>/dev/null || echo NONE)
  seconds=$(cut -d" " -f3 "$out/$1_$2/status" 2>/dev/null || echo 0)
  echo "$0 $1 $2 $status $seconds" >> "$out/results.txt"
' < "$out/runs.txt"

# SUMMARY
# A run that ended in ERROR, UNKNOWN or a timeout counts as a miss, whatever was expected.
failures=0
while read -r expected config task status seconds; do
  if [ "$status" = "$expected" ]; then
    echo "ok   $config $task: $status ($seconds s)"
  else
    echo "MISS $config $task: $status, expected $expected"
    failures=$((failures + 1))
  fi
done < "$out/results.txt"
if [ "$(wc -l < "$out/results.txt")" -ne "$(wc -l < "$out/runs.txt")" ]; then
  echo "mutants: some runs left no result"
  failures=$((failures + 1))
fi
[ "$failures" -eq 0 ] && echo "mutants: every proof passed and every bad input failed"
exit "$failures"

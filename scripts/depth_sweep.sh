#!/bin/bash
# workload and line-rate bench runs with the staging buffer at every depth 1 to 4
set -uo pipefail

work=${DEPTH_SWEEP_WORK:-build/depth-sweep}
depths="1 2 3 4"
pair_limit=100
build_timeout=1200
run_timeout=300
build_jobs=4
parallel=2

# a case may tighten the limits or narrow the depths
if [ -n "${DEPTH_SWEEP_CASE:-}" ]; then
  echo "case: $(basename "$DEPTH_SWEEP_CASE")"
  source "$DEPTH_SWEEP_CASE" || { echo "FAIL case: cannot read $DEPTH_SWEEP_CASE"; exit 1; }
fi

# bench log parsers, shared by the sweep and its self-test; each sets problem when it fails
bench_verdict() {
  local log=$1
  [ -s "$log" ] || { problem="no log"; return 1; }
  if grep -q '^BENCH FAIL' "$log"; then
    problem=$(grep -m 1 '^BENCH FAIL' "$log")
    return 1
  fi
  grep -v '^- ' "$log" | tail -n 1 | grep -q '^BENCH PASS$' || { problem="no BENCH PASS at the end"; return 1; }
}

parse_workload() {
  local log=$1
  local figures
  figures=$(sed -n 's/^FIGURE pair_cycles \([0-9][0-9]*\)$/\1/p' "$log" 2>/dev/null)
  pair_cycles=-
  [ "$(printf '%s\n' "$figures" | grep -c .)" -eq 1 ] && pair_cycles=$figures
  bench_verdict "$log" || { problem="workload: $problem"; return 1; }
  [ "$pair_cycles" != - ] || { problem="workload: no pair_cycles figure"; return 1; }
  if [ "$pair_cycles" -gt "$pair_limit" ]; then
    problem="workload: pair_cycles $pair_cycles over the limit $pair_limit"
    return 1
  fi
}

# ingress rate is beats over beats plus stall cycles of the three watched sources
parse_rate() {
  local log=$1
  local sources
  local egress
  ingress_rate=-
  egress_idle=-
  sources=$(sed -n 's/^rate: source [0-2]\( odd sizes\)\{0,1\}, \([0-9][0-9]*\) beats, \([0-9][0-9]*\) stalls$/\2 \3/p' "$log" 2>/dev/null)
  egress=$(sed -n 's/^rate: egress6 \([0-9][0-9]*\) beats in \([0-9][0-9]*\) cycles$/\1 \2/p' "$log" 2>/dev/null)
  if [ "$(printf '%s\n' "$sources" | grep -c .)" -eq 3 ]; then
    read -r ingress_beats ingress_stalls < <(printf '%s\n' "$sources" | awk '{b += $1; s += $2} END {print b, s}')
    [ "$ingress_beats" -gt 0 ] && ingress_rate=$(awk -v b="$ingress_beats" -v s="$ingress_stalls" 'BEGIN {printf "%.1f", 100 * b / (b + s)}')
  fi
  [ "$(printf '%s\n' "$egress" | grep -c .)" -eq 1 ] && egress_idle=$(echo "$egress" | awk '{print $2 - $1}')
  bench_verdict "$log" || { problem="rate: $problem"; return 1; }
  [ "$ingress_rate" != - ] || { problem="rate: ingress lines missing or unparsed"; return 1; }
  [ "$egress_idle" != - ] || { problem="rate: egress6 line missing or unparsed"; return 1; }
}

if [ "${1:-}" = "--parse" ]; then
  if [ $# -ne 3 ] || { [ "$2" != workload ] && [ "$2" != rate ]; }; then
    echo "usage: $0 --parse workload|rate LOG"
    exit 2
  fi
  parse_"$2" "$3" || { echo "FAIL $problem"; exit 1; }
  if [ "$2" = workload ]; then
    echo "pair_cycles $pair_cycles"
  else
    echo "ingress rate $ingress_rate%, egress6 idle $egress_idle cycles"
  fi
  exit 0
fi

rtl=$(python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))") || exit 1
models="tb/models/ICGx2_ASAP7_75t_L.sv tb/models/fakeram7_64x256.sv"
mkdir -p "$work"

# The bench takes no parameter, so each depth builds from a copy whose p2pr instance carries the override.
# The copy also prints the staging buffer's row count, to show that the override reached it.
build() {
  local depth=$1
  local dir=$work/depth$depth
  local command
  local key
  mkdir -p "$dir"
  sed -e "s/^  p2pr dut (\$/  p2pr #(.STAGE_DEPTH($depth)) dut (/" \
      -e 's/^endmodule$/  initial $display("FIGURE stage_rows %0d", dut.g_port[0].u_staging_buffer.ROWS);\n\nendmodule/' \
      tb/p2pr_tb.sv > "$dir/p2pr_tb.sv"
  if [ "$(grep -c "p2pr #(.STAGE_DEPTH($depth)) dut (" "$dir/p2pr_tb.sv")" -ne 1 ] ||
     [ "$(grep -c 'FIGURE stage_rows' "$dir/p2pr_tb.sv")" -ne 1 ]; then
    echo "the bench copy for depth $depth did not take the override" > "$dir/build.log"
    return 1
  fi

  # The bench's own width and zero-delay warnings are waived, since the RTL is linted with -Wall on its own.
  command="verilator --binary --timing -j $build_jobs -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-ZERODLY --timescale 1ns/1ps"
  command="$command --top-module p2pr_tb -Mdir $dir/obj -o p2pr_tb $rtl $models $dir/p2pr_tb.sv"

  # rebuild only when a source or the command changes
  key=$( (cat $rtl $models "$dir/p2pr_tb.sv"; echo "$command"; verilator --version) | sha256sum | cut -d' ' -f1)
  if [ -x "$dir/obj/p2pr_tb" ] && [ "$(cat "$dir/build.key" 2>/dev/null)" = "$key" ]; then
    return 0
  fi
  rm -rf "$dir/obj" "$dir/build.key"
  timeout "$build_timeout" $command > "$dir/build.log" 2>&1 || return 1
  echo "$key" > "$dir/build.key"
}

sweep_one() {
  local depth=$1
  local dir=$work/depth$depth
  local start
  start=$(date +%s)
  rm -f "$dir"/workload.* "$dir"/rate.* "$dir/seconds"
  if build "$depth"; then
    for test in workload rate; do
      (cd "$dir" && timeout "$run_timeout" ./obj/p2pr_tb +test=$test +period_ns=1.25 > $test.log 2>&1)
      echo $? > "$dir/$test.status"
    done
  fi
  echo $(( $(date +%s) - start )) > "$dir/seconds"
}

# two depths at a time, four build jobs each
running=0
for depth in $depths; do
  if [ "$running" -ge "$parallel" ]; then
    wait -n
    running=$((running - 1))
  fi
  sweep_one "$depth" &
  running=$((running + 1))
done
wait

failed=0
printf '%-6s %-5s %-12s %-14s %-13s %-8s %s\n' depth rows pair_cycles ingress_rate_% egress6_idle seconds result
for depth in $depths; do
  dir=$work/depth$depth
  problems=()
  pair_cycles=-
  ingress_rate=-
  egress_idle=-
  rows=-
  if [ ! -f "$dir/workload.status" ]; then
    problems+=("build failed, see $dir/build.log")
  else
    rows=$(sed -n 's/^FIGURE stage_rows \([0-9][0-9]*\)$/\1/p' "$dir/workload.log")
    [ "$rows" = $((18 * depth + 6)) ] || problems+=("the staging buffer has '$rows' rows, expected $((18 * depth + 6))")
    for test in workload rate; do
      status=$(cat "$dir/$test.status")
      [ "$status" = 0 ] || problems+=("$test: exit status $status, see $dir/$test.log")
      parse_$test "$dir/$test.log" || problems+=("$problem")
    done
  fi
  result=pass
  [ ${#problems[@]} -eq 0 ] || result=fail
  printf '%-6s %-5s %-12s %-14s %-13s %-8s %s\n' "$depth" "$rows" "$pair_cycles" "$ingress_rate" "$egress_idle" \
    "$(cat "$dir/seconds" 2>/dev/null)" "$result"
  for problem in "${problems[@]}"; do
    echo "FAIL depth $depth: $problem"
  done
  [ ${#problems[@]} -eq 0 ] || failed=$((failed + 1))
done

count=$(echo $depths | wc -w)
echo "depth sweep: $((count - failed)) passed, $failed failed"
[ "$count" -gt 0 ] && [ "$failed" -eq 0 ]

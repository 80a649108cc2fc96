#!/bin/bash
# the depth sweep must fail on a limit no design meets and on a log without its figure
set -uo pipefail

work=build/depth-sweep
mkdir -p "$work"

expect_of() {
  sed -n 's/^# expect: //p' "$1"
}

# limit case
case=tests/cases/depth_sweep_limit.env
expect=$(expect_of "$case")
[ -n "$expect" ] || { echo "$case: no '# expect:' line"; exit 1; }
if DEPTH_SWEEP_CASE=$case scripts/depth_sweep.sh > "$work/selftest_limit.log" 2>&1; then
  echo "depth_sweep_limit: sweep passed a limit of 21 cycles"
  exit 1
fi
grep -q "^FAIL depth .*$expect" "$work/selftest_limit.log" || {
  echo "depth_sweep_limit: failed, but not on $expect"
  tail -n 5 "$work/selftest_limit.log"
  exit 1
}
echo "depth_sweep_limit: failed on $expect as expected"

# missing figure, from the log the limit case left
case=tests/cases/depth_sweep_figure_missing.sed
expect=$(expect_of "$case")
[ -n "$expect" ] || { echo "$case: no '# expect:' line"; exit 1; }
log=$work/depth1/workload.log
scripts/depth_sweep.sh --parse workload "$log" > "$work/selftest_intact.log" 2>&1 || {
  echo "depth_sweep_figure_missing: the intact log does not parse"
  cat "$work/selftest_intact.log"
  exit 1
}
sed -f "$case" "$log" > "$work/selftest_figure_missing_input.log"
cmp -s "$log" "$work/selftest_figure_missing_input.log" && { echo "depth_sweep_figure_missing: the case removed nothing"; exit 1; }
if scripts/depth_sweep.sh --parse workload "$work/selftest_figure_missing_input.log" > "$work/selftest_figure_missing.log" 2>&1; then
  echo "depth_sweep_figure_missing: parser passed a log without the figure"
  exit 1
fi
grep -q "^FAIL .*$expect" "$work/selftest_figure_missing.log" || {
  echo "depth_sweep_figure_missing: failed, but not on $expect"
  cat "$work/selftest_figure_missing.log"
  exit 1
}
echo "depth_sweep_figure_missing: failed on $expect as expected"

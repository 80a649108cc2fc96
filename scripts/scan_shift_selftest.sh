#!/bin/bash
# each scan case must make the shift check fail with its own message
set -uo pipefail

netlist=${SCAN_NETLIST:-build/flow/6_final.v}
chains=${SCAN_CHAINS:-build/flow/scan_chains.txt}
work=${SCAN_CASES_WORK:-build/scan-shift-cases}
project=$(cd "$(dirname "$0")/.." && pwd)

cases=("$project"/tests/cases/scan_*.sh)
[ -f "${cases[0]}" ] || { echo "no scan cases in tests/cases"; exit 1; }
for file in "$netlist" "$chains"; do
  [ -f "$file" ] || { echo "missing file $file"; exit 1; }
done

for case in "${cases[@]}"; do
  name=$(basename "$case" .sh)
  expect=$(sed -n 's/^# expect: //p' "$case")
  [ -n "$expect" ] || { echo "$name: no '# expect:' line"; exit 1; }
  folder=$work/$name
  rm -rf "$folder"
  mkdir -p "$folder"
  "$case" "$chains" "$netlist" "$folder" || { echo "$name: the case could not write its input"; exit 1; }

  if SCAN_NETLIST=$folder/netlist.v SCAN_CHAINS=$folder/scan_chains.txt SCAN_WORK=$folder/work \
      "$project/scripts/scan_shift_check.sh" > "$folder/check.log" 2>&1; then
    echo "$name: check passed a bad input"
    exit 1
  fi
  if ! grep -q "^FAIL $expect" "$folder/check.log"; then
    echo "$name: failed, but not on $expect"
    tail -n 5 "$folder/check.log"
    exit 1
  fi
  echo "$name: failed on $expect as expected"
done

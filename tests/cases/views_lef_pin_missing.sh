#!/bin/bash
# the abstract without the pin of scan_out[5]
# expect: p2pr.lef: ports without a pin: 1 (scan_out[5] first)
set -euo pipefail
good=$1
bad=$2
rm -f "$bad/p2pr.lef"
awk '$0 == "  PIN scan_out[5]" { skip = 1 } !skip { print } $0 == "  END scan_out[5]" { skip = 0 }' "$good/p2pr.lef" > "$bad/p2pr.lef"
! cmp -s "$good/p2pr.lef" "$bad/p2pr.lef"

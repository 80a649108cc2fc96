#!/bin/bash
# the shift SDC with scan_en held at 1
# expect: p2pr_shift.sdc: scan_en held at 1
set -euo pipefail
good=$1
bad=$2
rm -f "$bad/p2pr_shift.sdc"
{ cat "$good/p2pr_shift.sdc"; echo "set_case_analysis 1 [get_ports {scan_en}]"; } > "$bad/p2pr_shift.sdc"
! cmp -s "$good/p2pr_shift.sdc" "$bad/p2pr_shift.sdc"

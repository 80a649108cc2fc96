#!/bin/bash
# two neighbours in the middle of chain 5 traded in the list, as a reordering that forgot to restitch would leave them
# expect: chain 5 out of order at position 1400
set -euo pipefail
chains=$1
netlist=$2
out=$3

python3 - "$chains" "$out/scan_chains.txt" <<'PY'
import sys
lines = open(sys.argv[1]).read().splitlines()
header = lines.index(next(line for line in lines if line.startswith("chain 5 ")))
first = header + 1 + 1400
lines[first], lines[first + 1] = lines[first + 1], lines[first]
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
PY
ln -sf "$(realpath "$netlist")" "$out/netlist.v"
! cmp -s "$chains" "$out/scan_chains.txt"

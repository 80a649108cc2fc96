#!/bin/bash
# the SI pin of one flop in chain 11 tied low in a copy of the netlist, so the chain is cut there
# expect: chain 11 broken at position 2000
set -euo pipefail
chains=$1
netlist=$2
out=$3

flop=$(awk '/^chain / { chain = $2; position = -1; next } { position++ } chain == 11 && position == 2000 { print; exit }' "$chains")
[ -n "$flop" ]
python3 - "$flop" "$netlist" "$out/netlist.v" <<'PY'
import re, sys
name = re.sub(r"\\(.)", r"\1", sys.argv[1])
verilog = name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "
text = open(sys.argv[2]).read()
start = text.index(f" {verilog} (")
end = text.index(");", start)
cell = re.sub(r"\.SI\([^()]*\)", ".SI(1'b0)", text[start:end], count=1)
assert cell != text[start:end]
open(sys.argv[3], "w").write(text[:start] + cell + text[end:])
PY
cp "$chains" "$out/scan_chains.txt"

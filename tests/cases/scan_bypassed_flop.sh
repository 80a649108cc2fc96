#!/bin/bash
# one flop of chain 7 left out of the shift path in a copy of the netlist, so the chain is one flop short
# expect: chain 7 length 2788 at scan_out, list length 2789
set -euo pipefail
chains=$1
netlist=$2
out=$3

flops=$(awk '/^chain / { chain = $2; position = -1; next } { position++ } chain == 7 && (position == 900 || position == 901)' "$chains")
[ "$(echo "$flops" | wc -l)" -eq 2 ]
python3 - $flops "$netlist" "$out/netlist.v" <<'PY'
import re, sys

def declaration(text, listed):
    name = re.sub(r"\\(.)", r"\1", listed)
    verilog = name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "
    start = text.index(f" {verilog} (")
    return start, text.index(");", start)

text = open(sys.argv[3]).read()
start, end = declaration(text, sys.argv[1])
link = re.search(r"\.SI\(([^()]*)\)", text[start:end]).group(1)
start, end = declaration(text, sys.argv[2])
cell = re.sub(r"\.SI\([^()]*\)", f".SI({link})", text[start:end], count=1)
assert cell != text[start:end]
open(sys.argv[4], "w").write(text[:start] + cell + text[end:])
PY
cp "$chains" "$out/scan_chains.txt"

#!/bin/bash
# the fast model with scan_en's arcs left out
# expect: p2pr_fast.lib: no setup_rising arc on scan_en
set -euo pipefail
good=$1
bad=$2
rm -f "$bad/p2pr_fast.lib"
awk '/^ *pin\("scan_en"\) \{/ { inside = 1; indent = index($0, "p") }
     inside && /^ *timing\(\) *\{/ { skip = 1; depth = 0 }
     skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) { skip = 0 }; next }
     inside && $0 ~ /^ *\}$/ && index($0, "}") == indent { inside = 0 }
     { print }' "$good/p2pr_fast.lib" > "$bad/p2pr_fast.lib"
! cmp -s "$good/p2pr_fast.lib" "$bad/p2pr_fast.lib"

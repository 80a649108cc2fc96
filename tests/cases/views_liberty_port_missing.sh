#!/bin/bash
# the slow model without the pin of ack3_valid
# expect: p2pr_slow.lib: ports without a pin: 1 (ack3_valid first)
set -euo pipefail
good=$1
bad=$2
rm -f "$bad/p2pr_slow.lib"
awk '/^ *pin\("ack3_valid"\) \{/ { skip = 1; indent = index($0, "p") } !skip { print } skip && $0 ~ /^ *\}$/ && index($0, "}") == indent { skip = 0 }' \
    "$good/p2pr_slow.lib" > "$bad/p2pr_slow.lib"
! cmp -s "$good/p2pr_slow.lib" "$bad/p2pr_slow.lib"

#!/bin/bash
# a GDS that the stream left empty
# expect: p2pr.gds: empty
set -euo pipefail
bad=$2
rm -f "$bad/p2pr.gds"
: > "$bad/p2pr.gds"

#!/usr/bin/env bash
# touchup_route.sh COMMAND...
# Runs the flow's touch-up route (COMMAND, which runs flow/touchup_route.tcl). Where the router stops with
# DRT-1231, a pin without access point, the pins are listed in $FLOW_OUT/6_touchup_retry_pins.txt,
# touchup_route.tcl takes up every signal net on their cells, and the route runs again: at most three attempts.
# Any other failure ends it. The ECO's touch-up route (eco/touchup_route.sh) does the same on its own folder.
set -euo pipefail
: "${FLOW_OUT:?touchup_route.sh: FLOW_OUT is not set}"
[ $# -gt 0 ] || { echo "touchup_route.sh: no command" >&2; exit 2; }
mkdir -p "$FLOW_OUT/logs"
retry=$FLOW_OUT/6_touchup_retry_pins.txt
: > "$retry"
for attempt in 1 2 3; do
    log=$FLOW_OUT/logs/6_touchup.attempt$attempt.log
    echo "touchup route: attempt $attempt, log in $log, $(wc -l < "$retry") pins freed"
    status=0
    TOUCHUP_RETRY_PINS=$retry "$@" > "$log" 2>&1 || status=$?
    if [ $status -eq 0 ] && ! grep -q '^\[ERROR' "$log"; then
        # the stage's log is this attempt's, so that its figures stand with the key
        cat "$log"
        echo "touchup route: attempt $attempt passed"
        exit 0
    fi
    pins=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$log" | sort -u)
    if [ -z "$pins" ]; then
        tail -30 "$log" | sed 's/^\[ERROR/[FAILED/'
        echo "touchup route: attempt $attempt failed (status $status), not on DRT-1231"
        exit 1
    fi
    printf '%s\n' "$pins" >> "$retry"
    echo "touchup route: attempt $attempt stopped with DRT-1231 on $(printf '%s\n' "$pins" | wc -l) pins:"
    printf '  %s\n' $pins
done
echo "touchup route: three attempts stopped with DRT-1231"
exit 1

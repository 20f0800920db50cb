#!/usr/bin/env bash
set -uo pipefail

log=$1
verdict=$2
shift 2
mkdir -p "$(dirname "$log")"

# the check passes only when the command ends with 0 within its time and
# its log holds the verdict line, so that one that stops early, hangs or
# prints nothing fails
timeout "${CHECK_SECONDS:-1800}" "$@" > "$log" 2>&1
status=$?
name=$(basename "$log" .log)

lines=$(grep -E '^(PASS|FAIL|note) |^(chain|unknown|control) ' "$log")
if [ -n "$lines" ]; then
    echo "$lines" | sed "s/^/$name: /"
fi
if [ "$status" -ne 0 ] || ! grep -qxF "$verdict" "$log"; then
    if [ -z "$lines" ]; then
        tail -n 15 "$log" | sed "s/^/$name: | /"
    fi
    if [ "$status" -eq 124 ]; then
        echo "$name: FAIL (no verdict within ${CHECK_SECONDS:-1800} s, see $log)"
    else
        echo "$name: FAIL (exit $status, see $log)"
    fi
    exit 1
fi
echo "$name: $verdict"

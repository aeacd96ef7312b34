#!/usr/bin/env bash
# print the closing line and fail when any step failed
set -euo pipefail
results=build/ci/results.txt
[ -s "$results" ] || { echo "no step ran"; exit 1; }
passed=$(grep -c ' passed ' "$results" || true)
failed=$(grep -c ' failed ' "$results" || true)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

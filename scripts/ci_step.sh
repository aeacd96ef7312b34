#!/usr/bin/env bash
# run one named step, log it, and record its result for the summary
set -uo pipefail
name=$1
shift
mkdir -p build/ci
log=build/ci/$name.log
start=$(date +%s)
if "$@" >"$log" 2>&1; then
  result=passed
else
  result=failed
fi
echo "$name $result $(( $(date +%s) - start ))s" | tee -a build/ci/results.txt
if [ "$result" = failed ]; then
  tail -n 40 "$log"
fi
exit 0

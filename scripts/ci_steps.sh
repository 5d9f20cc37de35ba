#!/usr/bin/env bash
# CI steps
# Runs every make target named on the command line, even after a failure, so that one
# run shows every miss. Ends with the usual "N passed, N failed" line.
set -u

passed=0
failed=0
failures=()

for target in "$@"; do
    echo "== step $target"
    start=$(date +%s)
    if make --no-print-directory "$target"; then
        passed=$((passed + 1))
        echo "== step $target passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failures+=("$target")
        echo "== step $target FAILED after $(( $(date +%s) - start )) s"
    fi
done

if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# CI steps
# Runs every make target named on the command line, even after a failure, so that one
# run shows every miss. Ends with the usual "N passed, N failed" line.
#
#   scripts/ci_steps.sh [--side "STEP ..." --side-log FILE] STEP ...
#
# With --side, the side steps run in turn beside the main ones, in a second make process, with
# their output in FILE; it is printed after the main steps end, and their results count in the
# last line. Side steps must share no target with the main steps that either of them rebuilds.
set -u

side_steps=""
side_log=""
while [ $# -gt 0 ]; do
    case "$1" in
        --side) side_steps="$2"; shift 2 ;;
        --side-log) side_log="$2"; shift 2 ;;
        *) break ;;
    esac
done

run_steps() {
    local passed=0 failed=0 failures=() target start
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
}

if [ -z "$side_steps" ]; then
    run_steps "$@"
    exit $?
fi

if [ -z "$side_log" ]; then
    echo "ci_steps: --side needs --side-log"
    exit 2
fi
mkdir -p "$(dirname "$side_log")"
# shellcheck disable=SC2086
run_steps $side_steps >"$side_log" 2>&1 &
side_pid=$!
echo "== side steps ($side_steps) running beside the main steps, output in $side_log"

main_output=$(mktemp)
run_steps "$@" | tee "$main_output"
main_status=${PIPESTATUS[0]}

side_status=0
wait "$side_pid" || side_status=$?
echo "== side steps' output"
cat "$side_log"

# Both summary lines are required: a lane that ended without one counts as failed
main_line=$(tail -n 1 "$main_output")
side_line=$(tail -n 1 "$side_log")
rm -f "$main_output"
pattern='^([0-9]+) passed, ([0-9]+) failed$'
if [[ ! "$main_line" =~ $pattern ]]; then
    echo "ci_steps: the main steps ended without a summary"
    exit 1
fi
main_passed=${BASH_REMATCH[1]}
main_failed=${BASH_REMATCH[2]}
if [[ ! "$side_line" =~ $pattern ]]; then
    echo "ci_steps: the side steps ended without a summary"
    exit 1
fi
side_passed=${BASH_REMATCH[1]}
side_failed=${BASH_REMATCH[2]}
echo "all steps: $((main_passed + side_passed)) passed, $((main_failed + side_failed)) failed"
[ "$main_status" -eq 0 ] && [ "$side_status" -eq 0 ]

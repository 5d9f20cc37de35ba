#!/usr/bin/env bash
# CI steps

set -u

# Every make target named on the command line runs, even after a failure, so that one run shows
# every miss, and the run ends with an "N passed, N failed" line.
#
#   scripts/ci_steps.sh [--make "VAR=VALUE ..."]
#       [--side "STEP ..." --side-log FILE [--side-make "VAR=VALUE ..."]]... STEP ...
#
# Each --side lane runs its steps in turn beside the main ones, in a make process of its own, with
# its output in FILE, which is printed after the main steps end. --make and --side-make give a
# lane's make variables, such as its thread counts. A step written after:TARGET waits until
# TARGET, a step of another lane, has ended; if it failed, the rest of the lane is not run and
# counts as failed. Lanes must share no target that either of them rebuilds, so a lane that reads
# another's results waits for the step that makes them.
main_make=""
side_steps=()
side_logs=()
side_makes=()
while [ $# -gt 0 ]; do
    case "$1" in
        --make) main_make="$2"; shift 2 ;;
        --side) side_steps+=("$2"); side_logs+=(""); side_makes+=(""); shift 2 ;;
        --side-log) side_logs[${#side_logs[@]}-1]="$2"; shift 2 ;;
        --side-make) side_makes[${#side_makes[@]}-1]="$2"; shift 2 ;;
        *) break ;;
    esac
done
main_steps="$*"

# Step status files, shared by the lanes
status_dir=""
if [ "${#side_steps[@]}" -gt 0 ]; then
    for log in "${side_logs[@]}"; do
        if [ -z "$log" ]; then
            echo "ci_steps: every --side needs a --side-log"
            exit 2
        fi
    done
    status_dir="$(dirname "${side_logs[0]}")/status"
    rm -rf "$status_dir"
    mkdir -p "$status_dir"
fi

# Check that every awaited step belongs to another lane
lane_of() {
    local target="$1" index step
    for step in $main_steps; do
        [ "$step" = "$target" ] && { echo main; return; }
    done
    for index in "${!side_steps[@]}"; do
        for step in ${side_steps[$index]}; do
            [ "$step" = "$target" ] && { echo "side$index"; return; }
        done
    done
}
lanes=(main)
lane_steps=("$main_steps")
for index in "${!side_steps[@]}"; do
    lanes+=("side$index")
    lane_steps+=("${side_steps[$index]}")
done
for index in "${!lanes[@]}"; do
    for step in ${lane_steps[$index]}; do
        case "$step" in
            after:*)
                owner="$(lane_of "${step#after:}")"
                if [ -z "$owner" ] || [ "$owner" = "${lanes[$index]}" ]; then
                    echo "ci_steps: $step in lane ${lanes[$index]} waits for a step of no other lane"
                    exit 2
                fi ;;
        esac
    done
done

run_steps() {
    local lane="$1" make_vars="$2"
    shift 2
    local passed=0 failed=0 failures=() target start awaited owner blocked=""
    for target in "$@"; do
        if [ -n "$blocked" ]; then
            case "$target" in after:*) continue ;; esac
            failed=$((failed + 1))
            failures+=("$target")
            echo "== step $target not run, since $blocked failed"
            [ -n "$status_dir" ] && touch "$status_dir/$target.failed"
            continue
        fi
        case "$target" in
            after:*)
                awaited="${target#after:}"
                owner="$(lane_of "$awaited")"
                echo "== waiting for $awaited"
                start=$(date +%s)
                while [ ! -e "$status_dir/$awaited.passed" ] && [ ! -e "$status_dir/$awaited.failed" ] \
                    && [ ! -e "$status_dir/$owner.ended" ]; do
                    sleep 2
                done
                if [ -e "$status_dir/$awaited.passed" ]; then
                    echo "== $awaited passed, after $(( $(date +%s) - start )) s of waiting"
                else
                    echo "== $awaited failed or did not run"
                    blocked="$awaited"
                fi
                continue ;;
        esac
        echo "== step $target"
        start=$(date +%s)
        # shellcheck disable=SC2086
        if make --no-print-directory $make_vars "$target"; then
            passed=$((passed + 1))
            echo "== step $target passed in $(( $(date +%s) - start )) s"
            [ -n "$status_dir" ] && touch "$status_dir/$target.passed"
        else
            failed=$((failed + 1))
            failures+=("$target")
            echo "== step $target FAILED after $(( $(date +%s) - start )) s"
            [ -n "$status_dir" ] && touch "$status_dir/$target.failed"
        fi
    done
    [ -n "$status_dir" ] && touch "$status_dir/$lane.ended"
    if [ "$failed" -gt 0 ]; then
        echo "failed steps: ${failures[*]}"
    fi
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}

if [ "${#side_steps[@]}" -eq 0 ]; then
    # shellcheck disable=SC2086
    run_steps main "$main_make" $main_steps
    exit $?
fi

# Start the side lanes, then run the main steps here
ci_start=$(date +%s)
side_pids=()
for index in "${!side_steps[@]}"; do
    mkdir -p "$(dirname "${side_logs[$index]}")"
    # shellcheck disable=SC2086
    run_steps "side$index" "${side_makes[$index]}" ${side_steps[$index]} >"${side_logs[$index]}" 2>&1 &
    side_pids+=($!)
    echo "== side steps (${side_steps[$index]}) running beside the main steps, output in ${side_logs[$index]}"
done

main_output=$(mktemp)
# shellcheck disable=SC2086
run_steps main "$main_make" $main_steps | tee "$main_output"
main_status=${PIPESTATUS[0]}
main_line=$(tail -n 1 "$main_output")
rm -f "$main_output"

# Both summary lines of every lane are required: a lane that ended without one counts as failed
pattern='^([0-9]+) passed, ([0-9]+) failed$'
status=0
[ "$main_status" -eq 0 ] || status=1
if [[ ! "$main_line" =~ $pattern ]]; then
    echo "ci_steps: the main steps ended without a summary"
    exit 1
fi
total_passed=${BASH_REMATCH[1]}
total_failed=${BASH_REMATCH[2]}
for index in "${!side_steps[@]}"; do
    side_status=0
    wait "${side_pids[$index]}" || side_status=$?
    [ "$side_status" -eq 0 ] || status=1
    echo "== side steps' output (${side_logs[$index]})"
    cat "${side_logs[$index]}"
    side_line=$(tail -n 1 "${side_logs[$index]}")
    if [[ ! "$side_line" =~ $pattern ]]; then
        echo "ci_steps: the side steps of ${side_logs[$index]} ended without a summary"
        exit 1
    fi
    total_passed=$((total_passed + BASH_REMATCH[1]))
    total_failed=$((total_failed + BASH_REMATCH[2]))
done
echo "== every lane ended after $(( $(date +%s) - ci_start )) s"
echo "all steps: $total_passed passed, $total_failed failed"
[ "$status" -eq 0 ]

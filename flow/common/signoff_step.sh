#!/usr/bin/env bash
# Sign-off step runner

set -euo pipefail

usage() {
    echo "usage: $0 FOLDER STEP LANE NEEDS KIND COMMAND" >&2
    echo "       $0 --summary FOLDER STEP..." >&2
    exit 2
}

# List every step's result, and fail unless every step passed
if [ "${1:-}" = "--summary" ]; then
    [ $# -ge 2 ] || usage
    folder=$2
    shift 2
    failed="" skipped=""
    for step in "$@"; do
        if [ -s "$folder/$step" ]; then
            read -r status seconds detail < "$folder/$step" || true
        else
            status=stopped seconds=0 detail="not built: it or a file that it needs failed, see the output above"
        fi
        printf 'signoff: %-24s %-8s %6s s  %s\n' "$step" "$status" "$seconds" "${detail:-}"
        case "$status" in
            pass) ;;
            skipped) skipped="$skipped $step" ;;
            *) failed="$failed $step" ;;
        esac
    done
    if [ -n "$failed$skipped" ]; then
        [ -z "$failed" ] || echo "signoff: failed:$failed"
        [ -z "$skipped" ] || echo "signoff: not run, since a step that they need failed:$skipped"
        exit 1
    fi
    echo "signoff: every step passed"
    exit 0
fi

[ $# -eq 6 ] || usage
folder=$1 step=$2 lane=$3 needs=$4 kind=$5 command=$6
status_file=$folder/$step
log=$folder/$step.log
mkdir -p "$folder"

# Skip the step when a step that it needs did not pass
for need in $needs; do
    if ! grep -q '^pass ' "$folder/$need" 2> /dev/null; then
        echo "skipped 0 needs $need, which did not pass" > "$status_file"
        echo "signoff: $step skipped, since $need did not pass"
        exit 0
    fi
done

# Wait for the lane, which one step holds at a time
if [ "$lane" != none ]; then
    exec 9> "$folder/$lane.lock"
    if ! flock -n 9; then
        echo "signoff: $step waits for the $lane lane"
        flock 9
    fi
fi

# Run the step with its log in the step folder
where=""
[ "$lane" = none ] || where=" in the $lane lane"
echo "signoff: $step started at $(date +%T)$where, log in $log"
start=$(date +%s)
echo "$command" > "$log"
if bash -euo pipefail -c "$command" >> "$log" 2>&1 9>&-; then
    status=pass
else
    status=fail
fi
seconds=$(( $(date +%s) - start ))

# Take a sign-off run's verdict from its last line
detail=""
if [ "$kind" = signoff ]; then
    detail=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -n 1 || true)
    case "$detail" in
        "SIGNOFF PASS"*) ;;
        "") status=fail detail="no verdict line in $log" ;;
        *) status=fail ;;
    esac
fi

# Keep the result for the summary and for the steps that need this one
echo "$status $seconds $detail" > "$status_file"
if [ "$status" = fail ]; then
    tail -n 20 "$log" | sed "s/^/[$step] /"
fi
echo "signoff: $step ${status}ed after $seconds s${detail:+, $detail}"

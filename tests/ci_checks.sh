#!/usr/bin/env bash
# Continuous-integration checks
set -u

logs=${CHECK_LOGS:-build/ci}
mkdir -p "$logs"
results=$logs/results.tsv
: > "$results"
started=$SECONDS

# Print a block at once, so that lanes do not mix their lines
report() {
    { flock 9; printf '%s\n' "$1"; } 9> "$logs/.print.lock"
}

# Run the checks of one group in order
run_group() {
    local lane=$1 group=$2 check start status lines
    for check in ${group//+/ }; do
        [ "$lanes" = 1 ] || report "=== $check: started in lane $lane"
        start=$SECONDS
        if make --no-print-directory "$check" > "$logs/$check.log" 2>&1; then
            status=pass
            lines=$(tail -3 "$logs/$check.log")
        else
            status=FAIL
            lines=$(tail -40 "$logs/$check.log")
        fi
        report "=== $check
$lines
=== $check: $status ($((SECONDS - start)) s)"
        { flock 9; printf '%s\t%s\t%s\t%s\n' "$check" "$status" "$((SECONDS - start))" "$lane" >> "$results"; } 9> "$logs/.results.lock"
    done
}

# Start each group in the first free lane
# An argument is a check, or a group of checks joined by + that must run in
# order in one lane because they build the same files. CHECK_LANES lanes run
# side by side, one unless it is set. Every check runs even after another
# has failed.
lanes=${CHECK_LANES:-1}
[ "$lanes" -ge 1 ] 2>/dev/null || { echo "ci_checks: CHECK_LANES must be a count of 1 or more"; exit 1; }
declare -A lane_of
free=()
for ((lane = 1; lane <= lanes; lane++)); do free+=("$lane"); done
for group in "$@"; do
    if [ ${#free[@]} = 0 ]; then
        wait -n -p ended
        free+=("${lane_of[$ended]}")
        unset "lane_of[$ended]"
    fi
    run_group "${free[0]}" "$group" &
    lane_of[$!]=${free[0]}
    free=("${free[@]:1}")
done
wait

# Sum up in the order given
# A check with no result line ended with its lane, and counts as failed.
passed=0
failed=0
failures=()
echo
printf '%-32s %-6s %6s  %s\n' check result s lane
for check in ${*//+/ }; do
    line=$(grep -P "^\Q$check\E\t" "$results" | head -1)
    if [ -z "$line" ]; then
        line="$check	FAIL	-	-"
    fi
    IFS=$'\t' read -r name status seconds lane <<< "$line"
    printf '%-32s %-6s %6s  %s\n' "$name" "$status" "$seconds" "$lane"
    if [ "$status" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$check")
    fi
done
echo
echo "wall time: $((SECONDS - started)) s in $lanes lane(s)"
echo "failed checks: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]

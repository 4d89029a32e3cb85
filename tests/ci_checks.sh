#!/usr/bin/env bash
# Continuous-integration checks
set -u

passed=0
failed=0
failures=()
mkdir -p "${CHECK_LOGS:-build/ci}"

for check in "$@"; do
    echo "=== $check"
    start=$SECONDS
    if make --no-print-directory "$check" > "${CHECK_LOGS:-build/ci}/$check.log" 2>&1; then
        passed=$((passed + 1))
        tail -3 "${CHECK_LOGS:-build/ci}/$check.log"
        echo "=== $check: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$check")
        tail -40 "${CHECK_LOGS:-build/ci}/$check.log"
        echo "=== $check: FAIL ($((SECONDS - start)) s)"
    fi
done

echo
echo "failed checks: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]

#!/bin/bash
# Run each make target given and count the results

passed=0
failed=0
failures=()
for target in "$@"; do
    echo "== ci: $target"
    start=$(date +%s)
    if make --no-print-directory "$target"; then
        passed=$((passed + 1))
        echo "== ci: $target passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failures+=("$target")
        echo "== ci: $target FAILED in $(( $(date +%s) - start )) s"
    fi
done

if [[ $failed -ne 0 ]]; then
    echo "ci: failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[[ $failed -eq 0 ]]

#!/bin/bash
# Run lanes of make targets side by side and count the results
#
# Each argument is one lane, a quoted list of targets run in order. Lanes
# must not share flow stages, since two make runs would race on a stage's
# checksum file.

log_dir=$(mktemp -d)

# Run one lane's targets, one line of result each
run_lane() {
    local lane=$1
    shift
    for target in "$@"; do
        echo "== ci: $target"
        local start=$(date +%s)
        if make --no-print-directory "$target"; then
            echo "== ci: $target passed in $(( $(date +%s) - start )) s"
            echo "passed $target" >> "$log_dir/results"
        else
            echo "== ci: $target FAILED in $(( $(date +%s) - start )) s"
            echo "failed $target" >> "$log_dir/results"
        fi
    done > "$log_dir/lane$lane.log" 2>&1
}

# Start every lane
start=$(date +%s)
lane=0
pids=()
for targets in "$@"; do
    lane=$((lane + 1))
    echo "== ci: lane $lane: $targets"
    run_lane $lane $targets &
    pids+=($!)
done
wait "${pids[@]}"

# Print the lanes' logs in order
for number in $(seq 1 $lane); do
    echo "== ci: lane $number log"
    cat "$log_dir/lane$number.log"
done

passed=$(grep -c '^passed' "$log_dir/results" 2>/dev/null)
failed=$(grep -c '^failed' "$log_dir/results" 2>/dev/null)
expected=$(echo "$@" | wc -w)
if [[ $((passed + failed)) -ne $expected ]]; then
    echo "ci: $expected targets given, $((passed + failed)) reported"
    failed=$((failed + expected - passed - failed))
fi
if [[ $failed -ne 0 ]]; then
    echo "ci: failed: $(grep '^failed' "$log_dir/results" | cut -d' ' -f2 | tr '\n' ' ')"
fi
echo "ci: $passed passed, $failed failed in $(( $(date +%s) - start )) s"
rm -rf "$log_dir"
[[ $failed -eq 0 ]]

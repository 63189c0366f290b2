#!/bin/bash
# Unit bench run in poppy
#
# tools/unit_bench.sh FILE_LIST TOP WORK_DIR [SEED]
#     Runs one unit bench in four states. It passes only when the simulator
#     exits 0 and the bench's last verdict line is BENCH PASS.

set -uo pipefail
files=$1
top=$2
work=$3
seed=${4:-1}
mkdir -p "$work"

# Run the bench
poppy sim --top "$top" --timescale 1ns/1ps --threads 2 --seed "$seed" -f "$files" > "$work/sim.log" 2>&1
status=$?
verdict=$(grep -E 'BENCH (PASS|FAIL)' "$work/sim.log" | tail -1)

# Judge the run
if [[ $status -ne 0 || $verdict != *"BENCH PASS"* ]]; then
    tail -20 "$work/sim.log"
    echo "unit: $top FAILED (exit $status)"
    exit 1
fi
echo "unit: $top passed"

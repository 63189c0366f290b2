#!/bin/bash
# Scan shift simulation of a stitched partition netlist in poppy
#
# tools/scan_shift.sh NETLIST CHAINS WORK_DIR
# CHAINS is the stitching record: a line "chain N CLOCK LENGTH SCAN_IN
# SCAN_OUT" for each chain, followed by its flops.

set -euo pipefail
netlist=$(realpath "$1")
chains=$(realpath "$2")
work=$(realpath -m "$3")
project=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$work"

# Chain lengths by scan port
echo "scan_shift: chains from $chains"
awk '$1 == "chain" { printf "@%x %x\n", $2, $4 }' "$chains" > "$work/chains.memh"
if [[ ! -s $work/chains.memh ]]; then
    echo "scan_shift: FAIL, no chain in $chains"
    exit 1
fi

# Kit cell models
"$project/tb/scan/kit_models.sh" "$work/cells"

# Shift through every chain
echo "scan_shift: simulating $netlist"
status=0
poppy sim --top scan_shift_tb --timescale 1ns/1ps -nospecify --threads 4 \
    "$project/tb/scan/scan_shift_tb.sv" "$netlist" -f "$work/cells/models.f" \
    +chains="$work/chains.memh" > "$work/scan_shift.log" 2>&1 || status=$?
grep -E '^(scan_shift_tb|ERROR|FATAL|BENCH)|error' "$work/scan_shift.log" | grep -v ': cycle ' | tail -40
if [[ $status -ne 0 ]] || ! grep -q '^BENCH PASS' "$work/scan_shift.log"; then
    echo "scan_shift: FAIL (exit $status), log in $work/scan_shift.log"
    exit 1
fi
echo "scan_shift: PASS"

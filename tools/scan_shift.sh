#!/bin/bash
# Scan shift simulation of stitched netlists in poppy

set -euo pipefail
usage="usage: tools/scan_shift.sh [--top TOP_NETLIST TOP_CHAINS] NETLIST CHAINS WORK_DIR"
top_netlist=""
top_chains=""
if [[ ${1:-} == --top ]]; then
    if [[ $# -ne 6 ]]; then
        echo "$usage"
        exit 1
    fi
    top_netlist=$(realpath "$2")
    top_chains=$(realpath "$3")
    shift 3
fi
if [[ $# -ne 3 ]]; then
    echo "$usage"
    exit 1
fi
netlist=$(realpath "$1")
chains=$(realpath "$2")
work=$(realpath -m "$3")
project=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$work"

# Build the chain lengths by scan port
# Under the top, each partition copy's chains end at the block ports that
# its scan pins meet in the top's netlist.
if [[ -z $top_netlist ]]; then
    echo "scan_shift: chains from $chains"
    table=(--partition-chains "$chains")
    bench=scan_shift_tb
    files=("$netlist")
else
    echo "scan_shift: chains from $top_chains and $chains"
    table=(--partition-chains "$chains" --top-netlist "$top_netlist" --top-chains "$top_chains")
    bench=block_scan_shift_tb
    files=("$top_netlist" "$netlist" "$project"/rtl/sim/*.sv)
fi
if ! python3 "$project/tb/scan/chain_table.py" "${table[@]}" "$work/chains.memh"; then
    echo "scan_shift: FAIL, no chain table"
    exit 1
fi

# Write the kit cell models
"$project/tb/scan/kit_models.sh" "$work/cells"

# Shift through every chain
echo "scan_shift: simulating $bench on ${files[*]:0:2}"
status=0
/usr/bin/time -v -o "$work/time.txt" \
    poppy sim --top "$bench" --timescale 1ns/1ps -nospecify --threads 4 --build-threads 4 \
    "$project/tb/scan/scan_shifter.sv" "$project/tb/scan/$bench.sv" "${files[@]}" -f "$work/cells/models.f" \
    +chains="$work/chains.memh" > "$work/scan_shift.log" 2>&1 || status=$?
memory=$(awk -F': ' '/Maximum resident/ { printf "%.1f", $2 / 1048576 }' "$work/time.txt")
wall=$(awk -F': ' '/Elapsed/ { print $2 }' "$work/time.txt")
echo "scan_shift: ${wall:-?} (m:s), ${memory:-?} GB"
grep -E '^scan_shifter: (shifting|chain [0-9]+ length)|^(ERROR|FATAL|BENCH)|error' "$work/scan_shift.log" | tail -100
if [[ $status -ne 0 ]] || ! grep -q '^BENCH PASS' "$work/scan_shift.log"; then
    echo "scan_shift: FAIL (exit $status), log in $work/scan_shift.log"
    exit 1
fi
echo "scan_shift: PASS"

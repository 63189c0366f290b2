#!/bin/bash
# Block testbench on routed netlists in poppy

set -euo pipefail
project=$(cd "$(dirname "$0")/.." && pwd)
partition=${PARTITION_NETLIST:-$project/build/subchannel/views/subchannel.v}
top=${TOP_NETLIST:-rtl}
start_seed=1
layout=""
every_run=0
usage="usage: tools/gate_sim.sh [--partition NETLIST|rtl] [--top NETLIST|rtl|--top-layout ODB] [--start-seed N]
       [--every-run] WORK_DIR [PLUSARG..]"

while [[ ${1:-} == --* ]]; do
    if [[ $1 == --every-run ]]; then
        every_run=1
        shift
        continue
    fi
    case $1 in
        --partition) partition=$2 ;;
        --top) top=$2 ;;
        --top-layout) layout=$2 ;;
        --start-seed) start_seed=$2 ;;
        *) echo "$usage"; exit 1 ;;
    esac
    shift 2
done
if [[ $# -lt 1 ]]; then
    echo "$usage"
    exit 1
fi
work=$(realpath -m "$1")
shift
plusargs=("$@")
if [[ ${#plusargs[@]} -eq 0 ]]; then
    plusargs=(+test=workload +decoders=1)
fi
mkdir -p "$work"

# Write the top's netlist from its routed layout
if [[ -n $layout ]]; then
    top=$work/sorachi_ecc.v
    rm -f "$top"
    echo "gate_sim: writing $top from $layout"
    if ! LAYOUT=$(realpath "$layout") NETLIST=$top laypnr -no_init -exit "$project/tb/gate/write_netlist.tcl" \
        > "$work/write_netlist.log" 2>&1; then
        tail -5 "$work/write_netlist.log"
        echo "gate_sim: FAIL, no netlist from $layout"
        exit 1
    fi
fi
for netlist in "$partition" "$top"; do
    if [[ $netlist != rtl && ! -s $netlist ]]; then
        echo "gate_sim: FAIL, no netlist $netlist"
        exit 1
    fi
done
[[ $partition == rtl ]] || partition=$(realpath "$partition")
[[ $top == rtl ]] || top=$(realpath "$top")
cd "$project"

# Run every entry of the design's bench list, each in a folder of its own
if [[ $every_run -eq 1 ]]; then
    passed=0
    failed=0
    while read -r run; do
        test=$(sed -n 's/.*+test=\([a-z_]*\).*/\1/p' <<< "$run")
        read -r -a run_plusargs <<< "$run"
        if "$project/tools/gate_sim.sh" --partition "$partition" --top "$top" --start-seed "$start_seed" \
            "$work/${test:-run}" "${run_plusargs[@]}" < /dev/null > "$work/${test:-run}.log" 2>&1; then
            passed=$((passed + 1))
            echo "gate_sim: $run passed, $(grep -E '^gate_sim: [0-9]+ s' "$work/${test:-run}.log" | cut -d' ' -f2-)"
        else
            failed=$((failed + 1))
            echo "gate_sim: $run FAILED, log in $work/${test:-run}.log"
        fi
    done < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
    echo "$passed passed, $failed failed"
    if [[ $failed -ne 0 || $passed -eq 0 ]]; then
        exit 1
    fi
    exit 0
fi

# Gather the sources of each level
# The partition's RTL is every sc_ file and subchannel.sv, and the top's is
# the rest of the design's list.
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$work/design.f"
grep -E '(^|/)(sc_[a-z_]+|subchannel)\.sv$' "$work/design.f" > "$work/partition_rtl.f"
grep -v -x -F -f "$work/partition_rtl.f" "$work/design.f" > "$work/top_rtl.f"
: > "$work/files.f"
if [[ $top == rtl ]]; then
    cat "$work/top_rtl.f" >> "$work/files.f"
else
    echo "$top" >> "$work/files.f"
fi
if [[ $partition == rtl ]]; then
    if [[ $top != rtl ]]; then
        grep -E '(^|/)(sorachi_pkg|reset_sync|clock_gate)\.sv$' "$work/top_rtl.f" >> "$work/files.f"
    fi
    cat "$work/partition_rtl.f" >> "$work/files.f"
else
    echo "$partition" >> "$work/files.f"
fi

# Add the macro and cell models
# Any netlist takes the kit's models, which also cover the two cells that
# the RTL instantiates, and runs without its specify blocks.
ls rtl/sim/*.sv >> "$work/files.f"
options=()
if [[ $partition == rtl && $top == rtl ]]; then
    ls tb/cells/*.v >> "$work/files.f"
else
    tb/scan/kit_models.sh "$work/cells"
    cat "$work/cells/models.f" >> "$work/files.f"
    options=(-nospecify)
fi

# Start the flops of a top netlist from random values
# The clock dividers have no reset. In the RTL an unknown divider takes the
# branch that the first dfi_sync clears, but in gates the unknown feeds back
# through the divider's own logic and clk_reg never leaves X.
if [[ $top != rtl ]]; then
    options+=(-initreg "random:$start_seed")
fi

# Add the testbench
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))' >> "$work/files.f"
echo "gate_sim: partition $partition, top $top, ${plusargs[*]}"

# Run the bench
status=0
start=$(date +%s)
/usr/bin/time -v -o "$work/time.txt" \
    poppy sim --top sorachi_ecc_tb --timescale 1ns/1ps --threads 4 --build-threads 4 "${options[@]}" \
    -f "$work/files.f" "${plusargs[@]}" > "$work/sim.log" 2>&1 || status=$?
memory=$(awk -F': ' '/Maximum resident/ { printf "%.1f", $2 / 1048576 }' "$work/time.txt")
echo "gate_sim: $(( $(date +%s) - start )) s, ${memory:-?} GB"
grep -E '^(ERROR|FATAL|BENCH|FIGURE)|cycle [0-9]+: test|[Ee]rror' "$work/sim.log" | tail -40
if [[ $status -ne 0 ]] || ! grep -q '^BENCH PASS' "$work/sim.log"; then
    echo "gate_sim: FAIL (exit $status), log in $work/sim.log"
    exit 1
fi

# Check the figures against the specification's goals
if ! python3 tb/gate/check_figures.py "$work/sim.log" signoff/sorachi_ecc.limits.toml; then
    echo "gate_sim: FAIL, a figure misses its goal"
    exit 1
fi
echo "gate_sim: PASS"

#!/bin/bash
# Four-state reset simulation in poppy
#
# tools/four_state.sh WORK_DIR [FILE..]
#     The block RTL. Each FILE given replaces the design's source of the
#     same name.
# tools/four_state.sh --partition NETLIST WORK_DIR
#     A partition netlist (synthesized or stitched) with the kit's cell
#     models, or the partition RTL where NETLIST is "rtl".

set -euo pipefail
netlist=""
top=four_state_tb
if [[ ${1:-} == --partition ]]; then
    netlist=$2
    if [[ $netlist != rtl ]]; then
        netlist=$(realpath "$netlist")
    fi
    top=subchannel_four_state_tb
    shift 2
fi
work=$(realpath -m "$1")
shift
replacements=()
for replacement in "$@"; do
    replacements+=("$(realpath "$replacement")")
done
project=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$work"
cd "$project"

if [[ -n $netlist && $netlist != rtl ]]; then
    # Partition netlist and the kit cell models
    tb/scan/kit_models.sh "$work/cells"
    { echo "$netlist"; cat "$work/cells/models.f"; } > "$work/files.f"
    options=(-nospecify)
else
    # Design sources from design.json, then the macro and cell models
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$work/files.f"
    ls rtl/sim/*.sv tb/cells/*.v >> "$work/files.f"
    for replacement in "${replacements[@]}"; do
        name=$(basename "$replacement")
        if ! grep -q "/$name\$" "$work/files.f"; then
            echo "four_state: FAIL, $name is not a design source"
            exit 1
        fi
        sed -i "s|^.*/$name\$|$replacement|" "$work/files.f"
        echo "four_state: $name replaced by $replacement"
    done
    options=()
fi
echo "tb/four_state/$top.sv" >> "$work/files.f"

# Run from unknown registers
echo "four_state: simulating $top"
status=0
poppy sim --top "$top" --timescale 1ns/1ps --threads 4 "${options[@]}" -f "$work/files.f" \
    > "$work/four_state.log" 2>&1 || status=$?
grep -E "^($top|ERROR|FATAL|BENCH)|error" "$work/four_state.log" | tail -60
if [[ $status -ne 0 ]] || ! grep -q '^BENCH PASS' "$work/four_state.log"; then
    echo "four_state: FAIL (exit $status), log in $work/four_state.log"
    exit 1
fi
echo "four_state: PASS"

#!/bin/bash
# Equivalence of a stitched netlist and the RTL, by eqcheck
#
# tools/equivalence.sh TOP WORK_DIR NETLIST STAGES_DIR CLOCKS SOURCES..
# BLACK_BOXES names modules that both sides keep as instances, compared at
# their pins (the partition at the top), and BOX_LIBS the Liberty of macros
# that the RTL instantiates (the SRAMs).
# eqcheck refuses paths through symbolic links and inputs in its working
# folder, so the job runs in the real folder with its inputs one level below.

set -euo pipefail
top=$1
work=$(realpath -m "$2")
netlist=$(realpath "$3")
stages=$(realpath "$4")
clocks=$(printf "'%s', " $5)
clocks=${clocks%, }
shift 5
project=$(cd "$(dirname "$0")/.." && pwd)

box_libs=$(for lib in ${BOX_LIBS:-}; do realpath "$lib"; done)
rm -rf "$work"
mkdir -p "$work/in/lib"
cd "$work"

# Libraries of the slow corner, unpacked
echo "eqcheck: libraries"
libs=$(tclsh <<EOF
source $project/flow/settings.tcl
puts [cell_libs slow]
EOF
)
lib_list=""
for lib in $libs $box_libs; do
    name=$(basename "$lib" .gz)
    if [[ $lib == *.gz ]]; then
        gunzip -c "$lib" > "in/lib/$name"
    else
        cp "$lib" "in/lib/$name"
    fi
    lib_list="$lib_list, 'in/lib/$name'"
done
lib_list="[${lib_list#, }]"
lib_args=$(for lib in in/lib/*.lib; do printf -- '--lib %s ' "$lib"; done)

# Reference without the scan outputs, which the RTL ties to 0
echo "eqcheck: reference"
sources=()
for source in "$@"; do
    sources+=("$(cd "$project" && realpath "$source")")
done
box_args=$(for box in ${BLACK_BOXES:-}; do printf -- '--blackbox %s ' "$box"; done)
gatesyn ref --top "$top" $lib_args $box_args --remove-port scan_out --findings in/ref.findings \
    -o in/ref.v "${sources[@]}" > ref.log 2>&1

# Netlist with the scan outputs turned into inner wires
echo "eqcheck: netlist"
python3 - "$netlist" in/net.v <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
text = re.sub(r'\bscan_out\s*,\s*', '', text, count=1)
text = re.sub(r'\boutput\s+(\[[^]]*\]\s*)?scan_out\s*;', r'wire \1scan_out;', text)
open(sys.argv[2], 'w').write(text)
EOF
cp -r "$stages" in/stages

# The synthesis stages instantiate the black boxes too, so each gets their
# port lists, or the checker cannot read them as hints
if [[ -n ${BLACK_BOXES:-} ]]; then
    for stage in in/stages/*.v; do
        cat in/ref.v.boxes >> "$stage"
    done
fi

# Values that the reference leaves open may take any value in the netlist
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' in/ref.findings; then
    golden_x=dont_care
    echo "eqcheck: the reference leaves values open:"
    grep -E '^(x|undriven|full_case|parallel_case)\b' in/ref.findings | sed 's/^/  /'
fi

# Job
cat > job.yaml <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $lib_list
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clocks]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
EOF

echo "eqcheck: proving $top"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [[ $status -ne 0 ]]; then
    echo "eqcheck: FAIL ($status)"
    exit 1
fi
echo "eqcheck: PASS"

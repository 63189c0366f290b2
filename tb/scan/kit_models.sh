#!/bin/bash
# Kit cell models for netlist simulation
#
# tb/scan/kit_models.sh OUT_DIR
# Writes OUT_DIR/models.f, which lists the kit's RVT models and copies of
# them for the LVT (_L) and SLVT (_SL) cells. The kit ships RVT models only,
# and the cells of the other thresholds have the same function.

set -euo pipefail
out=$(realpath -m "$1")
# The flow's platform, as flow/settings.tcl takes it
kit=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/verilog/stdcell
models=$(ls "$kit"/asap7sc7p5t_*_RVT_*.v)
mkdir -p "$out"

# Rename the modules, and drop the primitives, which the RVT files define
: > "$out/models.f"
for model in $models; do
    echo "$model" >> "$out/models.f"
    for threshold in L SL; do
        copy="$out/$(basename "$model" .v)_$threshold.v"
        sed -e '/^primitive/,/^endprimitive/d' \
            -e "s/^\(module [A-Za-z0-9_]*_ASAP7_75t_\)R\b/\1$threshold/" "$model" > "$copy"
        echo "$copy" >> "$out/models.f"
    done
done
echo "kit_models: $(grep -h '^module' $(cat "$out/models.f") | wc -l) cell models in $out"

#!/bin/bash
# ============================================================================
# equiv.sh    Prove a netlist equal to the RTL with eqcheck
# ============================================================================
# tools/equiv.sh NETLIST FOLDER [HINTS], with DESIGN_JSON, TOP and EQUIV_THREADS if set
set -euo pipefail

netlist=$1
hints=${3:-}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
bank=${SRAM_BANK:-RM_IHPSG13_1P_512x64_c2_bm_bist}

# Sources and top module from DESIGN_JSON, which must agree with TOP
design_json=${DESIGN_JSON:-design.json}
sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design_json")
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design_json")
if [ "${TOP:-$top}" != "$top" ]; then
    echo "equiv.sh: TOP is ${TOP}, but $design_json names top $top" >&2
    exit 1
fi

# eqcheck refuses a path through a link, so work in the real folder.
folder=$(realpath -m "$2")
rm -rf "$folder"
mkdir -p "$folder/in"

# Netlist, without the scan outputs
python3 tools/remove_ports.py "$top" scan_out < "$netlist" > "$folder/in/net.v"

# Reference from the RTL, without the scan outputs
gatesyn ref --top "$top" \
    --lib "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
    --lib "$kit/sg13g2_sram/lib/${bank}_slow_1p08V_125C.lib" \
    --lib "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib" \
    --remove-port scan_out \
    --findings "$folder/in/ref.findings" \
    -o "$folder/in/ref.v" $sources

# Stages of the synthesis run guide the search
hint_list=""
if [ -n "$hints" ] && [ -d "$hints" ]; then
    cp -r "$hints" "$folder/in/stages"
    hint_list="'in/stages'"
fi

sed -e "s|@KIT@|$kit|g" -e "s|@HINTS@|$hint_list|" \
    -e "s|RM_IHPSG13_1P_512x64_c2_bm_bist|$bank|" \
    -e "s|^\(verilog_design[12]_top:\) 'stack_test'|\1 '$top'|" \
    ${EQUIV_THREADS:+-e "s|^threads: .*|threads: $EQUIV_THREADS|"} \
    tools/equiv_job.yaml > "$folder/job.yaml"

cd "$folder"
start=$SECONDS
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep "Verdict" eqcheck.out || tail -20 eqcheck.out
echo "eqcheck exit $status after $((SECONDS - start)) s, netlist $netlist"
exit $status

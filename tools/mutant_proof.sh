#!/bin/bash
# ============================================================================
# mutant_proof.sh    Prove a mutant equal to the RTL from reset
# ============================================================================
# tools/mutant_proof.sh TOP RTL_FOLDER PATCH FOLDER
set -euo pipefail

top=$1
rtl=$2
patch=$3
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
bank=${SRAM_BANK:-RM_IHPSG13_1P_512x64_c2_bm_bist}
wall=${EQCHECK_WALL:-1200}
threads=${EQCHECK_THREADS:-3}
files="sync_bit.v reset_sync.v clock_gate.v bank_ram.v log_ram.v bank_port.v request_port.v
       march_engine.v log_writer.v bist_control.v axi_slave.v tap_controller.v sib.v
       die_access_unit.v engine_register.v log_read_register.v stack_test.v"
libs="--lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
      --lib $kit/sg13g2_sram/lib/${bank}_slow_1p08V_125C.lib
      --lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"

# eqcheck refuses a path through a link, so work in the real folder.
folder=$(realpath -m "$4")
rm -rf "$folder"
mkdir -p "$folder/in" "$folder/golden" "$folder/mutant"

# Golden and mutated copies of the release's sources
cp -r "$rtl" "$folder/golden/rtl"
cp -r "$rtl" "$folder/mutant/rtl"
patch -s -p1 -d "$folder/mutant" < "$patch"
start=$SECONDS

# References, both written by gatesyn ref
for side in golden mutant; do
    gatesyn ref --top "$top" $libs --findings "$folder/$side.findings" \
        -o "$folder/$side.v" $(for file in $files; do echo "$folder/$side/rtl/$file"; done) \
        > "$folder/$side.ref.log" 2>&1 || { tail -5 "$folder/$side.ref.log"; exit 2; }
done
cp "$folder/golden.v" "$folder/golden.v.boxes" "$folder/in/"

# eqcheck reads word cells only in the golden, and no x in the candidate.
TMPDIR=/tmp yosys -q -l "$folder/lower.log" -p "
    read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -lib $kit/sg13g2_sram/lib/${bank}_slow_1p08V_125C.lib
    read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
    read_verilog -icells $folder/mutant.v
    hierarchy -top $top
    setundef -zero
    techmap
    setundef -zero
    opt_clean
    write_verilog -noexpr -noattr $folder/in/mutant.v" > /dev/null

sed -e "s|@KIT@|$kit|g" -e "s|@TOP@|$top|g" -e "s|@WALL@|$wall|" -e "s|@THREADS@|$threads|" \
    -e "s|RM_IHPSG13_1P_512x64_c2_bm_bist|$bank|" \
    tools/mutant_proof_job.yaml > "$folder/job.yaml"

# eqcheck and the open stand-in side by side, one thread for the latter
(
    cd "$folder"
    status=0
    eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
    echo $status > eqcheck.status
) &
eqcheck_job=$!

open=0
python3 checks/seq_equiv.py --top "$top" --golden "$folder/golden/rtl" --mutant "$folder/mutant/rtl" \
    --files $files --out "$folder/open" \
    --running 'g_engine[2].g_present.u_march_engine.running' \
    --busy 'g_engine[2].g_present.u_march_engine.busy_state' \
    --held 'g_engine[2].g_present.u_march_engine.selected' \
    --source 'u_bist_control.start_backgrounds[11:8]' > "$folder/open.out" 2>&1 || open=$?
wait $eqcheck_job
equiv=$(cat "$folder/eqcheck.status")

# Verdicts
echo "mutant_proof $top $(basename "$patch") after $((SECONDS - start)) s"
echo "eqcheck exit $equiv: $(grep -o 'Verdict: .*' "$folder/eqcheck.out" | cut -c1-400)"
cat "$folder/open.out"
if [ "$equiv" = 1 ] || [ "$open" = 1 ]; then
    echo "mutant_proof NOT EQUIVALENT"
    exit 1
elif [ "$equiv" = 0 ] || [ "$open" = 0 ]; then
    echo "mutant_proof PROVED"
    exit 0
fi
echo "mutant_proof UNDECIDED"
exit 2

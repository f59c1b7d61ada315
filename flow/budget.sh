#!/bin/bash
# ============================================================================
# budget.sh    Path-class budget of a signed-off layout
# ============================================================================

# usage: flow/budget.sh SIGNOFF_RUN PERIOD OUT
set -euo pipefail
run=$1
period=$2
out=$3
mkdir -p "$out"

corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
cells=$FLOW_HOME/platforms/ihp-sg13g2/lib
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# The flow's own constraints leave scan_en and test_mode free, which times
# the scan ports' 40% budgets.
declare -A sdc=(
    [func]="constraints/func.sdc constraints/stack_test.sdc"
    [shift]="constraints/shift.sdc"
    [flow]="constraints/stack_test.sdc"
)

for mode in func shift flow; do
    for corner in $corners; do
        sram=${corner/_m40C/_m55C}
        pids=()
        for check in max min; do
            STACK_TEST_CORE_PERIOD=$period BUDGET_CHECK=$check \
            BUDGET_LIBS="$cells/sg13g2_stdcell_$corner.lib $srams/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram.lib $srams/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram.lib" \
            BUDGET_ODB=$run/layout/final.odb BUDGET_SPEF=$run/parasitics/$corner.spef BUDGET_SDC="${sdc[$mode]}" \
            BUDGET_OUT=$out/${mode}_${corner}_$check.tsv \
                openroad -no_init -exit -threads 1 flow/budget.tcl > "$out/${mode}_${corner}_$check.log" 2>&1 &
            pids+=($!)
        done
        for pid in "${pids[@]}"; do
            wait "$pid" || { echo "budget: a timing session of $mode at $corner failed"; exit 1; }
        done
    done
done

for mode in func shift flow; do
    echo "$mode"
    columns=()
    for check in max min; do
        for corner in $corners; do
            columns+=("$([ $check = max ] && echo setup || echo hold) ${corner%%_*}=$out/${mode}_${corner}_$check.tsv")
        done
    done
    flow/budget.py --rst "${columns[@]}"
done | tee "$out/budget.txt"

#!/bin/bash
# usage: scripts/reloc_lanes.sh LANES RUNS [FIRST_SEED]
set -u

lanes=${1:?lane count}
runs=${2:?number of seeds}
first_seed=${3:-1}
jobs=4
run_seconds=600
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
out=build/reloc_lanes/lanes$lanes
bench=$out/obj/bench

# BENCH BUILD
# The bench's initial blocks land in one C++ file of about 200,000 lines, which joins the
# classes built without optimization, since -O1 takes it beyond ten minutes. The design keeps -O1.
mkdir -p $out/runs
make --no-print-directory build/models/kit_cells.v || exit 1
if [ ! -x $bench ] || [ -n "$(find rtl tb -newer $bench -name '*.*v' | head -n 1)" ]; then
    echo "building the bench with $lanes feedback lanes"
    rm -rf $out/obj
    verilator --cc --main --exe --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        -DFUNCTIONAL -DBENCH_DFE_LANES=$lanes --x-initial unique --x-assign unique \
        --output-groups 3 --output-split-cfuncs 1000 --Mdir $out/obj -o bench --top-module karibib_tb -Itb \
        rtl/*.v build/models/kit_cells.v tb/models/sg13g2_slgcp_1.v tb/models/sg13g2_lgcp_1.v \
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
        tb/eq_model.sv tb/vsb_stream.sv tb/test_plan.sv tb/karibib_tb.sv > $out/build.log 2>&1 \
        || { tail -n 20 $out/build.log; exit 1; }
    initial_blocks=$(basename $(grep -l "_eval_initial__TOP__Vtiming__0(" $out/obj/*root__[0-9].cpp | head -n 1) .cpp)
    sed -i "/^  $initial_blocks \\\\$/d" $out/obj/Vkaribib_tb_classes.mk
    echo "VM_CLASSES_SLOW += $initial_blocks" >> $out/obj/Vkaribib_tb_classes.mk
    make -C $out/obj -f Vkaribib_tb.mk -j 3 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $out/build.log 2>&1 \
        || { tail -n 20 $out/build.log; exit 1; }
fi

# RUNS
# A run that the time limit stops or that crashes prints no BENCH line and counts as failed.
seq $first_seed $((first_seed + runs - 1)) | xargs -P $jobs -I SEED sh -c \
    "/usr/bin/time -f '%e s' -o $out/runs/SEED.time timeout $run_seconds $bench +test=margin_move +seed=SEED \
     +period_ns=8.333 > $out/runs/SEED.log 2>&1; echo \$? > $out/runs/SEED.rc"

# SUMMARY
kept=0; high=0; restored=0; failed=0
restored_seeds=""; high_seeds=""; failed_seeds=""
for seed in $(seq $first_seed $((first_seed + runs - 1))); do
    log=$out/runs/$seed.log
    status=$(cat $out/runs/$seed.rc 2>/dev/null || echo none)
    errors=$(sed -n 's/.*watch segment [0-9]*, SEGMENT_ERROR \([0-9]*\)/\1/p' $log | tr '\n' ' ' | sed 's/ $//')
    last=$(sed -n 's/.*, \([0-9]*\) over the last segment/\1/p' $log)
    lag=$(sed -n 's/.*margin_move: lag \(-*[0-9]*\),.*/\1/p' $log)
    verdict=failed
    if grep -q ": restored, D" $log; then
        verdict=restored
    elif grep -q ": relocation done" $log && [ "$status" = 0 ]; then
        if [ "$(grep '^BENCH' $log | tail -n 1)" = "BENCH PASS" ]; then
            verdict=kept
        elif grep -q "BENCH FAIL: error energy .* over the last segment" $log; then
            verdict=high
        fi
    fi
    case $verdict in
        kept) kept=$((kept + 1)) ;;
        high) high=$((high + 1)); high_seeds="$high_seeds $seed" ;;
        restored) restored=$((restored + 1)); restored_seeds="$restored_seeds $seed" ;;
        *) failed=$((failed + 1)); failed_seeds="$failed_seeds $seed" ;;
    esac
    reason=""
    [ $verdict = failed ] && reason="exit $status: $(grep -m 1 'BENCH FAIL' $log | cut -c 1-160)"
    printf "seed %s: %s, lag %s, %s, SEGMENT_ERROR %s, last segment %s %s\n" $seed $verdict "${lag:-?}" \
        "$(tail -n 1 $out/runs/$seed.time 2>/dev/null)" "$errors" "${last:--}" "$reason"
done > $out/seeds.txt

{
    cat $out/seeds.txt
    echo "lanes $lanes, seeds $first_seed to $((first_seed + runs - 1)): kept $kept, kept above the bound $high," \
         "restored $restored, failed $failed"
    [ -n "$restored_seeds" ] && echo "restored seeds:$restored_seeds"
    [ -n "$high_seeds" ] && echo "seeds kept above the bound:$high_seeds"
    [ -n "$failed_seeds" ] && echo "failed seeds:$failed_seeds"
} | tee $out/summary.txt

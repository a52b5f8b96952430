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
# Seeds already run on this build are not run again. A run that the time limit stops or that
# crashes prints no BENCH line and counts as failed.
seq $first_seed $((first_seed + runs - 1)) | xargs -P $jobs -I SEED sh -c \
    "[ $out/runs/SEED.rc -nt $bench ] && exit 0; \
     /usr/bin/time -f '%e s' -o $out/runs/SEED.time timeout $run_seconds $bench +test=margin_move +seed=SEED \
     +period_ns=8.333 > $out/runs/SEED.log 2>&1; echo \$? > $out/runs/SEED.rc"

# VERDICTS
# kept: done, not restored and every check passed. unconverged: done and not restored, but the
# first failure is an end check on the last segment's error energy or decisions. unflagged: the
# first profile did not flag the pre-echo, which depends on the seed's data and noise alone.
for seed in $(seq $first_seed $((first_seed + runs - 1))); do
    log=$out/runs/$seed.log
    status=$(cat $out/runs/$seed.rc 2>/dev/null || echo none)
    errors=$(sed -n 's/.*watch segment [0-9]*, SEGMENT_ERROR \([0-9]*\)/\1/p' $log | tr '\n' ' ' | sed 's/ $//')
    last=$(sed -n 's/.*, \([0-9]*\) over the last segment/\1/p' $log)
    lag=$(sed -n 's/.*margin_move: lag \(-*[0-9]*\),.*/\1/p' $log)
    first_failure=$(grep -m 1 "BENCH FAIL" $log | cut -c 1-160)
    verdict=failed
    if echo "$first_failure" | grep -q "BENCH FAIL: pre-echo flagged at the reset margin"; then
        verdict=unflagged
    elif grep -q ": restored, D" $log; then
        verdict=restored
    elif grep -q ": relocation done" $log && [ "$status" = 0 ]; then
        if [ "$(grep '^BENCH' $log | tail -n 1)" = "BENCH PASS" ]; then
            verdict=kept
        elif echo "$first_failure" | grep -q "over the last segment, at most\|decisions of the last segment differ"; then
            verdict=unconverged
        fi
    fi
    reason=""
    [ $verdict = failed ] || [ $verdict = unconverged ] && reason=" (exit $status: $first_failure)"
    printf "seed %s: %s, lag %s, %s, SEGMENT_ERROR %s, last segment %s%s\n" $seed $verdict "${lag:-?}" \
        "$(tail -n 1 $out/runs/$seed.time 2>/dev/null)" "${errors:--}" "${last:--}" "$reason"
done > $out/seeds.txt

# SUMMARY
count() { grep -c "^seed [0-9]*: $1," $out/seeds.txt; }
seeds() { sed -n "s/^seed \([0-9]*\): $1,.*/\1/p" $out/seeds.txt | tr '\n' ' ' | sed 's/ $//'; }
second=$(sed -n 's/.*SEGMENT_ERROR [0-9]* \([0-9]*\).*/\1/p' $out/seeds.txt | sort -n)
{
    cat $out/seeds.txt
    echo "lanes $lanes, seeds $first_seed to $((first_seed + runs - 1)): kept $(count kept)," \
         "unconverged $(count unconverged), restored $(count restored), unflagged $(count unflagged)," \
         "failed $(count failed)"
    echo "second watch segment: $(echo "$second" | grep -c .) runs, median" \
         "$(echo "$second" | awk '{v[NR] = $1} END {print v[int((NR + 1) / 2)]}'), highest $(echo "$second" | tail -n 1)," \
         "$(echo "$second" | awk '$1 >= 128' | grep -c .) at 128 or above"
    for verdict in restored unconverged unflagged failed; do
        [ $(count $verdict) -gt 0 ] && echo "$verdict seeds: $(seeds $verdict)"
    done
} | tee $out/summary.txt

#!/usr/bin/env bash
set -uo pipefail

usage() {
    echo "usage: scripts/check_lanes1.sh [--fault PATCH]" >&2
    exit 2
}

fault=""
while [ $# -gt 0 ]; do
    case $1 in
        --fault)
            [ $# -ge 2 ] || usage
            fault=$(realpath "$2")
            shift 2
            ;;
        *)
            usage
            ;;
    esac
done

cd "$(dirname "$0")/.."

# The step bound is 160 + 768 / LANES cycles, so 928 with one lane
step_limit=928
threads=4

passed=0
failed=0

result() {
    local status=$1
    shift
    printf '%-4s %s\n' "$status" "$*"
    if [ "$status" = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
}

finish() {
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
    exit $?
}

# SCRATCH COPY
if [ -n "$fault" ]; then
    out=build/lanes1/$(basename "$fault" .patch)
else
    out=build/lanes1/clean
fi
rm -rf "$out"
mkdir -p "$out/tb"
cp -r rtl "$out/rtl"

sed -i 's/^\(\s*parameter int LANES = \)2;/\11;/' "$out/rtl/nsu_pkg.sv"
if [ "$(grep -c '^\s*parameter int LANES = 1;' "$out/rtl/nsu_pkg.sv")" -ne 1 ]; then
    result FAIL "copy: no single 'parameter int LANES = 2' in nsu_pkg to set to 1"
    finish
fi

if [ -n "$fault" ]; then
    if ! patch -p1 -s -d "$out" < "$fault" > "$out/patch.log" 2>&1; then
        result FAIL "copy: $fault does not apply (see $out/patch.log)"
        finish
    fi
    echo "fault $fault applied to the copy"
fi

# The bench copy takes the one-lane step bound in place of 544, because every timed step is checked against it.
sed 's/^\(\s*localparam int STEP_LIMIT = \)544;/\1'"$step_limit"';/' tb/nsu_tb.sv > "$out/tb/nsu_tb.sv"
if [ "$(grep -c "^\s*localparam int STEP_LIMIT = $step_limit;" "$out/tb/nsu_tb.sv")" -ne 1 ]; then
    result FAIL "copy: no single 'localparam int STEP_LIMIT = 544' in tb/nsu_tb.sv"
    finish
fi

rtl_files=$(jq -r '.files[]' designs/nsu_top.json | sed "s#^rtl/#$out/rtl/#")
if [ -z "$rtl_files" ]; then
    result FAIL "copy: no RTL files in designs/nsu_top.json"
    finish
fi

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
models="$sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
$sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
tests/models/sg13g2_slgcp_1.v"

# ELABORATION
if verilator --lint-only -Wall -Wno-fatal --timing -DFUNCTIONAL --top-module nsu_top $models $rtl_files \
        > "$out/lint.log" 2>&1 && ! grep -q '^%Error' "$out/lint.log"; then
    warnings=$(grep -v '/sg13g2_sram/' "$out/lint.log" | grep -c '^%Warning')
    result PASS "verilator elaboration of nsu_top ($warnings lint warnings in $out/lint.log)"
else
    result FAIL "verilator elaboration of nsu_top: $(grep -m1 '^%Error' "$out/lint.log")"
fi

# Lane SRAMs are 512 words with one lane, one per partition
libs=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
for macro in RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist; do
    libs="$libs $sram/lib/${macro}_typ_1p20V_25C.lib"
done
if yosys -q -l "$out/yosys.log" -p "read_liberty -lib $libs; read_slang --top nsu_top $(echo $rtl_files);
        hierarchy -check -top nsu_top; check -assert; flatten;
        select -assert-count 4 t:RM_IHPSG13_2P_512x32_c2_bm_bist; select -assert-none t:RM_IHPSG13_2P_256x32_c2_bm_bist;
        select -assert-count 2 t:RM_IHPSG13_1P_64x64_c2_bm_bist" > /dev/null 2>&1; then
    result PASS "yosys read_slang elaboration of nsu_top, four 512x32 lane SRAMs"
else
    result FAIL "yosys read_slang elaboration of nsu_top: $(grep -m1 -i 'error' "$out/yosys.log")"
fi

# BENCH
if verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique -j $threads \
        --Mdir "$out/obj" --top-module nsu_tb -o bench -CFLAGS -O1 \
        $models $rtl_files "$out/tb/nsu_tb.sv" > "$out/build.log" 2>&1 && [ -x "$out/obj/bench" ]; then
    result PASS "verilator build of the bench"
else
    result FAIL "verilator build of the bench (see $out/build.log)"
    finish
fi

# Every run of the project's bench, named as the sign-off tool names them
mapfile -t plusargs < <(jq -r '.bench.plusargs[]' designs/nsu_top.json)
if [ ${#plusargs[@]} -eq 0 ]; then
    result FAIL "no bench runs in designs/nsu_top.json"
    finish
fi
echo "the bench copy checks every timed step against $step_limit cycles, the one-lane bound"
runs=()
for args in "${plusargs[@]}"; do
    run=$(echo "$args" | sed 's/^+//; s/ +/,/g')
    runs+=("$run")
    while [ "$(jobs -r | wc -l)" -ge $threads ]; do
        wait -n
    done
    (
        "$out/obj/bench" +verilator+seed+1 $args +period_ns=7.14 > "$out/run.$run.log" 2>&1
        echo $? > "$out/run.$run.rc"
    ) &
done
wait
for run in "${runs[@]}"; do
    log=$out/run.$run.log
    rc=$(cat "$out/run.$run.rc" 2>/dev/null || echo missing)
    cycles=$(grep -E -o 'longest step [0-9]+|step_cycles [0-9]+' "$log" | grep -E -o '[0-9]+$' | sort -n | tail -1)
    if [ "$rc" = 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' "$log"; then
        result PASS "bench run $run${cycles:+, longest step $cycles cycles}"
    else
        result FAIL "bench run $run (exit $rc): $(grep -m1 'ERROR\|%Error\|BENCH FAIL' "$log")"
    fi
done

# MODEL
model_cases=$(for setup in tests/cases/*/setup.mem; do basename "$(dirname "$setup")"; done)
if [ -z "$model_cases" ]; then
    result FAIL "no vector cases under tests/cases"
    finish
fi
printf '%s\n' $model_cases | xargs -P $threads -I{} sh -c \
    "python3 model/nsu_model.py --lanes 1 tests/cases/{} > '$out/model_{}.log' 2>&1; echo \$? > '$out/model_{}.rc'"
for case in $model_cases; do
    rc=$(cat "$out/model_$case.rc" 2>/dev/null || echo missing)
    if [ "$rc" = 0 ]; then
        result PASS "model replay at LANES = 1: $(tail -1 "$out/model_$case.log")"
    else
        result FAIL "model replay at LANES = 1 of $case (exit $rc): $(tail -1 "$out/model_$case.log")"
    fi
done

finish

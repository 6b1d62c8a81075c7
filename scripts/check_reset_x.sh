#!/usr/bin/env bash
set -uo pipefail

usage() {
    echo "usage: scripts/check_reset_x.sh [--fault PATCH] [--rtl DIR] [--out DIR]" >&2
    exit 2
}

fault=""
rtl_dir=""
out=""
while [ $# -gt 0 ]; do
    case $1 in
        --rtl)
            [ $# -ge 2 ] || usage
            rtl_dir=$(realpath "$2")
            shift 2
            ;;
        --out)
            [ $# -ge 2 ] || usage
            out=$(realpath -m "$2")
            shift 2
            ;;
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

stop() {
    echo "FAIL $*"
    echo "0 passed, 1 failed"
    exit 1
}

# SCRATCH COPY
# The RTL is the frozen design's unless --rtl names another copy (the ECO's)
if [ -z "$out" ] && [ -n "$fault" ]; then
    out=build/reset_x/$(basename "$fault" .patch)
elif [ -z "$out" ]; then
    out=build/reset_x/clean
fi
rm -rf "$out"
mkdir -p "$out"
cp -r "${rtl_dir:-rtl}" "$out/rtl"

if [ -n "$fault" ]; then
    patch -p1 -s -d "$out" < "$fault" > "$out/patch.log" 2>&1 || stop "$fault does not apply (see $out/patch.log)"
    echo "fault $fault applied to the copy"
fi

rtl_files=$(jq -r '.files[]' designs/nsu_top.json | sed "s#^rtl/#$out/rtl/#")
[ -n "$rtl_files" ] || stop "no RTL files in designs/nsu_top.json"

# SIMULATION
# Icarus keeps four-state values and no initial randomisation, so every flop starts unknown.
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
iverilog -g2012 -DFUNCTIONAL -s reset_x_tb -o "$out/bench.vvp" \
    "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    tests/models/sg13g2_slgcp_1.v \
    $rtl_files \
    tests/benches/reset_x_tb.sv > "$out/compile.log" 2>&1 || stop "icarus compile (see $out/compile.log)"

timeout 170 vvp -n "$out/bench.vvp" > "$out/run.log" 2>&1
rc=$?
grep -E '^(PASS|FAIL) ' "$out/run.log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run.log" | tail -1)
if [ -z "$summary" ]; then
    stop "simulation ended without a result, exit $rc (see $out/run.log)"
fi
echo "$summary"
if [ "$rc" -ne 0 ] || [ "${summary#* passed, }" != "0 failed" ]; then
    exit 1
fi

#!/usr/bin/env bash
set -euo pipefail

usage() {
    echo "usage: scripts/check_scan.sh --level partition|top [--fault NAME] [--netlist FILE.v|FILE.odb]" >&2
    echo "       [--partition-netlist FILE.v] [--partition-chains FILE] [--top-chains FILE] [--out DIR]" >&2
    echo "faults: skip_flop tie_scd wrong_length bad_report" >&2
    exit 2
}

stop() {
    echo "FAIL $*" >&2
    echo "scan check failed" >&2
    exit 1
}

level=""
fault=""
netlist=""
partition_netlist=build/nsu_partition/final.v
partition_chains=build/nsu_partition/scan_chains.rpt
top_chains=build/nsu_top/scan_chains.rpt
while [ $# -gt 0 ]; do
    [ $# -ge 2 ] || usage
    case $1 in
        --level) level=$2 ;;
        --fault) fault=$2 ;;
        --netlist) netlist=$(realpath -m "$2") ;;
        --partition-netlist) partition_netlist=$(realpath -m "$2") ;;
        --partition-chains) partition_chains=$(realpath -m "$2") ;;
        --top-chains) top_chains=$(realpath -m "$2") ;;
        --out) out=$(realpath -m "$2") ;;
        *) usage ;;
    esac
    shift 2
done

cd "$(dirname "$0")/.."

case $level in
    partition) design=nsu_partition final=final ;;
    top) design=nsu_top final=eco ;;
    *) usage ;;
esac
case $fault in
    ""|skip_flop|tie_scd|wrong_length|bad_report) ;;
    *) usage ;;
esac
# The top's final layout is the one after its timing ECO
netlist=${netlist:-build/$design/$final.v}
threads=4
seed=1

out=${out:-build/scan_check/$level}
rm -rf "$out"
mkdir -p "$out"
echo "scan flush of $design from $netlist${fault:+, fault $fault}"

# INPUTS
[ -n "${PDK_ROOT:-}" ] || stop "PDK_ROOT is not set"
for tool in verilator openroad yosys python3 timeout; do
    command -v $tool > /dev/null || stop "$tool is not on PATH"
done
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
clock_gate=tests/models/sg13g2_slgcp_1.v
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
case_sdc=constraints/$design.shift.case.sdc
required="$netlist $partition_chains $case_sdc $liberty $clock_gate"
if [ $level = top ]; then
    required="$required $partition_netlist $top_chains"
fi
for file in $required; do
    [ -s "$file" ] || stop "missing or empty input $file"
done

# NETLIST FROM A DATABASE
if [[ $netlist == *.odb ]]; then
    partition_lef=build/nsu_partition/nsu_partition.lef
    [ -s $partition_lef ] || stop "missing or empty input $partition_lef"
    started=$SECONDS
    if ! ODB=$netlist PARTITION_LEF=$partition_lef NETLIST=$out/netlist.v timeout 300 openroad -no_init -no_splash \
            -exit -threads 1 -log "$out/netlist.log" scripts/scan_netlist.tcl > /dev/null 2>&1 \
            || [ ! -s "$out/netlist.v" ]; then
        stop "openroad did not write a netlist from $netlist (see $out/netlist.log)"
    fi
    echo "netlist written from $netlist in $((SECONDS - started)) s"
    netlist=$out/netlist.v
fi

# CELL MODELS
# The kit's Verilog models lose registers in Verilator even with their timing checks' delayed pins driven
# (a chain of 1143 measured 1121), because their primitive flops race along the clock tree. The cells'
# functions are read from the kit's Liberty instead. That leaves out the clock gate, which comes from the
# project's own model.
cells=$out/sg13g2_stdcell_functional.v
if ! timeout 120 yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $cells" \
        > /dev/null 2>&1 || [ ! -s "$cells" ]; then
    stop "yosys wrote no cell models from $liberty (see $out/cells.log)"
fi

# BENCH
prepare=(python3 scripts/scan_flush.py prepare --level $level --out "$out" --netlist "$netlist"
    --partition-chains "$partition_chains" --case-sdc "$case_sdc" --srams "$srams" --cells "$cells" "$clock_gate")
if [ $level = top ]; then
    prepare+=(--partition-netlist "$partition_netlist" --top-chains "$top_chains")
fi
if [ -n "$fault" ]; then
    prepare+=(--fault "$fault")
fi
timeout 300 "${prepare[@]}" || stop "no bench was written for $netlist (exit $?)"

# BUILD
# At the top, Verilator would convert each of the four partition copies on its own. As a hierarchical
# block the partition is converted once, which takes the build from about four minutes to two and a half.
started=$SECONDS
mapfile -t files < "$out/files.txt"
hierarchy=()
if [ $level = top ]; then
    printf '`verilator_config\nhier_block -module "nsu_partition"\n' > "$out/hierarchy.vlt"
    hierarchy=(--hierarchical "$out/hierarchy.vlt")
fi
if ! timeout 900 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
        -Wno-UNOPTFLAT -Wno-COMBDLY --x-initial unique --x-assign unique -j $threads --Mdir "$out/obj" \
        --top-module scan_flush_tb -o bench -CFLAGS -O0 "${hierarchy[@]}" "${files[@]}" > "$out/build.log" 2>&1 \
        || [ ! -x "$out/obj/bench" ]; then
    stop "verilator build failed or timed out: $(grep -m1 '%Error' "$out/build.log" || tail -1 "$out/build.log")"
fi
echo "verilator build in $((SECONDS - started)) s"

# SHIFT
started=$SECONDS
status=0
timeout 300 "$out/obj/bench" +verilator+seed+$seed +verilator+rand+reset+2 > "$out/run.log" 2>&1 || status=$?
if [ $status -ne 0 ] || grep -q '%Error\|%Fatal' "$out/run.log" || [ ! -s "$out/trace.txt" ]; then
    stop "simulation failed, timed out or wrote no trace, exit $status (see $out/run.log)"
fi
echo "shift simulation in $((SECONDS - started)) s"

python3 scripts/scan_flush.py judge --out "$out" || stop "see $out/scan_check.rpt"
echo "scan check passed"

#!/usr/bin/env bash
set -uo pipefail

program=scripts/check_budgets.sh
check=budgets
source "$(dirname "$0")/flat_common.sh"
clock_limits=""

# FAULTS
case $fault in
    "") ;;
    tight-budget)
        partition_sdc_override="constraints/nsu_partition.func.sdc=tests/cases/flat_timing/nsu_partition.func.tight.sdc"
        modes=func corners=slow ;;
    *)
        echo "no fault $fault (tight-budget)" >&2
        exit 2 ;;
esac
start_fault "modes ${modes:-all}, corners $corners"

# PARTITION BUDGETS
# The partition's own constraints of each mode, as its sign-off configuration lists them, read on its netlist
table=$(mode_table signoff/nsu_partition.toml)
[ -n "$table" ] || { result FAIL "signoff/nsu_partition.toml lists no mode"; finish; }
for mode in ${modes:-$(echo "$table" | cut -d' ' -f1)}; do
    sdc=$(echo "$table" | awk -v mode="$mode" '$1 == mode { $1 = ""; print }')
    if [ -n "$partition_sdc_override" ]; then
        sdc=${sdc/${partition_sdc_override%%=*}/${partition_sdc_override#*=}}
    fi
    mkdir -p "$out/partition_$mode"
    rm -f "$out/partition_$mode/budgets.tsv"
    tool_args=(-no_splash -exit)
    [ "$(basename "$sta_tool")" = openroad ] && tool_args=(-no_init -no_splash -exit -threads 1)
    FLAT_OUT=$out/partition_$mode FLAT_SDC="$sdc" PARTITION_NETLIST=$partition_netlist \
        timeout 600 "$sta_tool" "${tool_args[@]}" scripts/partition_budgets.tcl > "$out/partition_$mode/budgets.log" 2>&1
    if [ "$(tail -1 "$out/partition_$mode/budgets.tsv" 2>/dev/null)" = END ]; then
        result PASS "partition budgets of mode $mode from$sdc: $(grep -c '^port' "$out/partition_$mode/budgets.tsv") port delays"
    else
        result FAIL "partition budgets of mode $mode: not written; see $out/partition_$mode/budgets.log"
    fi
done

run_sessions scripts/check_budgets.tcl
read_sessions
finish

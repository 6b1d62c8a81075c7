#!/usr/bin/env bash
set -uo pipefail

program=scripts/check_clocks.sh
check=clocks
source "$(dirname "$0")/flat_common.sh"

# FAULTS
case $fault in
    "") ;;
    skew-limit)
        top_limits=tests/cases/check_clocks/tight.limits.toml
        modes=func corners=slow ;;
    slew-limit)
        extra_sdc=tests/cases/check_clocks/clock_slew.sdc
        modes=func corners=slow ;;
    *)
        echo "no fault $fault (skew-limit, slew-limit)" >&2
        exit 2 ;;
esac
start_fault "modes ${modes:-all}, corners $corners"

top_goals=$(clock_goals top "$top_limits") || { result FAIL "limits: $top_limits unreadable"; finish; }
partition_goals=$(clock_goals partition "$partition_limits") || { result FAIL "limits: $partition_limits unreadable"; finish; }
clock_limits="$top_goals $partition_goals"
echo "clock goals: $(echo ${top_goals:-none in $top_limits}); $(echo ${partition_goals:-none in $partition_limits})"

run_sessions scripts/check_clocks.tcl
read_sessions
finish

#!/usr/bin/env bash
set -uo pipefail

program=scripts/check_flat_timing.sh
check=flat_timing
source "$(dirname "$0")/flat_common.sh"
clock_limits=""

# FAULTS
case $fault in
    "") ;;
    period)
        extra_sdc=tests/cases/flat_timing/period_cut.sdc
        modes=func corners=fast ;;
    missing-spef)
        partition_spef[slow]=build/flat_timing/absent.spef
        modes=func corners=slow ;;
    unannotated)
        # A development run judges the partition's own drivers, which this file leaves unannotated
        partition_spef[slow]=tests/cases/flat_timing/clock_only.spef
        development=1 modes=func corners=slow ;;
    black-box)
        partition_netlist=tests/cases/flat_timing/other_module.v
        modes=func corners=slow ;;
    *)
        echo "no fault $fault (period, missing-spef, unannotated, black-box)" >&2
        exit 2 ;;
esac
start_fault "modes $modes, corners $corners"

run_sessions scripts/flat_timing.tcl
read_sessions
finish

usage() {
    cat >&2 <<EOF
usage: $program [--fault NAME] [--development] [--modes "func shift"] [--corners "slow fast"]
       [--partition-netlist FILE] [--top-netlist FILE] [--partition-spef-slow FILE] [--partition-spef-fast FILE]
       [--top-spef-slow FILE] [--top-spef-fast FILE] [--out DIR]
EOF
    exit 2
}

cd "$(dirname "$0")/.."

fault=""
development=0
modes=""
corners="slow fast"
partition_netlist=build/nsu_partition/final.v
top_netlist=build/nsu_top/eco.v
declare -A partition_spef=([slow]=build/nsu_partition/final_slow.spef [fast]=build/nsu_partition/final_fast.spef)
declare -A top_spef=([slow]=build/nsu_top/eco_slow.spef [fast]=build/nsu_top/eco_fast.spef)
out=build/flat_timing
while [ $# -gt 0 ]; do
    [ "$1" = --development ] || [ $# -ge 2 ] || usage
    case $1 in
        --fault) fault=$2 ;;
        --development) development=1; shift; continue ;;
        --modes) modes=$2 ;;
        --corners) corners=$2 ;;
        --partition-netlist) partition_netlist=$2 ;;
        --top-netlist) top_netlist=$2 ;;
        --partition-spef-slow) partition_spef[slow]=$2 ;;
        --partition-spef-fast) partition_spef[fast]=$2 ;;
        --top-spef-slow) top_spef[slow]=$2 ;;
        --top-spef-fast) top_spef[fast]=$2 ;;
        --out) out=$2 ;;
        *) usage ;;
    esac
    shift 2
done
# Each check has a folder of its own, so that the checks can run side by side
out=$out/$check

sta_tool=${STA:-sta}
session_timeout=${SESSION_TIMEOUT:-1800}
jobs_at_once=4

# A fault may replace these
extra_sdc=""
partition_sdc_override=""
top_limits=signoff/nsu_top.clocks.toml
partition_limits=signoff/nsu_partition.clocks.toml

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

# The modes and their SDC files, one mode a line, as a sign-off configuration lists them
mode_table() {
    python3 -c '
import sys, tomllib
with open(sys.argv[1], "rb") as handle:
    for mode in tomllib.load(handle).get("mode", []):
        print(mode["name"], " ".join(mode["sdc"]))
' "$1"
}

# Goals on clock skew and latency in a limits file, as "LEVEL FIGURE VALUE" words
clock_goals() {
    python3 -c '
import sys, tomllib
with open(sys.argv[2], "rb") as handle:
    for goal in tomllib.load(handle).get("goal", []):
        if goal.get("figure") in ("clock_skew_ns", "clock_latency_ns") and "max" in goal:
            print(sys.argv[1], goal["figure"], goal["max"])
' "$1" "$2"
}

start_fault() {
    if [ -n "$fault" ]; then
        out=$out/fault_$fault
        rm -rf "$out"
        echo "fault $fault: $1"
    fi
    mkdir -p "$out"
}

# The top's parasitics with the partition's stitched in for each copy, one file for each corner
declare -A stitched_spef=()
stitch_parasitics() {
    local corner
    for corner in $corners; do
        stitched_spef[$corner]=$out/stitched_$corner.spef
        rm -f "${stitched_spef[$corner]}"
        if ! python3 scripts/stitch_spef.py "${top_spef[$corner]}" "${partition_spef[$corner]}" \
            "${stitched_spef[$corner]}" > "$out/stitch_$corner.log" 2>&1; then
            result FAIL "$corner: the parasitics were not stitched: $(tail -1 "$out/stitch_$corner.log")"
            rm -f "${stitched_spef[$corner]}"
        fi
    done
}

# One session for each mode and corner, four at a time with one thread each
run_sessions() {
    local script=$1
    local table
    table=$(mode_table signoff/nsu_top.toml) || { result FAIL "signoff/nsu_top.toml: no modes read"; finish; }
    [ -n "$table" ] || { result FAIL "signoff/nsu_top.toml lists no mode"; finish; }
    [ -n "$modes" ] || modes=$(echo "$table" | cut -d' ' -f1)
    sessions=()
    [ "$development" = 1 ] || stitch_parasitics
    local mode corner sdc session
    for mode in $modes; do
        sdc=$(echo "$table" | awk -v mode="$mode" '$1 == mode { $1 = ""; print }')
        [ -n "$sdc" ] || { result FAIL "signoff/nsu_top.toml has no mode $mode"; continue; }
        for corner in $corners; do
            case $corner in
                slow | fast) ;;
                *) result FAIL "no corner $corner (slow or fast)"; continue ;;
            esac
            session=$out/${mode}_$corner
            mkdir -p "$session"
            rm -f "$session/$check.result" "$session/$check.rc"
            sessions+=("$session")
            while [ "$(jobs -r | wc -l)" -ge $jobs_at_once ]; do
                wait -n
            done
            (
                local top=""
                [ "$development" = 1 ] || top=${stitched_spef[$corner]}
                local tool_args=(-no_splash -exit)
                [ "$(basename "$sta_tool")" = openroad ] && tool_args=(-no_init -no_splash -exit -threads 1)
                FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$session FLAT_SDC="$sdc $extra_sdc" \
                    PARTITION_NETLIST=$partition_netlist TOP_NETLIST=$top_netlist \
                    PARTITION_SPEF=${partition_spef[$corner]} TOP_SPEF=$top FLAT_DEVELOPMENT=$development THREADS=1 \
                    BUDGETS=$out/partition_$mode/budgets.tsv CLOCK_LIMITS="$clock_limits" \
                    timeout "$session_timeout" "$sta_tool" "${tool_args[@]}" "$script" > "$session/$check.log" 2>&1
                echo $? > "$session/$check.rc"
            ) &
        done
    done
    wait
}

# A session's verdicts are its result file, which must end in END
read_sessions() {
    local session rc name line
    for session in "${sessions[@]}"; do
        name=$(basename "$session" | tr _ /)
        rc=$(cat "$session/$check.rc" 2>/dev/null || echo missing)
        if [ ! -f "$session/$check.result" ] || [ "$(tail -1 "$session/$check.result")" != END ]; then
            line=$(grep -m1 -E '^(Error|\[ERROR)|Segmentation|Killed' "$session/$check.log")
            [ "$rc" = 124 ] && line="timed out after $session_timeout s"
            result FAIL "$name: the session ended without a verdict (exit $rc${line:+: $line}); see $session/$check.log"
            continue
        fi
        while read -r status line; do
            [ "$status" = END ] && continue
            case $status in
                PASS | FAIL) result "$status" "$name: $line" ;;
                *) result FAIL "$name: unreadable verdict '$status $line'" ;;
            esac
        done < "$session/$check.result"
        if [ "$rc" != 0 ] && ! grep -q '^FAIL' "$session/$check.result"; then
            result FAIL "$name: the session exited with $rc; see $session/$check.log"
        fi
    done
    if [ "$development" = 1 ]; then
        echo "development run: no top parasitics were read"
    fi
}

#!/bin/sh
set -u

work=$(mkdir -p "$1" && cd "$1" && pwd) || exit 1
shift
project=$(cd "$(dirname "$0")/.." && pwd)

fail() {
    echo "FAIL reset start: $*"
    exit 1
}

[ -n "${SIM_RUN:-}" ] || fail "no simulator command in SIM_RUN"
[ -n "${SIM_RANDOM:-}" ] || fail "no random start options in SIM_RANDOM"
[ -n "${CELL_MODEL_DIR:-}" ] || fail "no cell model folder in CELL_MODEL_DIR"
[ -n "${SEEDS:-}" ] || fail "no seeds in SEEDS"
[ $# -gt 0 ] || fail "no reset cases given"
design=${DESIGN_JSON:-$project/design.json}
period=${PERIOD_NS:-1.176}
[ -f "$design" ] || fail "no design description $design"
echo "$period" | grep -Eq '^[0-9]+\.[0-9]+$' || fail "clk_core period '$period' is not a number of ns"

# SOURCES
# The design's own files in the order of the design description, the kit cells that the
# clocking wrappers instantiate, the SRAM models and the testbench.
"$project/scripts/cell_models.sh" "$CELL_MODEL_DIR" R > "$work/cells.v" || fail "cell models not built"
{
    echo "$work/cells.v"
    echo "$project/models/fakeregfile_64x64.sv"
    echo "$project/models/fakeregfile_128x64.sv"
    python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' \
        "$design" | sed "s|^|$project/|"
} > "$work/files.f" || fail "no file list from $design"
grep -q 'tb/bream_ftc_tb.sv' "$work/files.f" || fail "no testbench in $design"

# RUNS
# A case is ORDER:FALL_CORE:FALL_TAP:FALL_CFG[:PLUSARG], with - for a reset that is not applied.
# Each case runs once per seed, THREADS at a time, and leaves its log and exit status. The
# clk_core period comes last, as the bench's other runs take it.
rm -f "$work"/run_*.log "$work"/run_*.status "$work/jobs"
number=0
for case in "$@"; do
    number=$((number + 1))
    echo "$case" | awk -F: 'NF < 4 || NF > 5 { exit 1 }' || fail "case $case is not ORDER:CORE:TAP:CFG[:PLUSARG]"
    plusargs=$(echo "$case" | awk -F: -v period="$period" '{
        line = "+test=reset_start +order=" $1
        if ($2 != "-") line = line " +fall_core=" $2
        if ($3 != "-") line = line " +fall_tap=" $3
        if ($4 != "-") line = line " +fall_cfg=" $4
        if (NF == 5) line = line " " $5
        print line " +period_ns=" period }')
    for seed in $SEEDS; do
        random=$(echo "$SIM_RANDOM" | sed "s/@SEED@/$seed/g")
        echo "$number $seed $plusargs $random" >> "$work/jobs"
    done
done

export SIM_RUN TIMEOUT_S="${TIMEOUT_S:-300}" work
< "$work/jobs" xargs -P "${THREADS:-1}" -L 1 sh -c '
    name="run_$0_$1"
    seed=$1
    shift 1
    timeout "$TIMEOUT_S" $SIM_RUN -f "$work/files.f" --top bream_ftc_tb --seed "$seed" +seed="$seed" "$@" \
        > "$work/$name.log" 2>&1
    echo $? > "$work/$name.status"
'

# VERDICTS
# A run passes when the simulator exits 0 and the bench's last verdict is BENCH PASS.
failed=0
total=0
number=0
for case in "$@"; do
    number=$((number + 1))
    for seed in $SEEDS; do
        total=$((total + 1))
        name="run_${number}_${seed}"
        log="$work/$name.log"
        label="case $number ($case) seed $seed"
        status=$(cat "$work/$name.status" 2>/dev/null)
        verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" 2>/dev/null | tail -1)
        if [ ! -s "$log" ] || [ -z "$status" ]; then
            reason="no log"
        elif [ "$status" = 124 ]; then
            reason="time-out after $TIMEOUT_S s"
        elif [ "$status" != 0 ]; then
            reason="simulator exit $status: $(grep -m1 -iE 'error|fatal' "$log")"
        elif [ "$verdict" != "BENCH PASS" ] || grep -q '^BENCH FAIL' "$log"; then
            reason="$(grep -m1 '^FAIL' "$log")"
            [ -n "$reason" ] || reason="no BENCH PASS line"
        else
            reason=""
        fi
        if [ -z "$reason" ]; then
            echo "PASS $label"
        else
            echo "FAIL $label: $reason"
            failed=$((failed + 1))
        fi
    done
done

[ $failed -eq 0 ] || fail "$failed of $total runs failed, logs in $work"
echo "PASS reset start: $total runs from random starts, $# reset cases and seeds $SEEDS at a clk_core period of $period ns"

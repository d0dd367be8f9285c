#!/bin/sh
set -u

work=$(mkdir -p "$1" && cd "$1" && pwd) || exit 1
project=$(cd "$(dirname "$0")/.." && pwd)

fail() {
    echo "FAIL four-state check: $*"
    exit 1
}

[ -n "${SIM_RUN:-}" ] || fail "no simulator command in SIM_RUN"
[ -n "${CELL_MODEL_DIR:-}" ] || fail "no cell model folder in CELL_MODEL_DIR"
core_period=${CORE_PERIOD_PS:-1176}
tap_period=${TAP_PERIOD_PS:-1280}
for period in "$core_period" "$tap_period"; do
    echo "$period" | grep -Eq '^[1-9][0-9]*$' || fail "clock period '$period' is not a number of ps"
done

# SOURCES
# The RTL files come in the order that the design description lists them. The clocking wrappers
# instantiate kit cells, which take the kit's own models.
"$project/scripts/cell_models.sh" "$CELL_MODEL_DIR" R > "$work/cells.v" || fail "cell models not built"
{
    echo "$work/cells.v"
    echo "$project/models/fakeregfile_64x64.sv"
    echo "$project/models/fakeregfile_128x64.sv"
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
        "${DESIGN_JSON:-$project/design.json}" | sed "s|^|$project/|"
    echo "$project/tb/xcheck_tb.sv"
} > "$work/files.f"
grep -q 'rtl/bream_ftc.sv' "$work/files.f" || fail "no RTL file list in design.json"

# RUNS
# The same reset sequence runs with scan_clk running and with scan_clk tied low.
status=0
unknown_names=""
for variant in running low; do
    plusargs="+core_period_ps=$core_period +tap_period_ps=$tap_period"
    [ $variant = low ] && plusargs="$plusargs +scan_clk_low"
    $SIM_RUN -f "$work/files.f" --top xcheck_tb --seed 1 $plusargs > "$work/sim_$variant.log" 2>&1
    result=$?
    echo "scan_clk $variant:"
    grep -E '^clocks:' "$work/sim_$variant.log"
    grep -E '^ *(Output|[a-z_]+ +(tap|core|cfg|any) )' "$work/sim_$variant.log"
    grep -E 'is unknown' "$work/sim_$variant.log" | head -12
    unknown_names="$unknown_names $(sed -n 's/^unknown after reset://p' "$work/sim_$variant.log")"
    if [ $result -ne 0 ] || ! grep -q '^no control output unknown after reset' "$work/sim_$variant.log"; then
        grep -iE 'error|fatal' "$work/sim_$variant.log" | head -5
        echo "  run failed with exit $result, see $work/sim_$variant.log"
        status=1
    fi
done

unknown_names=$(echo $unknown_names | tr ' ' '\n' | sort -u | paste -sd ' ' -)
[ -z "$unknown_names" ] || fail "$unknown_names unknown after the minimum-length resets"
[ $status -eq 0 ] || fail "a control output was never sampled, or a run did not complete"
echo "PASS four-state check: no control output unknown after the minimum-length resets, with scan_clk running and tied low"

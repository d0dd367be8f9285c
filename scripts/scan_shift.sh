#!/bin/sh
set -u

netlist=$1
chain_file=$2
work=$(mkdir -p "$3" && cd "$3" && pwd) || exit 1
project=$(cd "$(dirname "$0")/.." && pwd)

fail() {
    echo "FAIL scan shift: $*"
    exit 1
}

for file in "$netlist" "$chain_file"; do
    [ -f "$file" ] || fail "missing $file"
done
[ -n "${SIM_RUN:-}" ] || fail "no simulator command in SIM_RUN"
[ -n "${CELL_MODEL_DIR:-}" ] || fail "no cell model folder in CELL_MODEL_DIR"

# CHAIN SUMMARY
# One line per chain: index, length and inversion. The length in the header must match the
# flops listed, and every inverting flop flips the bit once.
awk '
    $1 == "chain" { chain = $2; declared[chain] = $6; count[chain] = 0; flips[chain] = 0; chains++ }
    $1 == "flop" { count[chain]++; if ($3 == "inverting") flips[chain]++ }
    END {
        for (c = 0; c < chains; c++) {
            if (!(c in declared) || declared[c] != count[c]) {
                printf "chain %d declares %s flops and lists %d\n", c, declared[c], count[c] > "/dev/stderr"
                bad = 1
            }
            print c, count[c], flips[c] % 2
        }
        exit bad
    }' "$chain_file" > "$work/chains.txt" || fail "chain file $chain_file is inconsistent"

# CELL MODELS
"$project/scripts/cell_models.sh" "$CELL_MODEL_DIR" R L SL > "$work/cells.v" || fail "cell models not built"

cat > "$work/files.f" <<EOF
$work/cells.v
$project/models/fakeregfile_64x64.sv
$project/models/fakeregfile_128x64.sv
$netlist
$project/tb/scan_shift_tb.sv
EOF

# SIMULATION
$SIM_RUN ${SIM_NETLIST_ARGS:-} -f "$work/files.f" --top scan_shift_tb --seed 1 \
    +chains="$work/chains.txt" > "$work/sim.log" 2>&1
status=$?

grep -E '^(Chain| *[0-9]+ +[0-9]+ )' "$work/sim.log"
grep -E '^chain [0-9]+ cycle' "$work/sim.log" | head -20
if [ $status -ne 0 ] || ! grep -q '^all 16 chains shifted' "$work/sim.log"; then
    grep -iE 'error|fatal' "$work/sim.log" | head -5
    fail "simulation exit $status, see $work/sim.log"
fi
echo "PASS scan shift: $(grep '^all 16 chains shifted' "$work/sim.log")"

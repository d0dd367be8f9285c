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
core_period=${CORE_PERIOD_PS:-1176}
tap_period=${TAP_PERIOD_PS:-1280}
for period in "$core_period" "$tap_period"; do
    echo "$period" | grep -Eq '^[1-9][0-9]*$' || fail "clock period '$period' is not a number of ps"
done

# CHAIN SUMMARY
# One line per chain for the testbench: index, length and inversion. Every line of the chain file
# must parse, the header length and the segment lengths must match the flops listed, and a lockup
# latch must stand between two segments of different clock domains.
awk -v chains=16 '
    function bad(message) { printf "line %d: %s\n", NR, message > "/dev/stderr"; failed = 1 }
    function close_segment() {
        if (segment != "" && listed != segment_length) bad("segment " segment " declares " segment_length " flops and lists " listed)
        segment = ""
    }
    $1 == "chain" && NF == 6 && $2 ~ /^[0-9]+$/ && $2 + 0 < chains && $3 == "scan_in[" $2 "]" && $4 == "scan_out[" $2 "]" && $5 == "length" && $6 ~ /^[0-9]+$/ {
        if (chain != "") bad("chain " $2 " starts before chain " chain " ends")
        if ($2 in declared) bad("chain " $2 " given twice")
        chain = $2; declared[chain] = $6; count[chain] = 0; flips[chain] = 0
        domain = ""; latched = 0; segments[chain] = 0
        next
    }
    $1 == "segment" && NF == 3 && $2 ~ /^clk_[a-z]+$/ && $3 ~ /^[1-9][0-9]*$/ && chain != "" {
        close_segment()
        if (segments[chain] > 0 && !latched) bad("segment " $2 " of chain " chain " follows no lockup latch")
        if (latched && $2 == domain) bad("lockup latch of chain " chain " between two segments of " $2)
        domain = $2; segment = $2; segment_length = $3; listed = 0; latched = 0
        path[chain] = path[chain] (segments[chain]++ ? " > " : "") $2 " " $3
        next
    }
    $1 == "latch" && NF == 2 && segment != "" {
        close_segment()
        latched = 1
        next
    }
    $1 == "flop" && NF == 3 && ($3 == "inverting" || $3 == "noninverting") && segment != "" {
        count[chain]++; listed++
        if ($3 == "inverting") flips[chain]++
        next
    }
    $1 == "end" && NF == 2 && segment != "" {
        close_segment()
        if (declared[chain] != count[chain]) bad("chain " chain " declares " declared[chain] " flops and lists " count[chain])
        ended[chain] = 1; chain = ""
        next
    }
    { bad("not a chain definition line: " $0) }
    END {
        if (chain != "") bad("chain " chain " has no end")
        for (c = 0; c < chains; c++) {
            if (!(c in ended)) {
                bad("no chain " c)
                continue
            }
            print c, count[c], flips[c] % 2
            printf "chain %d: %s\n", c, path[c] > "/dev/stderr"
        }
        exit failed
    }' "$chain_file" > "$work/chains.txt" 2> "$work/chain_file.log"
status=$?
grep -E ' > ' "$work/chain_file.log"
grep '^line' "$work/chain_file.log" | head -5
[ $status -eq 0 ] || fail "chain file $chain_file does not parse"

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
    +chains="$work/chains.txt" +core_period_ps="$core_period" +tap_period_ps="$tap_period" > "$work/sim.log" 2>&1
status=$?

grep -E '^(functional clocks|Chain| *[0-9]+ +[0-9]+ )' "$work/sim.log"
grep -E '^chain [0-9]+ cycle' "$work/sim.log" | head -20
if [ $status -ne 0 ] || ! grep -q '^all 16 chains shifted' "$work/sim.log"; then
    grep -iE 'error|fatal' "$work/sim.log" | head -5
    fail "simulation exit $status, see $work/sim.log"
fi
echo "PASS scan shift: $(grep '^all 16 chains shifted' "$work/sim.log")"

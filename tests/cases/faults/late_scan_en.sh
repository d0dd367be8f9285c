#!/bin/sh
# Deliberate test bug: the scan_en port net of a copy of the final SPEF gets 2 pF at its port node,
# so that scan_en reaches the SE pins late. Run from the root of a copy of the project, never on
# the build itself.
set -eu

spef=${1:-build/flow/results/asap7/bream_ftc/base/6_final.spef}
[ -f "$spef" ] || { echo "late scan_en: no SPEF at $spef"; exit 1; }

# The damaged file is written beside the copy and moved over it, so that a linked original is
# never written through.
awk -v added=2.0 '
    $1 == "*NAME_MAP" { in_map = 1 }
    $1 == "*PORTS" || $1 == "*D_NET" { in_map = 0 }
    in_map && $2 == "scan_en" { index_name = $1 }
    $1 == "*D_NET" && index_name != "" && $2 == index_name { in_net = 1; $3 = $3 + added; found++ }
    in_net && $1 == "*END" { in_net = 0 }
    in_net && $2 == "scan_en" && $3 ~ /^[0-9.eE+-]+$/ { $3 = $3 + added; raised++ }
    { print }
    END { if (found != 1 || raised != 1) { print "late scan_en: scan_en net not found" > "/dev/stderr"; exit 1 } }
' "$spef" > "$spef.late"
mv "$spef.late" "$spef"
echo "late scan_en: 2 pF added at the scan_en port node of $spef"

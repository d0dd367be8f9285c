#!/bin/sh
set -u

model_dir=$1
shift

# The kit models only the RVT cells. LVT and SLVT cells behave alike, so their models are the
# RVT ones renamed, and the common primitives are kept once.
ls "$model_dir"/asap7sc7p5t_*.v > /dev/null 2>&1 || { echo "no cell models in $model_dir" >&2; exit 1; }
for vt in "$@"; do
    awk -v vt="$vt" '
        /^primitive / { split($2, name, "("); skip = (vt != "R") || (name[1] in seen); seen[name[1]] = 1 }
        !skip { if (vt != "R") gsub(/_ASAP7_75t_R/, "_ASAP7_75t_" vt); print }
        /^endprimitive/ { skip = 0 }
    ' "$model_dir"/asap7sc7p5t_*.v || exit 1
done

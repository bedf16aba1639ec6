#!/usr/bin/env bash
set -euo pipefail
netlist=$1
def=$2
out=$3
mkdir -p "$out"

# EVERY RVT CELL AS SLVT
sed -E 's/_ASAP7_75t_R( |$)/_ASAP7_75t_SL\1/' "$netlist" > "$out/slvt.v"

# COMPONENT LIST CUT SHORT
awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } inside && /^ *- / { count++; if (count > 100) next } { print }' "$def" > "$out/truncated.def"

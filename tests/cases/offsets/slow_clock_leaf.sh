#!/usr/bin/env bash
set -euo pipefail
netlist=$1
spef=$2
out=$3
mkdir -p "$out"

# SLOW CLK_CORE LEAF IN THE PARTITION
# The leaf net that clocks the ingress word register (iw_data) gets 20 times its extracted resistance and
# capacitance, so that its buffer and wire reach the capture registers of the clk_half to clk_core crossing
# far later than the rest of the tree.
register='u_read_control.iw_data[0]$_DFFE_PP_'
net=$(grep -F "$register" "$netlist" | sed -nE 's/.*\.CLK\(([^)]+)\).*/\1/p' | head -n 1)
test -n "$net"
index=$(awk -v net="$net" '$2 == net && $1 ~ /^\*[0-9]+$/ { print $1; exit }' "$spef")
test -n "$index"
awk -v index_name="$index" -v factor=20 '
    /^\*D_NET / { inside = ($2 == index_name); if (inside) { $3 = $3 * factor; scaled++ } }
    inside && /^\*(CAP|RES)$/ { section = 1; print; next }
    inside && /^\*(CONN|END)$/ { section = 0 }
    inside && section && NF >= 3 { $NF = $NF * factor }
    { print }
    END { if (scaled != 1) exit 1 }
' "$spef" > "$out/slow_clock_leaf.spef"
echo "slow_clock_leaf: $net ($index) scaled by 20 in $out/slow_clock_leaf.spef"

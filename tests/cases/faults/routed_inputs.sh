#!/usr/bin/env bash
set -euo pipefail
netlist=$1
spef=$2
sdc=$3
out=$4
mkdir -p "$out"

# CLK_HALF LATE AT THE PARTITION PINS
# The top delivers clk_half 260 ps after clk_core at every corner in place of 119 ps at SS, and the clock
# paths get a slew limit that the trees cannot meet.
sed -E 's/^set half_pin_offset \{.*\}$/set half_pin_offset {SS 260 TT 260 FF 260}/' "$sdc" > "$out/late_half.sdc"
grep -q 'SS 260 TT 260 FF 260' "$out/late_half.sdc"
echo 'set_max_transition 20 -clock_path [all_clocks]' >> "$out/late_half.sdc"

# PARASITICS CUT SHORT
head -c $(( $(wc -c < "$spef") / 3 )) "$spef" > "$out/truncated.spef"

# SCAN FLOP HELD IN CAPTURE
# The scan enable of the 100th scan flop is tied low, so that it takes its functional input while the chain
# shifts.
awk '/^ *SDFH/ { flops++ } flops == 100 && !done && /\.SE\(/ { sub(/\.SE\([^)]*\)/, ".SE(1'\''b0)"); done = 1 } { print }' \
    "$netlist" > "$out/scan_enable.v"
grep -q "SE(1'b0)" "$out/scan_enable.v"

#!/usr/bin/env bash
set -euo pipefail
pairs=$1
out=$2
rm -rf "$out"
mkdir -p "$out"

# CUT AND DAMAGED MEASUREMENT
# The slow corner's file loses its last line, which closes the last section, and one clock arrival is
# replaced by a dash. The fast corner's file is left out.
sed '$d' "$pairs" | awk '!done && $1 == "pair" { $6 = "-"; done = 1 } { print }' > "$out/pairs_slow.txt"
grep -q '^pair .* -$' "$out/pairs_slow.txt"
echo "damaged_pairs: $out/pairs_slow.txt, no pairs_fast.txt"

"""Prints the worst crossing of each unit from the pair files of the crossing-offset check, as a table for the
specification: unit, pairs, the offset and its deviation at SS and FF, and the worst pair at SS."""
import collections
import re
import sys

folder = sys.argv[1] if len(sys.argv) > 1 else "build/checks/offsets"
planned = {"slow": 119.0, "fast": 65.0}
worst = collections.defaultdict(dict)
pairs = collections.Counter()
for corner in planned:
    section = None
    with open(f"{folder}/pairs_{corner}.txt") as file:
        for line in file:
            fields = line.split()
            if fields and fields[0] == "section":
                section = fields[1]
            if not fields or fields[0] != "pair":
                continue
            launch, capture, arrival_launch, arrival_capture = fields[1], fields[2], float(fields[4]), float(fields[5])
            if section is None:
                sys.exit(f"offset table: pair before any section in pairs_{corner}.txt")
            offset = arrival_capture - arrival_launch if section.startswith("core_to") else arrival_launch - arrival_capture
            match = re.match(r"(u_port\d|u_core\.\w+|u_ahb|u_clock)", capture)
            unit = match.group(1) if match else capture.split(".")[0]
            if corner == "slow":
                pairs[unit] += 1
            deviation = offset - planned[corner]
            if corner not in worst[unit] or abs(deviation) > abs(worst[unit][corner][1]):
                worst[unit][corner] = (offset, deviation, launch, capture)
if not pairs:
    sys.exit("offset table: no pairs read")

for unit in sorted(worst):
    slow, fast = worst[unit]["slow"], worst[unit]["fast"]
    print(f"   * - ``{unit}``\n     - {pairs[unit]:,}\n     - {slow[0]:.1f} ({slow[1]:+.1f}) ps\n"
          f"     - {fast[0]:.1f} ({fast[1]:+.1f}) ps\n     - ``{slow[2]}`` to ``{slow[3]}``")

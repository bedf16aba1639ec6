"""Bins the router's congestion report over the die and prints the overflow of each bin as a text map."""
import re
import sys

report, width, height = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
columns, rows = 40, 12
overflow = [[0] * columns for _ in range(rows)]
kinds = {}
total = 0
entry = re.compile(r"violation type: (\w+) congestion.*?congestion:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
with open(report) as file:
    text = file.read()
for kind, amount, x0, y0, x1, y1 in entry.findall(text):
    x = (float(x0) + float(x1)) / 2
    y = (float(y0) + float(y1)) / 2
    column = min(columns - 1, int(x / width * columns))
    row = min(rows - 1, int(y / height * rows))
    overflow[row][column] += int(amount)
    kinds[kind] = kinds.get(kind, 0) + int(amount)
    total += int(amount)
if text.count("violation type") and not total:
    sys.exit("congestion map: report entries found but none parsed")

print(f"congestion map: {total} tracks of overflow over {len(entry.findall(text))} gcell edges, "
      + ", ".join(f"{kind.lower()} {amount}" for kind, amount in sorted(kinds.items())))
print(f"bins of {width / columns:.1f} x {height / rows:.1f} um, north at the top, tracks short per bin")
for row in reversed(range(rows)):
    print(f"{(row + 0.5) * height / rows:6.1f} |" + "".join(f"{value:5d}" if value else "    ." for value in overflow[row]))
print("       " + "".join(f"{(column + 0.5) * width / columns:5.0f}" for column in range(columns)))

import pathlib
import re
import sys
from decimal import Decimal

TRACK = Decimal("0.144")

# the first signal pin of the pin order one track to the east, in both views
lef = pathlib.Path(sys.argv[1])
pins = pathlib.Path(sys.argv[2])
rows = pins.read_text().splitlines()
moved = next(line.split()[0] for line in rows if line.strip() and not line.startswith("#") and line.split()[1] != "-")

out = []
for line in rows:
    fields = line.split()
    if not line.startswith("#") and fields and fields[0] == moved:
        name, edge, layer, x, y = fields
        line = f"{name:<22} {edge:<4} {layer:<3} {Decimal(x) + TRACK:9.3f} {Decimal(y):8.3f}"
    out.append(line)
pins.write_text("\n".join(out) + "\n")

out = []
inside = False
for line in lef.read_text().splitlines():
    if line.strip() == f"PIN {moved}":
        inside = True
    elif line.strip() == f"END {moved}":
        inside = False
    found = re.match(r"(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;.*)", line)
    if inside and found:
        x1, y1, x2, y2 = found.group(2, 3, 4, 5)
        line = f"{found.group(1)}{Decimal(x1) + TRACK} {y1} {Decimal(x2) + TRACK} {y2}{found.group(6)}"
    out.append(line)
lef.write_text("\n".join(out) + "\n")

import pathlib
import sys

# the first signal pin on M4 moved up to M5, in both views, with its shape and position kept
lef = pathlib.Path(sys.argv[1])
pins = pathlib.Path(sys.argv[2])
rows = pins.read_text().splitlines()
changed = next(line.split()[0] for line in rows
               if line.strip() and not line.startswith("#") and line.split()[1] != "-" and line.split()[2] == "M4")

out = []
for line in rows:
    fields = line.split()
    if not line.startswith("#") and fields and fields[0] == changed:
        name, edge, layer, x, y = fields
        line = f"{name:<22} {edge:<4} M5  {x:>9} {y:>8}"
    out.append(line)
pins.write_text("\n".join(out) + "\n")

out = []
inside = False
layers = 0
for line in lef.read_text().splitlines():
    if line.strip() == f"PIN {changed}":
        inside = True
    elif line.strip() == f"END {changed}":
        inside = False
    fields = line.split()
    if inside and fields[:2] == ["LAYER", "M4"]:
        line = line.replace("LAYER M4", "LAYER M5")
        layers += 1
    out.append(line)
if layers != 1:
    sys.exit(f"{lef}: pin {changed} has {layers} LAYER M4 lines, one expected")
lef.write_text("\n".join(out) + "\n")

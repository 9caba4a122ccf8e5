import pathlib
import sys

# the names of the first two neighbouring signal pins on one edge traded in the pin order, the abstract left alone
lef = pathlib.Path(sys.argv[1])
pins = pathlib.Path(sys.argv[2])
if not lef.is_file():
    sys.exit(f"{lef}: no such abstract")
rows = pins.read_text().splitlines()
signal = [index for index, line in enumerate(rows)
          if line.strip() and not line.startswith("#") and line.split()[1] != "-"]
first, second = next((a, b) for a, b in zip(signal, signal[1:]) if b == a + 1 and rows[a].split()[1] == rows[b].split()[1])

swapped = [rows[second].split()[0], rows[first].split()[0]]
for index, name in zip((first, second), swapped):
    _, edge, layer, x, y = rows[index].split()
    rows[index] = f"{name:<22} {edge:<4} {layer:<3} {x:>9} {y:>8}"
pins.write_text("\n".join(rows) + "\n")

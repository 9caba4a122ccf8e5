import pathlib
import sys

# M8 capacitance scaled as well, which the update leaves alone
rules = pathlib.Path(sys.argv[1]) / "rcx_patterns.rules"
out = []
level = None
for line in rules.read_text().splitlines():
    if line.startswith("Metal "):
        level = int(line.split()[1])
    fields = line.split()
    if level == 8 and len(fields) == 4 and fields[0][0].isdigit() and float(fields[1]) > 0:
        line = f"{fields[0]} {float(fields[1]) * 1.12:.6g} {float(fields[2]) * 1.12:.6g} {fields[3]}"
    out.append(line)
rules.write_text("\n".join(out) + "\n")

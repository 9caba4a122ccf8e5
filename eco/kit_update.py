#!/usr/bin/env python3
"""Write the late kit update of the ASAP7 platform under a build folder.

The update bans every buffer and inverter below x2 drive and every inverting
AND-OR or OR-AND cell with more than four inputs, in every Vt, and raises wire
capacitance by 12% on M2 to M7 in the layer RC and in the extraction rules.
"""

import argparse
import gzip
import itertools
import pathlib
import re
import sys

CAP_FACTOR = 1.12
SCALED_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
VTS = ["RVT", "LVT", "SLVT", "SRAM"]
LIB_GROUPS = [
    "asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib",
]


def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def read_cells(path):
    """Cells of one Liberty file: name -> {"inputs": [...], "outputs": {pin: function}}."""
    cells = {}
    cell = None
    pin = None
    direction = None
    with open_text(path) as lib:
        for line in lib:
            found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                cell = {"inputs": [], "outputs": {}}
                cells[found.group(1)] = cell
                pin = None
                continue
            if cell is None:
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                direction = None
                continue
            found = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if found and pin is not None:
                direction = found.group(1)
                if direction == "input":
                    cell["inputs"].append(pin)
                continue
            found = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
            if found and pin is not None and direction == "output":
                cell["outputs"][pin] = found.group(1)
    return cells


def drive_of(name):
    """Drive strength from the kit's names: x2, x1p5, xp33, x12f."""
    stem = name.split("_ASAP7")[0]
    found = re.search(r"x(\d*)(?:p(\d+))?f?$", stem)
    if not found:
        return None
    whole = int(found.group(1)) if found.group(1) else 0
    fraction = float("0." + found.group(2)) if found.group(2) else 0.0
    return whole + fraction


def truth_table(function, inputs):
    names = set(re.findall(r"[A-Za-z_]\w*", function))
    if not names <= set(inputs) or re.search(r"[^\w\s!*+()]", function):
        return None
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ").strip()
    for pin in sorted(inputs, key=len, reverse=True):
        expression = re.sub(r"\b%s\b" % pin, "v['%s']" % pin, expression)
    code = compile(expression, "<function>", "eval")
    table = []
    for values in itertools.product([False, True], repeat=len(inputs)):
        table.append(bool(eval(code, {}, {"v": dict(zip(inputs, values))})))
    return table


def negative_unate(table, count):
    for bit in range(count):
        step = 1 << (count - 1 - bit)
        for index, value in enumerate(table):
            if index & step == 0 and value < table[index | step]:
                return False
    return True


def classify(name, cell):
    """Family of a banned master, or None for a master that stays legal."""
    if len(cell["outputs"]) != 1:
        return None
    function = next(iter(cell["outputs"].values()))
    inputs = cell["inputs"]
    if not inputs or not function:
        return None
    table = truth_table(function, inputs)
    if table is None:
        return None
    drive = drive_of(name)
    if len(inputs) == 1:
        if table == [False, True] and drive is not None and drive < 2:
            return "buffer"
        if table == [True, False] and drive is not None and drive < 2:
            return "inverter"
        return None
    if len(inputs) <= 4 or not negative_unate(table, len(inputs)):
        return None
    # a NAND or NOR of single inputs is not an AND-OR or OR-AND cell
    false_count = table.count(False)
    true_count = table.count(True)
    if false_count == 1 or true_count == 1:
        return None
    return "and_or_invert"


def read_kit(platform):
    masters = {}
    lib_dir = platform / "lib" / "NLDM"
    for vt in VTS:
        for group in LIB_GROUPS:
            path = lib_dir / group.format(vt=vt)
            if not path.exists():
                sys.exit(f"kit file missing: {path}")
            masters.update(read_cells(path))
    return masters


def replacement(name, family, masters, banned):
    """Legal cells of equal function: a master, and an inverter on its output where needed."""
    vt = name.split("_ASAP7_75t_")[1]
    suffix = f"_ASAP7_75t_{vt}"
    if family == "inverter":
        return [f"INVx2{suffix}"]
    if family == "buffer":
        return [f"BUFx2{suffix}"]
    cell = masters[name]
    table = truth_table(next(iter(cell["outputs"].values())), cell["inputs"])
    complement = [not value for value in table]
    twins = []
    for other, other_cell in masters.items():
        if other in banned or not other.endswith(suffix) or len(other_cell["outputs"]) != 1:
            continue
        if sorted(other_cell["inputs"]) != sorted(cell["inputs"]):
            continue
        other_table = truth_table(next(iter(other_cell["outputs"].values())), cell["inputs"])
        if other_table is None:
            continue
        if other_table == complement:
            twins.append((drive_of(other) or 0.0, other))
    if not twins:
        return []
    return [min(twins)[1], f"INVx2{suffix}"]


def scale_setrc(source, target):
    lines = []
    for line in source.read_text().splitlines():
        found = re.match(r"(set_layer_rc -layer (\w+) -resistance \S+ -capacitance )(\S+)(.*)", line)
        if found and found.group(2) in SCALED_LAYERS:
            value = float(found.group(3)) * CAP_FACTOR
            line = f"{found.group(1)}{value:.6E}{found.group(4)}"
        found = re.match(r"(set_wire_rc -(signal|clock) -resistance \S+ -capacitance )(\S+)(.*)", line)
        if found:
            # the average wire estimates describe wires on M2 to M7
            value = float(found.group(3)) * CAP_FACTOR
            line = f"{found.group(1)}{value:.6E}{found.group(4)}"
        lines.append(line)
    target.write_text("# kit update: capacitance of M2 to M7 and of the wire estimates times %.2f\n" % CAP_FACTOR
                      + "\n".join(lines) + "\n")


def scale_rules(source, target):
    scaled_levels = {int(layer[1:]) for layer in SCALED_LAYERS}
    level = None
    section = None
    out = []
    for line in source.read_text().splitlines():
        found = re.match(r"Metal (\d+) (\w+)", line)
        if found:
            level = int(found.group(1))
            section = found.group(2)
        fields = line.split()
        if (len(fields) == 4 and re.match(r"^[0-9.eE+-]+$", fields[0]) and level in scaled_levels
                and section != "RESOVER"):
            # distance, coupling and fringe capacitance, resistance
            coupling = float(fields[1]) * CAP_FACTOR
            fringe = float(fields[2]) * CAP_FACTOR
            line = f"{fields[0]} {coupling:.6g} {fringe:.6g} {fields[3]}"
        out.append(line)
    target.write_text("\n".join(out) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    masters = read_kit(args.platform)
    banned = {}
    for name, cell in sorted(masters.items()):
        family = classify(name, cell)
        if family:
            banned[name] = family

    with open(args.out / "banned_masters.txt", "w") as listing:
        listing.write("# master family inputs drive\n")
        for name, family in banned.items():
            listing.write(f"{name} {family} {len(masters[name]['inputs'])} {drive_of(name)}\n")
    with open(args.out / "dont_use.tcl", "w") as tcl:
        tcl.write("set kit_banned_masters {\n")
        for name in banned:
            tcl.write(f"    {name}\n")
        tcl.write("}\n")
    missing = []
    with open(args.out / "replacements.txt", "w") as table:
        table.write("# banned master, then the legal cells of equal function, output last\n")
        for name, family in banned.items():
            cells = replacement(name, family, masters, banned)
            if not cells:
                missing.append(name)
            table.write(" ".join([name] + (cells or ["none"])) + "\n")

    scale_setrc(args.platform / "setRC.tcl", args.out / "setRC.tcl")
    scale_rules(args.platform / "rcx_patterns.rules", args.out / "rcx_patterns.rules")

    counts = {}
    for name, family in banned.items():
        base = re.sub(r"_ASAP7_75t_\w+$", "", name)
        counts.setdefault(family, set()).add(base)
    with open(args.out / "summary.txt", "w") as summary:
        for family, bases in sorted(counts.items()):
            names = sorted(bases)
            summary.write(f"{family}: {len(names)} cells in each Vt, {sum(1 for f in banned.values() if f == family)} "
                          f"masters: {' '.join(names)}\n")
        summary.write(f"banned masters: {len(banned)}\n")
        summary.write(f"without a legal replacement: {' '.join(missing) if missing else 'none'}\n")
    print((args.out / "summary.txt").read_text(), end="")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Counts the cells of a flat gate netlist by unit, with flops, area and threshold-voltage shares."""

import argparse
import gzip
import re
import sys

UNITS = [
    ("u_ring_mgr", "ring manager"),
    ("u_prefetch", "prefetcher"),
    ("u_tx_seg", "transmit segmenter"),
    ("u_rx_path", "receive path"),
    ("u_axi_arb", "arbiter"),
]
OTHER = "APB bridge, reset and other"
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def read_liberty(path):
    """{cell: (area, kind)}, kind being flop, latch, gate, buffer, tie or macro."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = {}
    starts = [match for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", body)
        if re.search(r"\bff\s*\(", body):
            kind = "flop"
        elif re.search(r"\blatch\s*\(", body):
            kind = "latch"
        elif re.search(r"\bis_macro_cell\s*:\s*true|\bmemory\s*\(", body) or "fakeregfile" in match.group(1):
            kind = "macro"
        elif re.match(r"(BUF|INV|HB|CKINV)", match.group(1)):
            kind = "buffer"
        elif match.group(1).startswith("TIE"):
            kind = "tie"
        else:
            kind = "gate"
        cells[match.group(1)] = (float(area.group(1)) if area else 0.0, kind)
    return cells


def read_instances(path, library):
    """[(instance, cell)] for every instance of a library cell."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    found = []
    for match in re.finditer(r"(?m)^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text):
        cell, name = match.groups()
        if cell in KEYWORDS:
            continue
        if cell not in library:
            sys.exit(f"count_cells: {name} is a {cell}, which no Liberty file given has")
        found.append((name.lstrip("\\"), cell))
    if not found:
        sys.exit(f"count_cells: no cell instance found in {path}")
    return found


def unit_of(name):
    head = re.split(r"[/.]", name, maxsplit=1)[0]
    return dict(UNITS).get(head, OTHER)


def flavor_of(cell):
    match = re.search(r"_ASAP7_75t_(\w+)$", cell)
    return FLAVORS.get(match.group(1), match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--max-slvt-percent", type=float, help="exit 1 if the SLVT share of standard cells is above this")
    args = parser.parse_args()

    library = {}
    for path in args.liberty:
        for cell, facts in read_liberty(path).items():
            library.setdefault(cell, facts)
    instances = read_instances(args.netlist, library)

    rows = {label: {"cells": 0, "logic": 0, "flops": 0, "area": 0.0, "macros": 0, "macro_area": 0.0}
            for label in [label for _, label in UNITS] + [OTHER]}
    flavors = {}
    for name, cell in instances:
        area, kind = library[cell]
        row = rows[unit_of(name)]
        if kind == "macro":
            row["macros"] += 1
            row["macro_area"] += area
            continue
        row["cells"] += 1
        row["area"] += area
        row["flops"] += kind == "flop"
        row["logic"] += kind not in ("buffer", "tie")
        flavor = flavor_of(cell) or "other"
        flavors[flavor] = flavors.get(flavor, 0) + 1

    total = {key: sum(row[key] for row in rows.values()) for key in next(iter(rows.values()))}
    print(f"netlist {args.netlist}")
    print()
    print(f"{'unit':<30} {'cells':>8} {'logic':>8} {'flops':>8} {'area um2':>10} {'macros':>7} {'macro um2':>10}")
    for label, row in list(rows.items()) + [("total", total)]:
        print(f"{label:<30} {row['cells']:>8} {row['logic']:>8} {row['flops']:>8} {row['area']:>10.1f} "
              f"{row['macros']:>7} {row['macro_area']:>10.1f}")
    print()
    print("logic counts every standard cell but buffers, inverters and ties")
    print()
    cells = max(total["cells"], 1)
    for flavor in sorted(flavors):
        print(f"{flavor:<6} {flavors[flavor]:>8} {100.0 * flavors[flavor] / cells:>6.1f}%")
    slvt = 100.0 * flavors.get("SLVT", 0) / cells
    print()
    print(f"slvt_percent {slvt:.1f}")
    if args.max_slvt_percent is not None and slvt > args.max_slvt_percent:
        print(f"count_cells: SLVT is {slvt:.1f}% of the cells, above {args.max_slvt_percent:g}%", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

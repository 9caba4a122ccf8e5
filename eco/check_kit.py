#!/usr/bin/env python3
"""Hold the generated kit update to its rule, against the installed platform.

The banned list is derived here again from the cell names alone (family and
drive, or the input count that the name spells), not from the Liberty
functions that the generator reads, so the two derivations check each other.
"""

import argparse
import gzip
import math
import pathlib
import re
import sys

CAP_FACTOR = 1.12
SCALED_LEVELS = {2, 3, 4, 5, 6, 7}
TOLERANCE = 1e-5

failures = 0


def verdict(ok, item, text):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {item} {text}")
    if not ok:
        failures += 1


def close(value, expected):
    return math.isclose(value, expected, rel_tol=TOLERANCE, abs_tol=1e-30)


def layer_rc(path):
    values = {}
    for line in path.read_text().splitlines():
        found = re.match(r"set_layer_rc -(layer|via) (\w+)(.*)", line)
        if found:
            options = dict(re.findall(r"-(resistance|capacitance) (\S+)", found.group(3)))
            values[found.group(2)] = {key: float(value) for key, value in options.items()}
        found = re.match(r"set_wire_rc -(signal|clock)(.*)", line)
        if found:
            options = dict(re.findall(r"-(resistance|capacitance) (\S+)", found.group(2)))
            values["wire_" + found.group(1)] = {key: float(value) for key, value in options.items()}
    return values


def check_layer_rc(installed_path, updated_path):
    installed = layer_rc(installed_path)
    updated = layer_rc(updated_path)
    bad = []
    if set(installed) != set(updated):
        bad.append("layers differ: %s" % sorted(set(installed) ^ set(updated)))
    for name, values in installed.items():
        new = updated.get(name, {})
        level = int(name[1:]) if re.fullmatch(r"M\d+", name) else None
        scaled = level in SCALED_LEVELS or name.startswith("wire_")
        for key, value in values.items():
            factor = CAP_FACTOR if key == "capacitance" and scaled else 1.0
            if key not in new or not close(new[key], value * factor):
                bad.append(f"{name} {key} {new.get(key)} for {value} x {factor}")
    verdict(not bad, "layer_rc", "; ".join(bad) if bad else
            "capacitance x1.12 on M2 to M7 and the wire estimates, the rest as installed")


def check_rules(installed_path, updated_path):
    installed = installed_path.read_text().splitlines()
    updated = updated_path.read_text().splitlines()
    bad = []
    if len(installed) != len(updated):
        bad.append(f"{len(updated)} lines for {len(installed)}")
    level = section = None
    scaled_rows = 0
    for number, (old, new) in enumerate(zip(installed, updated), start=1):
        found = re.match(r"Metal (\d+) (\w+)", old)
        if found:
            level, section = int(found.group(1)), found.group(2)
        old_fields, new_fields = old.split(), new.split()
        numeric = len(old_fields) == 4 and all(re.fullmatch(r"[0-9.eE+-]+", f) for f in old_fields)
        if not numeric:
            if old.strip() != new.strip():
                bad.append(f"line {number} changed")
            continue
        if len(new_fields) != 4:
            bad.append(f"line {number} has {len(new_fields)} fields")
            continue
        scaled = level in SCALED_LEVELS and section != "RESOVER"
        for index, (a, b) in enumerate(zip(old_fields, new_fields)):
            factor = CAP_FACTOR if scaled and index in (1, 2) else 1.0
            if not close(float(b), float(a) * factor):
                bad.append(f"line {number} (metal {level} {section}) field {index + 1}: {b} for {a} x {factor}")
        scaled_rows += scaled
    if len(bad) > 5:
        bad = bad[:5] + [f"and {len(bad) - 5} more"]
    verdict(not bad, "extraction_rules", "; ".join(bad) if bad else
            f"coupling and fringe x1.12 in {scaled_rows} rows of metal 2 to 7, resistance and all else as installed")


def drive_of(stem):
    found = re.search(r"x(\d*)(?:p(\d+))?f?$", stem)
    if not found:
        return None
    return (int(found.group(1)) if found.group(1) else 0) + (float("0." + found.group(2)) if found.group(2) else 0.0)


def banned_by_name(name):
    stem = name.split("_ASAP7")[0]
    body = re.sub(r"x\d*(p\d+)?f?$", "", stem)
    if re.fullmatch(r"(INV|BUF|HB\d|CKINVDC)", body):
        drive = drive_of(stem)
        return drive is not None and drive < 2
    if re.fullmatch(r"(AOI|OAI)\d+", body) or re.fullmatch(r"([AO]\d)+I", body):
        return sum(int(digit) for digit in re.findall(r"\d", body)) > 4
    return False


def check_banned(platform, listing):
    names = set()
    for path in sorted((platform / "lib" / "NLDM").glob("asap7sc7p5t_*_SS_nldm_*.lib*")):
        if "_FAKE" in path.name or "250407" in path.name:
            continue
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as lib:
            names.update(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", lib.read(), re.M))
    expected = {name for name in names if banned_by_name(name)}
    listed = set()
    for line in listing.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            listed.add(line.split()[0])
    missing = sorted(expected - listed)
    extra = sorted(listed - expected)
    vts = sorted({name.split("_ASAP7_75t_")[1] for name in expected})
    text = f"{len(listed)} masters listed, {len(expected)} by the naming rule in {', '.join(vts)}"
    if missing:
        text += "; missing " + " ".join(missing[:8]) + (" ..." if len(missing) > 8 else "")
    if extra:
        text += "; not banned by rule " + " ".join(extra[:8]) + (" ..." if len(extra) > 8 else "")
    verdict(not missing and not extra and expected, "banned_masters", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, type=pathlib.Path)
    parser.add_argument("--kit", required=True, type=pathlib.Path)
    args = parser.parse_args()
    for name in ("setRC.tcl", "rcx_patterns.rules", "banned_masters.txt"):
        if not (args.kit / name).exists():
            verdict(False, name, "missing")
    if failures:
        sys.exit(1)
    check_layer_rc(args.platform / "setRC.tcl", args.kit / "setRC.tcl")
    check_rules(args.platform / "rcx_patterns.rules", args.kit / "rcx_patterns.rules")
    check_banned(args.platform, args.kit / "banned_masters.txt")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

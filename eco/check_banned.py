#!/usr/bin/env python3
import argparse
import collections
import gzip
import re
import sys

PLACED_STATUSES = {"PLACED", "FIXED", "COVER"}
NETLIST_KEYWORDS = {"module", "macromodule", "input", "output", "inout", "wire", "tri", "reg",
                    "supply0", "supply1", "assign", "parameter", "localparam", "defparam"}
SIMPLE_COMPONENT = re.compile(r"\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?"
                              r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)\s*;\s*$")
INSTANCE = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(")


class InputError(Exception):
    def __init__(self, item, text):
        super().__init__(text)
        self.item = item


def verdict(ok, item, text):
    print(f"{'PASS' if ok else 'FAIL'} {item:<13} {text}")
    return ok


def open_text(path, item):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        raise InputError(item, f"cannot read {path}: {error.strerror}")


def display_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_banned(path, item="banned_list"):
    banned = {}
    with open_text(path, item) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            try:
                if len(fields) != 4:
                    raise ValueError
                int(fields[2])
                float(fields[3])
            except ValueError:
                raise InputError(item, f"{path}:{number}: expected MASTER FAMILY INPUTS DRIVE: {line.strip()}")
            banned[fields[0]] = fields[1]
    if not banned:
        raise InputError(item, f"{path} names no master")
    return banned


def parse_component(tokens):
    if len(tokens) < 4 or tokens[0] != "-" or tokens[-1] != ";":
        raise ValueError
    status, x, y, orient = "UNPLACED", None, None, None
    index = 3
    while index < len(tokens) - 1:
        if tokens[index] != "+":
            raise ValueError
        keyword = tokens[index + 1]
        if keyword in PLACED_STATUSES:
            if tokens[index + 2] != "(" or tokens[index + 5] != ")":
                raise ValueError
            status, x, y, orient = keyword, int(tokens[index + 3]), int(tokens[index + 4]), tokens[index + 6]
            index += 7
        else:
            if keyword == "UNPLACED":
                status = keyword
            index += 2
            while tokens[index] not in ("+", ";"):
                index += 1
    return tokens[1], (tokens[2], status, x, y, orient)


# each component is a plain tuple (master, status, x, y, orient), because named tuples
# double the reading time of a routed DEF with its fill
def read_components(path, item):
    components = {}
    declared = None
    statement = []
    start_line = 0
    with open_text(path, item) as layout:
        for number, line in enumerate(layout, 1):
            if declared is None:
                found = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
                if found:
                    declared = int(found.group(1))
                continue
            if not statement:
                simple = SIMPLE_COMPONENT.match(line)
                if simple:
                    name, master, status, x, y, orient = simple.groups()
                    if name in components:
                        raise InputError(item, f"{path}:{number}: component {display_name(name)} appears twice")
                    components[name] = (master, status, int(x), int(y), orient)
                    continue
            tokens = line.split()
            if not tokens:
                continue
            if not statement:
                if tokens[0] == "END":
                    if tokens[1:2] != ["COMPONENTS"]:
                        raise InputError(item, f"{path}:{number}: unexpected {line.strip()}")
                    break
                start_line = number
            statement.extend(tokens)
            if statement[-1] != ";":
                continue
            try:
                name, placement = parse_component(statement)
            except (ValueError, IndexError):
                text = " ".join(statement)
                raise InputError(item, f"{path}:{start_line}: cannot parse component: {text[:120]}")
            if name in components:
                raise InputError(item, f"{path}:{start_line}: component {display_name(name)} appears twice")
            components[name] = placement
            statement = []
        else:
            if declared is None:
                raise InputError(item, f"{path} has no COMPONENTS section")
            raise InputError(item, f"{path} ends inside COMPONENTS")
    if len(components) != declared:
        raise InputError(item, f"{path} declares {declared} components but lists {len(components)}")
    return components


def read_instances(path, item):
    with open_text(path, item) as netlist:
        text = netlist.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    masters = collections.Counter()
    for statement in text.split(";"):
        statement = re.sub(r"^(\s*endmodule\b)+", "", statement).strip()
        if not statement:
            continue
        if statement.split(None, 1)[0] in NETLIST_KEYWORDS:
            continue
        found = INSTANCE.match(statement)
        if not found:
            raise InputError(item, f"{path}: cannot parse statement: {' '.join(statement.split())[:120]}")
        masters[found.group(1)] += 1
    if not masters:
        raise InputError(item, f"{path} holds no instance")
    return masters


def count_masters(path, item):
    if re.search(r"\.def(\.gz)?$", path):
        return collections.Counter(placement[0] for placement in read_components(path, item).values())
    return read_instances(path, item)


def main():
    parser = argparse.ArgumentParser(description="Count instances of banned masters in a netlist or DEF.")
    parser.add_argument("layout", help="Verilog netlist, or DEF (.def)")
    parser.add_argument("banned", help="banned masters, one a line: MASTER FAMILY INPUTS DRIVE")
    parser.add_argument("--report", action="store_true", help="print the table and exit 0 if the inputs read")
    arguments = parser.parse_args()

    try:
        banned = read_banned(arguments.banned)
        masters = count_masters(arguments.layout, "layout")
    except InputError as error:
        verdict(False, error.item, str(error))
        return 1

    found = sorted((master, count) for master, count in masters.items() if master in banned)
    remaining = sum(count for _, count in found)
    print(f"{'master':<32} {'family':<15} {'instances':>9}")
    for master, count in found:
        print(f"{master:<32} {banned[master]:<15} {count:>9}")
    print(f"{'total':<32} {'':<15} {remaining:>9}")

    among = f"among the {sum(masters.values())} instances of {arguments.layout}"
    if found:
        summary = f"{remaining} instances of {len(found)} banned masters {among}"
    else:
        summary = f"none of the {len(banned)} banned masters {among}"
    if arguments.report:
        print(summary)
        return 0
    return 0 if verdict(not found, "banned", summary) else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""A candidate abstract and pin order against the reference ones, for a block that must fit the same slot
or, being larger, keep the same pin sequence."""

import collections
import decimal
import sys
from decimal import Decimal

SHOWN = 5
EDGES = {"S", "E", "N", "W", "-"}

# counterclockwise sense along each edge: the field that must change and its sign
ALONG = {"S": (3, 1), "E": (4, 1), "N": (3, -1), "W": (4, -1)}

failures = 0


class InputError(Exception):
    pass


def verdict(ok, item, text):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {item}  {text}")
    if not ok:
        failures += 1


def number(text, where):
    try:
        value = Decimal(text)
    except decimal.InvalidOperation:
        raise InputError(f"{where}: {text!r} is not a number") from None
    if not value.is_finite():
        raise InputError(f"{where}: {text!r} is not a number")
    return value


def shown(values):
    return " ".join(str(value) for value in values)


def more(problems):
    if len(problems) > SHOWN:
        return problems[:SHOWN] + [f"and {len(problems) - SHOWN} more"]
    return problems


# lef reading

def lef_tokens(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}") from None
    tokens = []
    for line_number, line in enumerate(lines, start=1):
        for word in line.split("#", 1)[0].replace(";", " ; ").split():
            tokens.append((word, line_number))
    return tokens


class Statements:
    def __init__(self, path, tokens):
        self.path = path
        self.tokens = tokens
        self.position = 0

    def where(self):
        if self.position < len(self.tokens):
            return f"{self.path} line {self.tokens[self.position][1]}"
        return f"{self.path} at the end"

    def next(self):
        if self.position >= len(self.tokens):
            raise InputError(f"{self.path}: ends inside a MACRO")
        word = self.tokens[self.position][0]
        self.position += 1
        return word

    def statement(self):
        # the words of one statement, up to its semicolon
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def skip_to(self, word):
        while self.next() != word:
            pass


def read_port(statements, pin):
    shapes = []
    layer = None
    while True:
        where = statements.where()
        word = statements.next()
        if word == "END":
            return shapes
        words = [word] + statements.statement()
        if word == "LAYER" and len(words) >= 2:
            layer = words[1]
        elif word == "RECT":
            values = words[1:]
            if len(values) == 6 and values[0] == "MASK":
                values = values[2:]
            if len(values) != 4:
                raise InputError(f"{where}: pin {pin} has a RECT that is not four numbers")
            if layer is None:
                raise InputError(f"{where}: pin {pin} has a RECT before any LAYER")
            shapes.append((layer, tuple(number(value, where) for value in values)))
        elif word == "CLASS":
            pass
        else:
            raise InputError(f"{where}: {word} in a PORT of pin {pin} is not read by this check")


def read_pin(statements, name):
    pin = {"direction": None, "use": None, "ports": []}
    while True:
        where = statements.where()
        word = statements.next()
        if word == "END":
            closing = statements.next()
            if closing != name:
                raise InputError(f"{where}: END {closing} closes pin {name}")
            break
        if word == "PORT":
            pin["ports"].append(read_port(statements, name))
            continue
        words = [word] + statements.statement()
        if word in ("DIRECTION", "USE") and len(words) >= 2:
            pin[word.lower()] = " ".join(words[1:])
        else:
            raise InputError(f"{where}: {shown(words)} in pin {name} is not read by this check")
    if not any(pin["ports"]):
        raise InputError(f"{statements.path}: pin {name} has no shapes")
    return pin


def read_lef(path):
    statements = Statements(path, lef_tokens(path))
    macros = []
    while statements.position < len(statements.tokens):
        if statements.tokens[statements.position][0] != "MACRO":
            statements.position += 1
            continue
        statements.position += 1
        macro = {"name": statements.next(), "size": None, "pins": {}}
        while True:
            where = statements.where()
            word = statements.next()
            if word == "END":
                closing = statements.next()
                if closing != macro["name"]:
                    raise InputError(f"{where}: END {closing} closes MACRO {macro['name']}")
                break
            if word == "PIN":
                name = statements.next()
                if name in macro["pins"]:
                    raise InputError(f"{where}: pin {name} given twice")
                macro["pins"][name] = read_pin(statements, name)
            elif word == "OBS":
                statements.skip_to("END")
            elif word == "SIZE":
                words = statements.statement()
                if len(words) != 3 or words[1] != "BY":
                    raise InputError(f"{where}: SIZE {shown(words)} is not width BY height")
                macro["size"] = (number(words[0], where), number(words[2], where))
            else:
                statements.statement()
        macros.append(macro)
    if len(macros) != 1:
        raise InputError(f"{path}: {len(macros)} MACROs, one expected")
    macro = macros[0]
    if macro["size"] is None:
        raise InputError(f"{path}: MACRO {macro['name']} has no SIZE")
    if not macro["pins"]:
        raise InputError(f"{path}: MACRO {macro['name']} has no PIN")
    return macro


# pin order reading

def read_pins(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}") from None
    rows = []
    for line_number, line in enumerate(lines, start=1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        where = f"{path} line {line_number}"
        fields = line.split()
        if len(fields) != 5:
            raise InputError(f"{where}: {len(fields)} fields, port edge layer x_um y_um expected")
        port, edge, layer, x, y = fields
        if edge not in EDGES:
            raise InputError(f"{where}: edge {edge} is none of {' '.join(sorted(EDGES))}")
        rows.append((line_number, (port, edge, layer, number(x, where), number(y, where)), " ".join(fields)))
    if not rows:
        raise InputError(f"{path}: no pin rows")
    return rows


# comparisons

def check_size(reference, candidate):
    old = "%s BY %s" % reference["size"]
    new = "%s BY %s" % candidate["size"]
    if reference["size"] == candidate["size"]:
        verdict(True, "size", old)
    else:
        verdict(False, "size", f"{new} for {old}")


def note_size(reference, candidate):
    old = "%s BY %s" % reference["size"]
    new = "%s BY %s" % candidate["size"]
    verdict(True, "size", f"{new} for {old}, not compared with --order-only")


def check_names(reference, candidate):
    old = list(reference["pins"])
    new = list(candidate["pins"])
    if old == new:
        verdict(True, "pin_names", f"{len(old)} pins in the same order")
        return
    problems = []
    missing = [name for name in old if name not in candidate["pins"]]
    added = [name for name in new if name not in reference["pins"]]
    if missing:
        problems.append(f"{len(missing)} missing ({' '.join(missing[:SHOWN])})")
    if added:
        problems.append(f"{len(added)} added ({' '.join(added[:SHOWN])})")
    common_old = [name for name in old if name in candidate["pins"]]
    common_new = [name for name in new if name in reference["pins"]]
    for index, (a, b) in enumerate(zip(common_old, common_new)):
        if a != b:
            problems.append(f"order differs from shared pin {index + 1}: {b} where {a} was")
            break
    verdict(False, "pin_names", "; ".join(problems))


def shape_text(shape):
    layer, values = shape
    return f"{layer} {shown(values)}"


def pin_changes(old, new):
    changes = []
    for key in ("direction", "use"):
        if old[key] != new[key]:
            changes.append(f"{key.upper()} {new[key]} for {old[key]}")
    if len(old["ports"]) != len(new["ports"]):
        changes.append(f"{len(new['ports'])} PORTs for {len(old['ports'])}")
        return changes
    for index, (old_port, new_port) in enumerate(zip(old["ports"], new["ports"]), start=1):
        # the order of the rectangles inside a port carries no meaning
        old_count = collections.Counter(old_port)
        new_count = collections.Counter(new_port)
        missing = sorted((old_count - new_count).elements())
        added = sorted((new_count - old_count).elements())
        port = f"port {index} " if len(old["ports"]) > 1 else ""
        if missing:
            changes.append(f"{port}lost RECT " + ", ".join(shape_text(shape) for shape in missing[:2]))
        if added:
            changes.append(f"{port}gained RECT " + ", ".join(shape_text(shape) for shape in added[:2]))
    return changes


def layer_changes(old, new):
    changes = []
    for key in ("direction", "use"):
        if old[key] != new[key]:
            changes.append(f"{key.upper()} {new[key]} for {old[key]}")
    if len(old["ports"]) != len(new["ports"]):
        changes.append(f"{len(new['ports'])} PORTs for {len(old['ports'])}")
        return changes
    for index, (old_port, new_port) in enumerate(zip(old["ports"], new["ports"]), start=1):
        old_layers = sorted({layer for layer, _ in old_port})
        new_layers = sorted({layer for layer, _ in new_port})
        port = f"port {index} " if len(old["ports"]) > 1 else ""
        if old_layers != new_layers:
            changes.append(f"{port}LAYER {' '.join(new_layers)} for {' '.join(old_layers)}")
    return changes


def check_shapes(reference, candidate, order_only):
    common = [name for name in reference["pins"] if name in candidate["pins"]]
    compare = layer_changes if order_only else pin_changes
    problems = []
    for name in common:
        changes = compare(reference["pins"][name], candidate["pins"][name])
        if changes:
            problems.append(f"{name}: " + ", ".join(changes))
    rects = sum(len(port) for name in common for port in reference["pins"][name]["ports"])
    if problems:
        verdict(False, "pin_shapes", f"{len(problems)} of {len(common)} shared pins differ: " + "; ".join(more(problems)))
    elif not common:
        verdict(False, "pin_shapes", "no pin in both abstracts")
    elif order_only:
        verdict(True, "pin_shapes", f"{len(common)} shared pins, same direction, use and layers per port")
    else:
        verdict(True, "pin_shapes", f"{len(common)} shared pins, {rects} RECTs, same direction, use and layers")


def check_order(reference, candidate):
    problems = []
    if len(reference) != len(candidate):
        problems.append(f"{len(candidate)} rows for {len(reference)}")
    for index, (old, new) in enumerate(zip(reference, candidate), start=1):
        if old[1] != new[1]:
            problems.append(f"row {index} '{new[2]}' for '{old[2]}'")
    if problems:
        verdict(False, "pin_order", "; ".join(more(problems)))
    else:
        verdict(True, "pin_order", f"{len(reference)} rows in the same order")


def against_direction(rows):
    problems = []
    last = {}
    for line_number, fields, text in rows:
        edge = fields[1]
        field, sign = ALONG[edge]
        if edge in last:
            last_line, last_fields = last[edge]
            if (fields[field] - last_fields[field]) * sign <= 0:
                problems.append(f"line {line_number} '{text}' runs clockwise after line {last_line} on edge {edge}")
        last[edge] = (line_number, fields)
    return problems


def check_sequence(reference, candidate):
    old = [row for row in reference if row[1][1] != "-"]
    new = [row for row in candidate if row[1][1] != "-"]
    straps = len(candidate) - len(new)
    problems = []
    if not old or not new:
        problems.append(f"{len(new)} signal rows for {len(old)}, none to compare")
    elif len(old) != len(new):
        problems.append(f"{len(new)} signal rows for {len(old)}")
    for (_, old_fields, _), (line_number, new_fields, _) in zip(old, new):
        if old_fields[:3] != new_fields[:3]:
            problems.append(f"line {line_number} '{shown(new_fields[:3])}' for '{shown(old_fields[:3])}'")
    problems = more(problems) + more(against_direction(new))
    if problems:
        verdict(False, "pin_order", "; ".join(problems))
    else:
        verdict(True, "pin_order", f"{len(new)} signal rows in the same order, edges and layers, counterclockwise "
                f"along every edge; {straps} supply strap rows left out ({len(reference) - len(old)} in the reference)")


def main():
    order_only = "--order-only" in sys.argv[1:]
    paths = [argument for argument in sys.argv[1:] if argument != "--order-only"]
    if len(paths) != 4 or any(path.startswith("-") for path in paths):
        print("usage: compare_pins.py [--order-only] REFERENCE.lef REFERENCE.pins CANDIDATE.lef CANDIDATE.pins",
              file=sys.stderr)
        print("PINS FAIL")
        return 2
    reference_lef, reference_pins, candidate_lef, candidate_pins = paths

    try:
        reference = read_lef(reference_lef)
        candidate = read_lef(candidate_lef)
    except InputError as error:
        for item in ("size", "pin_names", "pin_shapes"):
            verdict(False, item, str(error))
    else:
        if order_only:
            note_size(reference, candidate)
        else:
            check_size(reference, candidate)
        check_names(reference, candidate)
        check_shapes(reference, candidate, order_only)

    try:
        reference_rows = read_pins(reference_pins)
        candidate_rows = read_pins(candidate_pins)
    except InputError as error:
        verdict(False, "pin_order", str(error))
    else:
        if order_only:
            check_sequence(reference_rows, candidate_rows)
        else:
            check_order(reference_rows, candidate_rows)

    print("PINS FAIL" if failures else "PINS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL internal  {type(error).__name__}: {error}")
        print("PINS FAIL")
        sys.exit(1)

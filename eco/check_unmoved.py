#!/usr/bin/env python3
import argparse
import collections
import sys

from check_banned import InputError, read_banned, read_components, verdict
from check_macros import is_macro

CLASSES = ("logic", "taps", "macros", "fill")


def class_of(master):
    if master.startswith("FILLER"):
        return "fill"
    if master.startswith("TAPCELL"):
        return "taps"
    if is_macro(master):
        return "macros"
    return "logic"


def compare_named(start, final, banned):
    counts = {kind: collections.Counter() for kind in CLASSES}
    for name, (master, _, x, y, orient) in start.items():
        kind = class_of(master)
        if kind == "fill":
            continue
        tally = counts[kind]
        tally["start"] += 1
        if master in banned:
            tally["banned"] += 1
            continue
        tally["legal"] += 1
        after = final.get(name)
        if after is None or class_of(after[0]) == "fill":
            tally["removed"] += 1
        elif after[0] != master:
            # a resize counts as moved even where the origin is kept
            tally["moved"] += 1
            tally["resized"] += 1
        elif after[1] == "UNPLACED" or after[2:] != (x, y, orient):
            tally["moved"] += 1
        else:
            tally["unmoved"] += 1
    for name, after in final.items():
        kind = class_of(after[0])
        if kind != "fill" and (name not in start or class_of(start[name][0]) == "fill"):
            counts[kind]["added"] += 1
    return counts


# fill is re-inserted under new names, so it is matched by master, location and orientation
def compare_fill(start, final, banned):
    def spots(components):
        return collections.Counter((master, x, y, orient) for master, _, x, y, orient in components.values()
                                   if class_of(master) == "fill")

    before = spots(start)
    after = spots(final)
    tally = collections.Counter()
    tally["start"] = sum(before.values())
    tally["banned"] = sum(count for spot, count in before.items() if spot[0] in banned)
    tally["legal"] = tally["start"] - tally["banned"]
    tally["unmoved"] = sum(min(count, after[spot]) for spot, count in before.items() if spot[0] not in banned)
    tally["removed"] = tally["legal"] - tally["unmoved"]
    tally["added"] = sum(after.values()) - sum((before & after).values())
    return tally


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


def main():
    parser = argparse.ArgumentParser(description="Share of the legal start instances left unmoved by the ECO.")
    parser.add_argument("start", help="DEF before the ECO")
    parser.add_argument("final", help="DEF after the ECO")
    parser.add_argument("banned", help="banned masters, one a line: MASTER FAMILY INPUTS DRIVE")
    parser.add_argument("--min-percent", type=float, default=90.0,
                        help="least share left unmoved, of legal logic cells and of all legal instances (default 90)")
    arguments = parser.parse_args()

    try:
        banned = read_banned(arguments.banned)
        start = read_components(arguments.start, "start_def")
        final = read_components(arguments.final, "final_def")
    except InputError as error:
        verdict(False, error.item, str(error))
        return 1

    counts = compare_named(start, final, banned)
    counts["fill"] = compare_fill(start, final, banned)
    counts["all"] = sum(counts.values(), collections.Counter())

    columns = ("start", "banned", "legal", "unmoved", "moved", "resized", "removed", "added")
    print(f"{'class':<8}" + "".join(f"{column:>9}" for column in columns) + f"{'share':>9}")
    for kind in CLASSES + ("all",):
        tally = counts[kind]
        cells = [str(tally[column]) if kind != "fill" or column not in ("moved", "resized") else "-"
                 for column in columns]
        cells.append(percent(tally["unmoved"], tally["legal"]))
        print(f"{kind:<8}" + "".join(f"{cell:>9}" for cell in cells))

    logic = counts["logic"]
    every = counts["all"]
    taps = counts["taps"]
    if not logic["legal"]:
        verdict(False, "unmoved/logic", f"{arguments.start} holds no legal logic cell")
        return 1
    logic_passed = 100.0 * logic["unmoved"] >= arguments.min_percent * logic["legal"]
    verdict(logic_passed, "unmoved/logic",
            f"{percent(logic['unmoved'], logic['legal'])} of {logic['legal']} legal logic cells unmoved "
            f"in {arguments.final} (at least {arguments.min_percent:g}%)")
    every_passed = 100.0 * every["unmoved"] >= arguments.min_percent * every["legal"]
    verdict(every_passed, "unmoved/all",
            f"{percent(every['unmoved'], every['legal'])} of all {every['legal']} legal instances unmoved, "
            f"fill and taps included (at least {arguments.min_percent:g}%)")
    taps_passed = taps["legal"] > 0 and taps["unmoved"] == taps["legal"]
    verdict(taps_passed, "unmoved/taps",
            f"{taps['unmoved']} of {taps['legal']} tap cells unmoved (all of them)")
    return 0 if logic_passed and every_passed and taps_passed else 1


if __name__ == "__main__":
    sys.exit(main())

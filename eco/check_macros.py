#!/usr/bin/env python3
import argparse
import sys

from check_banned import InputError, display_name, read_components, verdict

MACRO_PREFIX = "fakeregfile_"


def is_macro(master):
    return master.startswith(MACRO_PREFIX)


def place(placement):
    _, status, x, y, orient = placement
    return status if status == "UNPLACED" else f"{status} ( {x} {y} ) {orient}"


def main():
    parser = argparse.ArgumentParser(description="Every macro where it was, fixed, after the ECO.")
    parser.add_argument("start", help="DEF before the ECO")
    parser.add_argument("final", help="DEF after the ECO")
    arguments = parser.parse_args()

    try:
        start = read_components(arguments.start, "start_def")
        final = read_components(arguments.final, "final_def")
    except InputError as error:
        verdict(False, error.item, str(error))
        return 1

    before = {name: placement for name, placement in start.items() if is_macro(placement[0])}
    after = {name: placement for name, placement in final.items() if is_macro(placement[0])}
    if not before:
        verdict(False, "macros", f"{arguments.start} holds no {MACRO_PREFIX}* macro")
        return 1

    # each macro in the start layout
    kept = 0
    for name in sorted(before):
        master, status, x, y, orient = before[name]
        problems = []
        if status != "FIXED":
            problems.append(f"{status} in the start layout")
        if name not in after:
            problems.append("missing from the final layout")
        else:
            new_master, new_status, new_x, new_y, new_orient = after[name]
            if new_master != master:
                problems.append(f"master became {new_master}")
            if (new_x, new_y) != (x, y):
                problems.append(f"moved from ( {x} {y} ) to ( {new_x} {new_y} )")
            if new_orient != orient:
                problems.append(f"orientation {orient} became {new_orient}")
            if new_status != "FIXED":
                problems.append(f"{new_status} instead of FIXED")
        if problems:
            verdict(False, display_name(name), f"{master}: " + ", ".join(problems))
        else:
            kept += 1
            verdict(True, display_name(name), f"{master} {place(after[name])}")

    # macros that the final layout adds
    added = sorted(set(after) - set(before))
    for name in added:
        verdict(False, display_name(name), f"{after[name][0]} is not in the start layout")

    passed = kept == len(before) and not added
    verdict(passed, "macros", f"{kept} of {len(before)} macros at their start location and orientation and FIXED"
            + (f", {len(added)} added" if added else ""))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

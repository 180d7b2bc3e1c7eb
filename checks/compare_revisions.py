#!/usr/bin/env python3
# ============================================================================
# compare_revisions.py : both revisions share die area and pins
# ============================================================================

import re
import sys


def read_def(path):
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    pins = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not pins:
        raise ValueError(f"{path}: no UNITS, DIEAREA or PINS section")

    # One entry per pin: every port shape, place and orientation
    entries = {}
    for block in re.split(r"\n\s*- ", "\n" + pins.group(2))[1:]:
        name = block.split()[0]
        shapes = re.findall(r"\+ (LAYER \S+ \([^)]*\) \([^)]*\)|(?:PLACED|FIXED) \([^)]*\) \S+)", block)
        if not shapes:
            raise ValueError(f"{path}: pin {name} has no shape or place")
        entries[name] = sorted(" ".join(shape.split()) for shape in shapes)
    if len(entries) != int(pins.group(1)):
        raise ValueError(f"{path}: PINS says {pins.group(1)}, {len(entries)} read")

    return int(units.group(1)), " ".join(die.group(1).split()), entries


def main():
    if len(sys.argv) != 3:
        print("usage: compare_revisions.py BASE.def FINAL.def")
        return 2

    try:
        base = read_def(sys.argv[1])
        final = read_def(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    faults = []
    if base[0] != final[0]:
        faults.append(f"units differ: {base[0]} and {final[0]}")
    if base[1] != final[1]:
        faults.append(f"die areas differ: {base[1]} and {final[1]}")

    names = sorted(set(base[2]) | set(final[2]))
    for name in names:
        if name not in base[2] or name not in final[2]:
            faults.append(f"pin {name} is in one revision only")
        elif base[2][name] != final[2][name]:
            faults.append(f"pin {name} differs: {base[2][name][:2]} and {final[2][name][:2]}")

    for fault in faults[:20]:
        print(fault)
    if faults:
        print(f"FAIL {len(faults)} differences between the revisions")
        return 1

    print(f"PASS die area {base[1]} and {len(names)} pins equal in both revisions")
    return 0


if __name__ == "__main__":
    sys.exit(main())

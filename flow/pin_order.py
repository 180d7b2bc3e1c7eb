#!/usr/bin/env python3
# ==============================================================================
# pin_order.py : pin edge, layer and position from a DEF
# ==============================================================================

"""Writes the signal pins of a DEF in order around the die.

Usage: pin_order.py DEF OUT
"""

import re
import sys

EDGE_ORDER = {"west": 0, "north": 1, "east": 2, "south": 3}


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if section is None:
        sys.exit(f"pin_order: {path} has no PINS section")
    pins = []
    for block in re.findall(r"^\s*- (.*?);\s*$", section.group(1), re.S | re.M):
        name = block.split()[0]
        use = re.search(r"\+ USE (\w+)", block)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", block)
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", block)
        if layer is None or placed is None:
            sys.exit(f"pin_order: pin {name} has no layer or place")
        pins.append({
            "name": name.replace("\\", ""),
            "direction": direction.group(1).lower() if direction else "unknown",
            "layer": layer.group(1),
            "x": int(placed.group(1)),
            "y": int(placed.group(2)),
            "reach": max(abs(int(value)) for value in layer.groups()[1:]),
        })
    return units, die, pins


# The place is the pin's origin, so its shape may reach the edge from within.
def edge_of(pin, die):
    left, bottom, right, top = die
    if pin["x"] - pin["reach"] <= left:
        return "west"
    if pin["x"] + pin["reach"] >= right:
        return "east"
    if pin["y"] - pin["reach"] <= bottom:
        return "south"
    if pin["y"] + pin["reach"] >= top:
        return "north"
    return "inside"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    units, die, pins = read_def(sys.argv[1])
    for pin in pins:
        pin["edge"] = edge_of(pin, die)
        # West and east count from the south, north and south from the west.
        along = pin["y"] if pin["edge"] in ("west", "east", "inside") else pin["x"]
        pin["along"] = along / units
    inside = [pin["name"] for pin in pins if pin["edge"] == "inside"]
    if inside:
        sys.exit(f"pin_order: {len(inside)} pins off the die edge, first {inside[0]}")
    pins.sort(key=lambda pin: (EDGE_ORDER[pin["edge"]], pin["along"]))
    with open(sys.argv[2], "w") as out:
        out.write(f"# die {die[2] / units:.3f} x {die[3] / units:.3f} um, {len(pins)} signal pins\n")
        out.write("# west and east edges count from the south, north and south edges from the west\n")
        out.write(f"{'pin':<28} {'direction':<9} {'edge':<6} {'layer':<5} {'along_um':>9} {'x_um':>9} {'y_um':>9}\n")
        for pin in pins:
            out.write(f"{pin['name']:<28} {pin['direction']:<9} {pin['edge']:<6} {pin['layer']:<5} "
                      f"{pin['along']:9.3f} {pin['x'] / units:9.3f} {pin['y'] / units:9.3f}\n")
    counts = {edge: sum(pin["edge"] == edge for pin in pins) for edge in EDGE_ORDER}
    print("pin_order: " + ", ".join(f"{count} {edge}" for edge, count in counts.items()))


if __name__ == "__main__":
    main()

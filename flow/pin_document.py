#!/usr/bin/env python3
# ==============================================================================
# pin_document.py : pin order of the neighbours from a final DEF
# ==============================================================================

import argparse
import difflib
import os
import re
import sys
import tempfile
from collections import Counter

# ------------------------------------------------------------------------------
# Edges and interface groups
# ------------------------------------------------------------------------------

EDGES = ("west", "east", "north", "south")
ALONG = {"west": "south", "east": "south", "north": "west", "south": "west"}

# Title, neighbour and interfaces of each edge's section
EDGE_SECTIONS = {
    "west": ("West edge, match engines", "match engines", "match lanes"),
    "east": ("East edge, memory NoC", "memory NoC", "AXI4 master"),
    "north": ("North edge, fabric", "fabric", None),
    "south": ("South edge", "test access", None),
}

AXI_CHANNELS = {
    "aw": "Write address channel (AW)",
    "w": "Write data channel (W)",
    "b": "Write response channel (B)",
    "ar": "Read address channel (AR)",
    "r": "Read data channel (R)",
}
CLOCKS_AND_RESETS = ("clk", "hclk", "rst_n", "hresetn")

# Edges that each group may take
GROUP_EDGES = {
    "lane": ("west",),
    "axi": ("east",),
    "cmd": ("north",),
    "clocks": ("north",),
    "ahb": ("north",),
    "scan": ("north", "south"),
}
GROUP_TITLES = {
    "cmd": "Command port",
    "clocks": "Clocks and resets",
    "ahb": "AHB-Lite slave",
    "scan": "Scan ports",
}
GROUP_NAMES = {
    "cmd": "command port",
    "clocks": "clocks and resets",
    "ahb": "AHB-Lite slave",
    "scan": "scan ports",
}
DIRECTIONS = {"input": "in", "output": "out", "inout": "inout"}


class DefError(Exception):
    pass


# ------------------------------------------------------------------------------
# DEF reading
# ------------------------------------------------------------------------------

def read_header_and_pins(path):
    header = []
    pins = []
    inside = False
    with open(path) as stream:
        for line in stream:
            if not inside:
                if line.startswith("PINS "):
                    inside = True
                    declared = int(line.split()[1])
                else:
                    header.append(line)
                continue
            if line.startswith("END PINS"):
                return "".join(header), " ".join(pins), declared
            pins.append(line.strip())
    raise DefError(f"{path} has no complete PINS section")


def number(token, what):
    try:
        return int(token)
    except ValueError:
        raise DefError(f"{what}: {token!r} is not a whole number")


def parse_pin(statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"unreadable pin statement: {statement[:80]}")
    pin = {"name": tokens[1].replace("\\", ""), "ports": 0, "shapes": [], "use": "SIGNAL",
           "direction": None, "place": None}
    where = 2
    while where < len(tokens):
        if tokens[where] != "+":
            raise DefError(f"pin {pin['name']}: unexpected {tokens[where]!r}")
        keyword = tokens[where + 1]
        where += 2
        if keyword == "NET":
            where += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "DIRECTION":
            pin["direction"] = tokens[where].lower()
            where += 1
        elif keyword == "USE":
            pin["use"] = tokens[where]
            where += 1
        elif keyword == "PORT":
            pin["ports"] += 1
        elif keyword == "LAYER":
            layer = tokens[where]
            brackets = [tokens[where + offset] for offset in (1, 4, 5, 8)]
            if brackets != ["(", ")", "(", ")"]:
                raise DefError(f"pin {pin['name']}: layer {layer} is not a plain rectangle")
            corners = [number(tokens[where + offset], pin["name"]) for offset in (2, 3, 6, 7)]
            pin["shapes"].append((layer, corners))
            where += 9
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if tokens[where] != "(" or tokens[where + 3] != ")":
                raise DefError(f"pin {pin['name']}: unreadable place")
            pin["place"] = (number(tokens[where + 1], pin["name"]), number(tokens[where + 2], pin["name"]),
                            tokens[where + 4])
            where += 5
        else:
            raise DefError(f"pin {pin['name']}: keyword {keyword} is not read")
    return pin


def read_def(path):
    header, section, declared = read_header_and_pins(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", header, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", header, re.M)
    design = re.search(r"^DESIGN (\S+) ;", header, re.M)
    if not units or not die or not design:
        raise DefError(f"{path} has no DESIGN, UNITS or rectangular DIEAREA line")
    statements = [text.strip() for text in section.split(";") if text.strip()]
    if len(statements) != declared:
        raise DefError(f"{path} declares {declared} pins and holds {len(statements)}")
    return {
        "design": design.group(1),
        "units": int(units.group(1)),
        "die": [int(value) for value in die.groups()],
        "pins": [parse_pin(statement) for statement in statements],
    }


# ------------------------------------------------------------------------------
# Edge, position and group of each pin
# ------------------------------------------------------------------------------

# Only pins in orientation N are read, whose shape is the rectangle about
# the place.
def locate(pin, die):
    name = pin["name"]
    if pin["ports"] != 1 or len(pin["shapes"]) != 1 or pin["place"] is None:
        raise DefError(f"pin {name}: {pin['ports']} ports, {len(pin['shapes'])} shapes, "
                       f"{'no' if pin['place'] is None else 'one'} place; one of each is read")
    x, y, orientation = pin["place"]
    if orientation != "N":
        raise DefError(f"pin {name}: orientation {orientation} is not read")
    layer, (x0, y0, x1, y1) = pin["shapes"][0]
    left, bottom, right, top = x + x0, y + y0, x + x1, y + y1
    touched = [edge for edge, touches in (("west", left <= die[0]), ("east", right >= die[2]),
                                          ("south", bottom <= die[1]), ("north", top >= die[3])) if touches]
    if len(touched) != 1:
        raise DefError(f"pin {name} touches {len(touched)} die edges")
    edge = touched[0]
    if edge in ("west", "east"):
        position, width = (bottom + top) / 2 - die[1], top - bottom
    else:
        position, width = (left + right) / 2 - die[0], right - left
    pin.update(edge=edge, layer=layer, position=position, width=width)


def split_name(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# Lane n holds bits [n*W +: W] of every lane field. The narrowest fields
# (valid, ready) carry one bit per lane and so give the lane count.
def assign_lanes(pins):
    fields = {}
    for pin in pins:
        field, index = split_name(pin["name"])
        if index is None:
            raise DefError(f"lane pin {pin['name']} has no bit index")
        fields.setdefault(field, set()).add(index)
    for field, indices in fields.items():
        if indices != set(range(len(indices))):
            raise DefError(f"lane field {field} has gaps in its bits")
    lanes = min(len(indices) for indices in fields.values())
    for field, indices in fields.items():
        if len(indices) % lanes:
            raise DefError(f"lane field {field} of {len(indices)} bits is not split into {lanes} lanes")
    for pin in pins:
        field, index = split_name(pin["name"])
        pin["group"] = ("lane", index // (len(fields[field]) // lanes))
    return lanes


def assign_group(pin):
    name = pin["name"]
    channel = re.match(r"axi_(aw|ar|w|b|r)", name)
    if name.startswith("lane_"):
        family, key = "lane", None
    elif channel:
        family, key = "axi", channel.group(1)
    elif name.startswith("cmd_"):
        family, key = "cmd", None
    elif name.startswith("ahb_"):
        family, key = "ahb", None
    elif name in CLOCKS_AND_RESETS:
        family, key = "clocks", None
    elif name.startswith("scan_"):
        family, key = "scan", None
    else:
        raise DefError(f"pin {name} fits no group")
    if pin["edge"] not in GROUP_EDGES[family]:
        raise DefError(f"pin {name} is on the {pin['edge']} edge, its group belongs on the "
                       f"{' or '.join(GROUP_EDGES[family])}")
    pin["group"] = (family, key)


def group_title(group):
    family, key = group
    if family == "lane":
        return f"Lane {key}"
    if family == "axi":
        return AXI_CHANNELS[key]
    return GROUP_TITLES[family]


def group_phrase(group):
    family, key = group
    if family == "lane":
        return f"lane {key}"
    if family == "axi":
        return "the " + AXI_CHANNELS[key][0].lower() + AXI_CHANNELS[key][1:]
    return "the " + GROUP_NAMES[family]


def spans(pins):
    found = {}
    for pin in pins:
        low, high, count = found.get(pin["group"], (pin["position"], pin["position"], 0))
        found[pin["group"]] = (min(low, pin["position"]), max(high, pin["position"]), count + 1)
    return found


# Lanes and channels must each stay together, and the lanes run from the south.
def check_together(edge, ordered, found):
    for before, after in zip(ordered, ordered[1:]):
        if found[before][1] >= found[after][0]:
            raise DefError(f"{group_title(before)} and {group_title(after)} overlap on the {edge} edge")


# ------------------------------------------------------------------------------
# Document
# ------------------------------------------------------------------------------

def table(header, rows, right):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        text = [str(cell).rjust(width) if index in right else str(cell).ljust(width)
                for index, (cell, width) in enumerate(zip(cells, widths))]
        return "  ".join(text).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def paragraph(text):
    lines, line = [], ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > 76:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    return lines + [line, ""]


def document(layout, source):
    units, die, pins = layout["units"], layout["die"], layout["pins"]
    digits = len(str(units)) - 1

    def um(value):
        return f"{value / units:.{digits}f}"

    signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    supplies = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]
    repeated = [name for name, count in Counter(pin["name"] for pin in signals).items() if count > 1]
    if repeated:
        raise DefError(f"pin {repeated[0]} appears more than once")
    for pin in signals:
        locate(pin, die)
        assign_group(pin)
    lane_pins = [pin for pin in signals if pin["group"][0] == "lane"]
    lanes = assign_lanes(lane_pins) if lane_pins else 0
    found = spans(signals)

    out = [
        f".. Generated by flow/pin_document.py (make pin-order) from {source}.",
        ".. Both levels' final DEFs must give this document (make pin-order-check).",
        ".. Edit the generator, not this file.",
        "",
        "=" * 58,
        f"{layout['design']} pin order",
        "=" * 58,
        "",
    ]

    # Block and edges
    edges = [edge for edge in EDGES if any(pin["edge"] == edge for pin in signals)]
    supply_layers = sorted({layer for pin in supplies for layer, _ in pin["shapes"]})
    supply_text = (f" The supply pins ({', '.join(pin['name'] for pin in supplies)}) are on the "
                   f"{' and '.join(supply_layers)} mesh and are not listed.") if supplies else ""
    out += heading("1. Block", "=")
    out += paragraph(
        f"The block {layout['design']} is {um(die[2] - die[0])} um wide and {um(die[3] - die[1])} um tall, "
        f"and both levels have the same outline and pins. It has {len(signals)} signal pins.{supply_text} "
        "A pin's position is the centre of its shape, in um from the south end of the west and east "
        "edges and from the west end of the north and south edges. Its width is the extent of the "
        "shape along the edge. The following table gives the pins of each edge.")
    rows = []
    for edge in edges:
        on_edge = [pin for pin in signals if pin["edge"] == edge]
        groups = sorted({pin["group"] for pin in on_edge}, key=lambda group: found[group][0])
        interfaces = EDGE_SECTIONS[edge][2] or ", ".join(GROUP_NAMES[group[0]] for group in groups)
        rows.append((edge, EDGE_SECTIONS[edge][1], interfaces, len(on_edge),
                     ", ".join(sorted({pin["layer"] for pin in on_edge}))))
    out += table(("Edge", "Neighbour", "Interfaces", "Pins", "Layers"), rows, {3})

    # One section per edge, one table per group
    for section, edge in enumerate(edges, start=2):
        on_edge = [pin for pin in signals if pin["edge"] == edge]
        groups = sorted({pin["group"] for pin in on_edge}, key=lambda group: found[group][0])
        out += heading(f"{section}. {EDGE_SECTIONS[edge][0]}", "=")
        if edge == "west":
            lane_order = sorted(groups, key=lambda group: group[1])
            check_together(edge, lane_order, found)
            groups = lane_order
            out += paragraph(
                f"The {lanes} lanes of the match engines are on the west edge, lane 0 at the south end. "
                "Every lane field is a vector indexed by lane, with lane n at bits ``[n*W +: W]`` for W "
                "bits per lane, and the pins of each lane are together. The following table gives the "
                "span of each lane.")
            label = "Lane"
        elif edge == "east":
            check_together(edge, groups, found)
            out += paragraph(
                "The AXI4 master is on the east edge, and the pins of each channel are together. "
                "The following table gives the span of each channel.")
            label = "Channel"
        else:
            phrases = [group_phrase(group) for group in groups]
            listed = ", ".join(phrases[:-1]) + " and " + phrases[-1] if len(phrases) > 1 else phrases[0]
            out += paragraph(f"The {edge} edge holds {listed}, from west to east. "
                             "The following table gives the span of each group.")
            label = "Group"
        rows = [(group[1] if group[0] == "lane" else group_title(group), found[group][2],
                 um(found[group][0]), um(found[group][1])) for group in groups]
        out += table((label, "Pins", f"From {ALONG[edge]} (um)", "To (um)"), rows, {1, 2, 3})

        for index, group in enumerate(groups, start=1):
            members = sorted((pin for pin in on_edge if pin["group"] == group),
                             key=lambda pin: (pin["position"], pin["name"]))
            out += heading(f"{section}.{index} {group_title(group)}", "-")
            counted = f"the {len(members)} pins" if len(members) > 1 else "the pin"
            out += paragraph(f"The following table lists {counted} of {group_phrase(group)}, "
                             f"from the {ALONG[edge]} end.")
            rows = [(f"``{pin['name']}``", DIRECTIONS.get(pin["direction"], "-"), pin["layer"],
                     um(pin["position"]), um(pin["width"])) for pin in members]
            out += table(("Pin", "Dir", "Layer", f"From {ALONG[edge]} (um)", "Width (um)"), rows, {3, 4})

    counts = {edge: sum(pin["edge"] == edge for pin in signals) for edge in edges}
    return "\n".join(out).rstrip("\n") + "\n", counts


# ------------------------------------------------------------------------------
# Writing and checking
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Pin order document of hwc from a final DEF.")
    parser.add_argument("def_file", metavar="DEF")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--out", help="document to write")
    action.add_argument("--check", help="committed document that the DEF must give")
    parser.add_argument("--source", required=True, help="DEF named in the document's first line")
    arguments = parser.parse_args()

    try:
        text, counts = document(read_def(arguments.def_file), arguments.source)
    except (DefError, OSError) as error:
        print(f"pin-order: {error}", file=sys.stderr)
        sys.exit(2)
    summary = ", ".join(f"{count} {edge}" for edge, count in counts.items())

    if arguments.out:
        with open(arguments.out, "w") as out:
            out.write(text)
        print(f"pin-order: {summary}, written to {arguments.out}")
        return

    if not os.path.isfile(arguments.check):
        print(f"pin-order-check: no {arguments.check}", file=sys.stderr)
        sys.exit(2)
    with tempfile.NamedTemporaryFile("w", suffix=".rst", delete=False) as temporary:
        temporary.write(text)
    try:
        with open(temporary.name) as fresh, open(arguments.check) as committed:
            fresh_lines, committed_lines = fresh.readlines(), committed.readlines()
    finally:
        os.unlink(temporary.name)
    if fresh_lines == committed_lines:
        print(f"pin-order-check: {arguments.def_file} gives {arguments.check} ({summary})")
        return
    difference = list(difflib.unified_diff(committed_lines, fresh_lines, arguments.check,
                                           f"from {arguments.def_file}"))
    sys.stdout.writelines(difference[:40])
    print(f"pin-order-check: the document from {arguments.def_file} differs from {arguments.check} "
          f"in {sum(line.startswith('+') for line in difference[2:])} lines")
    sys.exit(1)


if __name__ == "__main__":
    main()

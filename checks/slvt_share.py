#!/usr/bin/env python3
# ==============================================================================
# slvt_share.py : SLVT share of a netlist and starting utilization
# ==============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SLVT_LIMIT_PCT = 25.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def masters_from_verilog(text):
    for match in re.finditer(r"^\s*([A-Za-z_][\w]*)\s+(?:\\\S+|[\w$\[\].]+)\s*\(", text, re.M):
        yield match.group(1)


def masters_from_def(text):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M):
        yield match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="a Verilog netlist or a DEF")
    parser.add_argument("--utilization-log", required=True,
                        help="the floorplan check's log with its utilization verdict")
    args = parser.parse_args()

    path = Path(args.netlist)
    if not path.exists():
        print(f"slvt: FAIL, no netlist {path}")
        return 1
    text = path.read_text()
    masters = masters_from_def(text) if path.suffix == ".def" else masters_from_verilog(text)

    counts = Counter()
    for master in masters:
        if master in ("module", "endmodule") or PHYSICAL.match(master):
            continue
        match = FLAVOUR.search(master)
        counts[match.group(1) if match else "other"] += 1
    logic = counts["R"] + counts["L"] + counts["SL"]
    if logic == 0:
        print(f"slvt: FAIL, no standard cells found in {path}")
        return 1

    failed = False
    print(f"slvt: {path}")
    print(f"{'flavour':8s} {'cells':>8s} {'share':>7s}")
    for flavour, name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        print(f"{name:8s} {counts[flavour]:8d} {100.0 * counts[flavour] / logic:6.1f}%")
    print(f"{'other':8s} {counts['other']:8d}")
    share = 100.0 * counts["SL"] / logic
    if share > SLVT_LIMIT_PCT:
        print(f"FAIL slvt        {share:.1f}% of cells, limit {SLVT_LIMIT_PCT:.0f}%")
        failed = True
    else:
        print(f"PASS slvt        {share:.1f}% of cells, limit {SLVT_LIMIT_PCT:.0f}%")

    # The floorplan check measures utilization at the start of placement.
    log = Path(args.utilization_log)
    verdict = None
    if log.exists():
        for line in log.read_text(errors="replace").splitlines():
            if re.match(r"(PASS|FAIL|OPEN)\s+utilization\s", line):
                verdict = line.strip()
    if verdict is None:
        print(f"FAIL utilization no verdict in {log}")
        failed = True
    else:
        print(verdict)
        failed |= verdict.startswith("FAIL")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

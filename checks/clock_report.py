#!/usr/bin/env python3
# ==============================================================================
# clock_report.py : insertion delay, port skew and hold buffers
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

STAGES = ("6_final", "5_route", "4_cts")
# A clock row: clock, corner, pins, mean, min, max, spread, then the worst
# offset of any register from the mean (all_off, written since run 08 and
# absent from older reports), port registers and their worst offset.
CLOCK_ROW = re.compile(r"^(clk|hclk)\s+(slow|fast)\s+(\d+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)"
                       r"(?:\s+[-0-9.]+\.[0-9]+)?\s+(\d+)\s+([-0-9.]+)\s*$")
HOLD_LINE = re.compile(r"^hold buffers: (\d+) \(macro inputs (\d+), scan inputs (\d+), other data pins (\d+)\)")
MACRO_ROW = re.compile(r"^(\S+\.u_macro)\s+(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", help="the level's build folder")
    args = parser.parse_args()

    build = Path(args.build)
    report = next((build / f"{stage}_clock.rpt" for stage in STAGES
                   if (build / f"{stage}_clock.rpt").exists()), None)
    if report is None:
        print(f"clock report: FAIL, no clock report of a stage from the clock tree on in {build}")
        return 1

    clocks, macros, hold = [], [], None
    for line in report.read_text().splitlines():
        if match := CLOCK_ROW.match(line):
            clocks.append(match.groups())
        elif match := MACRO_ROW.match(line):
            macros.append(match.groups())
        elif match := HOLD_LINE.match(line):
            hold = tuple(int(value) for value in match.groups())

    problems = []
    if len(clocks) != 4:
        problems.append(f"{len(clocks)} clock rows where clk and hclk at two corners make 4")
    if len(macros) != 24:
        problems.append(f"{len(macros)} macro rows where the block has 24 macros")
    if hold is None:
        problems.append("no hold buffer line")

    print(f"clock report: {report}")
    print(f"{'clock':6s} {'corner':6s} {'pins':>6s} {'mean_ps':>8s} {'skew_ps':>8s} {'ports':>6s} {'port_off_ps':>11s}")
    for name, corner, pins, mean, low, high, spread, ports, port_off in clocks:
        print(f"{name:6s} {corner:6s} {pins:>6s} {mean:>8s} {spread:>8s} {ports:>6s} {port_off:>11s}")
    if macros:
        worst = min(macros, key=lambda row: float(row[2]))
        print(f"macros {len(macros)}, earliest {worst[2]} ps from the register mean ({worst[0]})")
    if hold:
        print(f"hold buffers {hold[0]}: macro inputs {hold[1]}, scan inputs {hold[2]}, other data pins {hold[3]}")

    for problem in problems:
        print(f"clock report: FAIL, {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

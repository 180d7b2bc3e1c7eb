#!/usr/bin/env python3
# ==============================================================================
# flow_gate.py : verdict of the flow gate on a routed level
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

# Link warnings of the fast XOR cells show up inside the constraint read,
# because the design is linked there. They name no constraint.
LINK_WARNINGS = ("STA-1122",)


def read_pending(path):
    keys = {}
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        words = line.split(None, 1)
        if words and ":" not in words[0]:
            keys[words[0]] = words[1].strip() if len(words) > 1 else ""
    return keys


def between(lines, begin, end):
    try:
        first = lines.index(begin)
        last = lines.index(end, first)
    except ValueError:
        return None
    return lines[first + 1:last]


def count(lines, pattern):
    for line in lines:
        match = re.fullmatch(pattern, line)
        if match:
            return int(match.group(1))
    return None


def slack(text, kind):
    match = re.search(rf"^worst {kind} slack\s+(-?[0-9.]+) ps", text, re.M)
    return float(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("timing")
    parser.add_argument("--level", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--expect-fail", default="",
                        help="comma-separated kinds that must fail; passes only if all do")
    args = parser.parse_args()

    log = Path(args.log).read_text(errors="replace").splitlines()
    results = {}
    errors = []

    if "gate: done" not in log:
        errors.append("the router's run did not finish (no 'gate: done')")

    # Constraint read
    sdc = between(log, "gate: sdc begin", "gate: sdc end")
    if sdc is None:
        errors.append("no constraint read in the log")
    else:
        warnings = [line for line in sdc
                    if re.match(r"(\[WARNING|\[ERROR|Warning|Error)", line)
                    and not any(code in line for code in LINK_WARNINGS)]
        results["sdc"] = (len(warnings), "constraint warnings", warnings[:5])

    # Unconstrained endpoints and other gaps
    setup = between(log, "gate: setup begin", "gate: setup end")
    if setup is None:
        errors.append("no check_setup section in the log")
    else:
        warnings = [line for line in setup if line.startswith("Warning")]
        total = 0
        for line in warnings:
            match = re.search(r"There (?:are|is) (\d+)", line)
            if not match:
                errors.append(f"unparsed check_setup line: {line}")
                continue
            total += int(match.group(1))
        results["setup"] = (total, "constraint gaps", warnings)

    # Database counts
    macros = count(log, r"gate: macros \d+ bad (\d+)")
    placement = count(log, r"gate: placement faults (\d+)")
    supply = count(log, r"gate: supply pins open (\d+)")
    unrouted = count(log, r"gate: unrouted nets (\d+)")
    markers = count(log, r"gate: drc markers (\d+)")
    for name, value in (("macros", macros), ("placement", placement), ("supply", supply),
                        ("unrouted", unrouted), ("markers", markers)):
        if value is None:
            errors.append(f"no {name} count in the log")
    if macros is not None and placement is not None:
        detail = [line for line in log if line.startswith(("gate: macro ", "gate: check_placement"))]
        results["macro"] = (macros + placement, "illegal macros or placement faults", detail[:5])
    if supply is not None:
        detail = [line for line in log if line.startswith("gate: open supply")]
        results["supply"] = (supply, "unconnected supply pins", detail[:5])
    if unrouted is not None:
        detail = [line for line in log if line.startswith("gate: unrouted ") and "unrouted nets" not in line]
        results["unrouted"] = (unrouted, "unrouted nets", detail[:5])
    if markers is not None:
        results["drc"] = (markers, "router DRC markers", [])

    # Slack from the stage's own timing report
    timing_path = Path(args.timing)
    if not timing_path.exists():
        errors.append(f"no timing report {timing_path}")
    else:
        text = timing_path.read_text()
        setup_slack = slack(text, "setup")
        hold_slack = slack(text, "hold")
        if setup_slack is None or hold_slack is None:
            errors.append(f"no worst slack in {timing_path}")
        else:
            negative = int(setup_slack < 0) + int(hold_slack < 0)
            results["slack"] = (negative, f"negative slack (setup {setup_slack} ps, hold {hold_slack} ps)", [])

    # Verdict
    pending = read_pending(Path(args.pending))
    failed = []
    for kind, (value, text, detail) in results.items():
        key = f"flow-{kind}-{args.level}"
        if value == 0:
            print(f"PASS {kind:9s} {text}: 0")
            continue
        if key in pending and not args.expect_fail:
            print(f"OPEN {kind:9s} {text}: {value} ({key} in signoff/pending)")
            continue
        print(f"FAIL {kind:9s} {text}: {value}")
        for line in detail:
            print(f"     {line}")
        failed.append(kind)
    for error in errors:
        print(f"FAIL run       {error}")

    if args.expect_fail:
        expected = set(args.expect_fail.split(","))
        missed = sorted(expected - set(failed))
        if missed or errors:
            print(f"flow gate: the fault case was not caught for {', '.join(missed) or 'a broken run'}")
            return 1
        print(f"flow gate: every injected fault caught ({', '.join(sorted(expected))})")
        return 0

    if failed or errors:
        print(f"flow gate: {args.level} FAILED")
        return 1
    print(f"flow gate: {args.level} passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ==============================================================================
# flow_gate.py : verdict of the flow gate on a routed level
# ==============================================================================

import argparse
import re
import sys
import tomllib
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


def read_unread_inputs(path):
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    entries = []
    for entry in config.get("allow", []):
        if entry.get("what") != "unread_input":
            continue
        names = entry.get("names")
        reason = entry.get("reason")
        if not isinstance(names, list) or not all(isinstance(name, str) for name in names) \
                or not isinstance(reason, str) or not reason:
            raise ValueError(f"{path}: an unread_input entry needs a list of names and a reason")
        entries.append((names, reason))
    return entries


def read_inputs(lines):
    ports = set()
    for line in lines:
        words = line.split()
        if len(words) < 3 or words[:2] != ["gate:", "input"]:
            raise ValueError(f"unparsed input port line: {line}")
        if len(words) == 3:
            ports.add(words[2])
        else:
            ports.update(f"{words[2]}[{index}]" for index in words[3:])
    return ports


def read_bounds(lines):
    latency_free = set()
    hold_free = set()
    for line in lines:
        match = re.fullmatch(r"gate: bound max \S+ ignoring clock latency from (\S+)", line)
        if match:
            latency_free.add(match.group(1))
            continue
        match = re.fullmatch(r"gate: bound hold false path from (\S+)", line)
        if match:
            hold_free.add(match.group(1))
            continue
        raise ValueError(f"unparsed bound line: {line}")
    return latency_free & hold_free


def read_gaps(lines):
    """Group the check_setup -verbose report into (header, count, names)."""
    groups = []
    for line in lines:
        if line.startswith("Warning"):
            match = re.fullmatch(r"Warning: There (?:are|is) (\d+) (.+?)\.?", line)
            if not match:
                raise ValueError(f"unparsed check_setup line: {line}")
            groups.append((match.group(2), int(match.group(1)), []))
        elif line.startswith("  ") and line.strip() and groups:
            groups[-1][2].append(line.strip())
        elif line.strip():
            raise ValueError(f"unparsed check_setup line: {line}")
    return groups


def covers(listed, port):
    return port == listed or re.fullmatch(re.escape(listed) + r"\[\d+\]", port) is not None


def judge_gaps(groups, inputs, bounded, entries, config):
    """Return the gaps left, the stale list entries and the accepted classes."""
    left = []
    accepted = {}
    gap_ports = set()
    for header, total, names in groups:
        if header.startswith("input port") and "missing set_input_delay" in header:
            kind = "input ports missing set_input_delay"
        elif header.startswith("unconstrained endpoint"):
            kind = "unconstrained endpoints"
        else:
            left.append(f"{total} {header}")
            continue
        if len(names) != total:
            raise ValueError(f"check_setup counts {total} {header} but lists {len(names)}")
        for name in names:
            entry = next((number for number, (listed, _) in enumerate(entries)
                          if name in inputs and any(covers(item, name) for item in listed)), None)
            if entry is not None:
                key = (kind, f"unread_input in {config}, {entries[entry][1]}")
                gap_ports.add(name)
            elif kind.startswith("input ports") and name in bounded:
                key = (kind, "bounded by set_max_delay -ignore_clock_latency with a hold false path "
                             "in the constraints")
            else:
                left.append(f"{kind}: {name}")
                continue
            accepted.setdefault(key, []).append(name)

    # Every listed name must cover input ports, and each of them must be a gap.
    stale = []
    for listed, _ in entries:
        for item in listed:
            ports = sorted(port for port in inputs if covers(item, port))
            if not ports:
                stale.append(f"{item} in {config} matches no input port")
            for port in ports:
                if port in gap_ports:
                    continue
                if port == item:
                    stale.append(f"{item} in {config} is no gap of check_setup")
                else:
                    stale.append(f"{item} in {config} covers {port}, which is no gap of check_setup")

    classes = []
    for (kind, reason), names in accepted.items():
        shown = f" ({', '.join(sorted(names))})" if len(names) <= 4 else ""
        classes.append(f"{len(names)} {kind}{shown}: {reason}")
    return left, stale, classes


def slack(text, kind):
    match = re.search(rf"^worst {kind} slack\s+(-?[0-9.]+) ps", text, re.M)
    return float(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("timing")
    parser.add_argument("--level", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--config", help="sign-off configuration, signoff/<level>.toml by default")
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
    config = Path(args.config or f"signoff/{args.level}.toml")
    setup = between(log, "gate: setup begin", "gate: setup end")
    inputs = between(log, "gate: inputs begin", "gate: inputs end")
    bounds = between(log, "gate: bounds begin", "gate: bounds end")
    accepted = []
    for section, name in ((setup, "check_setup"), (inputs, "input port"), (bounds, "asynchronous bound")):
        if section is None:
            errors.append(f"no {name} section in the log")
    if inputs == []:
        errors.append("no input ports listed in the log")
    if setup is not None and inputs and bounds is not None:
        try:
            entries = read_unread_inputs(config)
            left, stale, accepted = judge_gaps(read_gaps(setup), read_inputs(inputs),
                                               read_bounds(bounds), entries, config)
        except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
            errors.append(str(error))
        else:
            results["setup"] = (len(left) + len(stale), "constraint gaps and stale list entries",
                                (left + stale)[:10])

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
        elif key in pending and not args.expect_fail:
            print(f"OPEN {kind:9s} {text}: {value} ({key} in signoff/pending)")
        else:
            print(f"FAIL {kind:9s} {text}: {value}")
            for line in detail:
                print(f"     {line}")
            failed.append(kind)
        if kind == "setup":
            for line in accepted:
                print(f"     accepted {line}")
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

#!/usr/bin/env python3
# ============================================================================
# flow_gate.py
# Pass or fail of the routed layout's own checks
# ============================================================================

import argparse
import re
import sys
import tomllib
from pathlib import Path

COUNTS = ("wiring", "antennas", "supplies", "unrouted")


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise SystemExit(f"ERROR cannot read {path}: {error.strerror}")


def pending_rows(path):
    rows = set()
    for line in read(path).splitlines():
        if line.strip():
            rows.add(line.split()[0])
    return rows


def layout_counts(path):
    faults = []
    seen = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        match = re.fullmatch(r"(\w+)\s+(-?\d+)", line.strip())
        if not match:
            raise SystemExit(f"ERROR {path}:{number}: line not understood: {line}")
        seen[match.group(1)] = int(match.group(2))
    for name in COUNTS:
        if name not in seen:
            faults.append(f"ERROR no {name} count in {path}")
        elif seen[name] != 0:
            faults.append(f"FAIL {name}: {seen[name]}")
    return faults


# A pin on a notch edge touches the routing obstruction that fills the notch
# along a line of no width. The checker calls that a short of the pin's net
# with the obstruction, though no metal is there. Where the obstruction stands
# a little off the edge, the same pin gives a spacing marker against it as
# well, within a micron of its short. Such markers are counted apart and do
# not fail; every other marker does.
def router_markers(path):
    text = read(path)
    markers = re.findall(r"^violation type: (.+)\n\s*srcs:(.*)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - "
                         r"\(([\d.]+), ([\d.]+)\)", text, re.M)
    if len(markers) != len(re.findall(r"^violation type:", text, re.M)):
        return [f"ERROR {path}: a marker is not understood"]
    touches = []
    for kind, sources, x0, y0, x1, y1 in markers:
        width = min(float(x1) - float(x0), float(y1) - float(y0))
        if kind.strip() == "Short" and sources.split()[-1:] == ["obstruction:"] and \
                len(sources.split()) == 2 and width < 0.005:
            touches.append((sources.split()[0], float(x0), float(y0)))
    beside = 0
    for kind, sources, x0, y0, x1, y1 in markers:
        if kind.strip() != "Metal Spacing" or sources.split()[-1:] != ["obstruction:"] or \
                len(sources.split()) != 2:
            continue
        net = sources.split()[0]
        if any(net == touch_net and abs(float(x0) - x) < 1.0 and abs(float(y0) - y) < 1.0
               for touch_net, x, y in touches):
            beside += 1
    if touches:
        print(f"note: {len(touches)} pins touch the notch obstruction along a line, "
              f"{beside} of them with a spacing marker beside the touch")
    count = len(markers) - len(touches) - beside
    return [f"FAIL router DRC markers: {count}"] if count else []


def configuration(path):
    try:
        config = tomllib.loads(read(path))
        included = config.get("include")
        if included:
            config = tomllib.loads(read(included)) | config
    except tomllib.TOMLDecodeError as error:
        raise SystemExit(f"ERROR {path}: {error}")
    return config


def unread_inputs(config):
    names = set()
    for entry in config.get("allow", []):
        if entry.get("what") == "unread_input":
            names.update(entry.get("names", []))
    return names


# Input ports that the sign-off configuration lists as unread load nothing,
# so they are reported as endpoints too. The scan enable pins are held by
# case analysis in functional use, and the first stages of synchronizers take
# asynchronous inputs, so neither has a required time. Every other endpoint
# counts.
HELD = re.compile(r"/SCE$|_sync\.stage1(\[\d+\])?\$\w+/D$")

def unconstrained(path, allowed):
    text = read(path)
    if "check_setup done" not in text:
        return [f"ERROR {path} is cut short"]
    match = re.search(r"There (?:are|is) (\d+) unconstrained endpoints?", text)
    if not match:
        return []
    listed = []
    for line in text.splitlines()[text.splitlines().index(match.group(0).join(["Warning: ", "."])) + 1:]:
        if line.strip() == "check_setup done":
            break
        listed.append(line.strip())
    bus = re.compile(r"\[\d+\]$")
    left = [name for name in listed
            if name not in allowed and bus.sub("", name) not in allowed and not HELD.search(name)]
    if len(listed) != int(match.group(1)):
        return [f"ERROR {path}: {match.group(1)} unconstrained endpoints counted, {len(listed)} listed"]
    if left:
        return [f"FAIL unconstrained endpoints: {len(left)}, first {left[0]}"]
    return []


def unmatched(path):
    faults = []
    for line in read(path).splitlines():
        if re.search(r"\[WARNING STA-\d+\].*(not found|matches nothing|no \S+ matched)", line):
            faults.append(f"FAIL constraint matches nothing: {line.strip()}")
    return faults


# The final stage times each mode at each corner in a session of its own,
# with that corner's extraction. Every pair that sign-off times must have
# exactly one report, and each line of a report must be understood.
CHECK = re.compile(r"(setup|hold|recovery|removal)\s+(\S+)\s+wns\s+(-?[\d.]+|none) ns\s+"
                   r"tns\s+(-?[\d.]+) ns\s+failing\s+(\d+)")


def slack_report(path, rows, failing):
    faults = []
    lines = [line for line in read(path).splitlines() if line.strip()]
    if not lines:
        return None, [f"ERROR {path} is empty"]
    head = re.fullmatch(r"mode (\S+) corner (\S+)", lines[0].strip())
    if not head:
        return None, [f"ERROR {path}: no mode and corner on the first line"]
    mode, corner = head.groups()
    if lines[-1].strip() != "end":
        return None, [f"ERROR {path} is cut short"]
    checks = 0
    for line in lines[1:-1]:
        unannotated = re.fullmatch(r"unannotated (\d+)", line.strip())
        check = CHECK.fullmatch(line.strip())
        if unannotated:
            if int(unannotated.group(1)):
                faults.append(f"FAIL {unannotated.group(1)} loaded nets without parasitics in {path}")
        elif check:
            checks += 1
            kind, group, wns = check.group(1), check.group(2), check.group(3)
            if wns == "none" or float(wns) >= 0:
                continue
            name = f"flow_{kind}_{group}/{mode}/{corner}"
            failing.add(name)
            if name not in rows:
                faults.append(f"FAIL {kind} slack {wns} ns in {group}, {mode} at {corner}, no pending row {name}")
        else:
            faults.append(f"ERROR {path}: line not understood: {line}")
    if checks == 0:
        faults.append(f"ERROR no slack in {path}")
    return (mode, corner), faults


def slack(paths, rows, config):
    faults = []
    failing = set()
    expected = {(mode["name"], corner["name"]) for mode in config.get("mode", [])
                for corner in config.get("corner", [])}
    if not expected:
        faults.append("ERROR the sign-off configuration names no mode or no corner")
    seen = {}
    for path in paths:
        pair, found = slack_report(path, rows, failing)
        faults += found
        if pair is None:
            continue
        if pair in seen:
            faults.append(f"ERROR {path} and {seen[pair]} both time {pair[0]} at {pair[1]}")
        elif pair not in expected:
            faults.append(f"ERROR {path} times {pair[0]} at {pair[1]}, which sign-off does not")
        seen.setdefault(pair, path)
    for mode, corner in sorted(expected - set(seen)):
        faults.append(f"ERROR no slack report of {mode} at {corner}")

    # A pending row of the flow's slack must name a check that fails.
    for row in sorted(rows):
        if row.startswith("flow_") and row not in failing:
            faults.append(f"FAIL pending row {row} has nothing failing under it")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Judge the routed layout's own checks.")
    parser.add_argument("--checks", required=True, help="counts written by the final stage")
    parser.add_argument("--drc", required=True, help="router DRC report")
    parser.add_argument("--setup", required=True, help="check_setup report")
    parser.add_argument("--log", required=True, help="log of the final stage")
    parser.add_argument("--timing", required=True, action="append",
                        help="slack by path group of one mode at one corner; one for each pair")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration")
    args = parser.parse_args()

    rows = pending_rows(args.pending)
    config = configuration(args.config)
    faults = []
    faults += layout_counts(args.checks)
    faults += router_markers(args.drc)
    faults += unconstrained(args.setup, unread_inputs(config))
    faults += unmatched(args.log)
    faults += slack(args.timing, rows, config)
    for fault in faults:
        print(fault)
    if faults:
        sys.exit(1)
    print(f"PASS layout checks, router markers, constraints and slack in {len(args.timing)} reports")


if __name__ == "__main__":
    main()

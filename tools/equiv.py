#!/usr/bin/env python3
# ============================================================================
# equiv.py
# Netlist copy, job file and verdict of eqcheck
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"equiv: {message}")


# ----------------------------------------------------------------------------
# Netlist copy
# ----------------------------------------------------------------------------

def copy_netlist(args):
    top = json.loads(Path(args.design).read_text())["top"]
    text = Path(args.source).read_text()
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
    if modules.count(top) != 1:
        fail(f"{args.source} holds module {top} {modules.count(top)} times")
    header = re.search(r"^\s*module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.M | re.S)

    # Removed outputs become internal wires, so that their drivers stay legal.
    ports = header.group(1)
    for port in args.remove_port:
        ports, count = re.subn(r"(^|,)\s*" + re.escape(port) + r"\s*(?=,|$)", "", ports)
        if count != 1:
            fail(f"output {port} is not in the port list of {top}")
    text = text[:header.start(1)] + ports.lstrip(", \n") + text[header.end(1):]
    for port in args.remove_port:
        declaration = r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;"
        text, count = re.subn(declaration, r"\1wire\2" + port + ";", text, count=1, flags=re.M)
        if count != 1:
            fail(f"no output declaration of {port}")

    Path(args.output).write_text(text)
    removed = " ".join(args.remove_port) or "none"
    print(f"equiv: {args.output} written, outputs removed: {removed}")


# ----------------------------------------------------------------------------
# Job file
# ----------------------------------------------------------------------------

def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_job(args):
    design = json.loads(Path(args.design).read_text())
    clocks = [clock["port"] for clock in design["clocks"]]
    held = {}
    for word in args.hold:
        name, _, value = word.partition("=")
        if value not in ("0", "1"):
            fail(f"constant {word} is not NAME=0 or NAME=1")
        held[name] = value
    constants = "{" + ", ".join(f"{name}: {value}" for name, value in held.items()) + "}"

    # The guards on pulses and crossings allow one clock only, so with several
    # they are off and glitches and crossings go unchecked.
    lines = [
        "input_paths:",
        f"  - {quoted([args.reference, args.reference + '.boxes'])}",
        f"  - {quoted([args.netlist, args.reference + '.boxes'])}",
        f"verilog_design1_top: '{design['top']}'",
        f"verilog_design2_top: '{design['top']}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
    ]
    if len(clocks) > 1:
        lines.append("control_rule: off")
    if held:
        lines.append(f"constants: {constants}")
    if args.hints:
        lines.append(f"hints: {quoted([args.hints])}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    Path(args.output).write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

def verdict(args):
    path = Path(args.report)
    if not path.is_file():
        fail(f"no report {path} (exit {args.exit})")
    report = json.loads(path.read_text())
    name = report.get("verdict", "none")
    code = report.get("exit_code")
    wall = report.get("resources", {}).get("wall_s", 0.0)
    print(f"equiv: {name} (exit {args.exit}) in {wall:.0f} s, {args.label}")
    if report.get("why"):
        print(f"equiv: why: {report['why']}")
    for assumption in report.get("assumes", []):
        print(f"equiv: assumes {assumption}")

    # A pass needs both the exit code and the report to say so.
    if args.exit != 0 or code != 0 or name != "EQUIVALENT":
        sys.exit(1)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser(prog="equiv.py")
commands = parser.add_subparsers(dest="command", required=True)

netlist = commands.add_parser("netlist")
netlist.add_argument("source")
netlist.add_argument("output")
netlist.add_argument("--design", required=True)
netlist.add_argument("--remove-port", action="append", default=[])
netlist.set_defaults(run=copy_netlist)

job = commands.add_parser("job")
job.add_argument("output")
job.add_argument("--design", required=True)
job.add_argument("--reference", required=True)
job.add_argument("--netlist", required=True)
job.add_argument("--lib", action="append", required=True)
job.add_argument("--hold", action="append", default=[])
job.add_argument("--hints", default="")
job.add_argument("--threads", type=int, required=True)
job.add_argument("--budget", type=int, required=True)
job.set_defaults(run=write_job)

result = commands.add_parser("verdict")
result.add_argument("report")
result.add_argument("--exit", type=int, required=True)
result.add_argument("--label", default="")
result.set_defaults(run=verdict)

arguments = parser.parse_args()
arguments.run(arguments)

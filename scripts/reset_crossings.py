#!/usr/bin/env python3
# ============================================================================
# reset_crossings.py
# Structural reset-domain crossings of the RTL
# ============================================================================

# The RTL is elaborated and flattened with Yosys, and the netlist is read
# bit by bit. The reset set of a register is the set of reset pins whose
# assertion clears or sets it asynchronously, traced from its asynchronous
# control back through logic, and through a register's output to that
# register's own asynchronous control. A crossing is a register S whose
# reset set holds a pin that the reset set of a register D lacks, where S
# lies in the data-side cone of D (D, enable, synchronous reset, or any
# non-clock pin of a memory, macro or clock gate). A crossing into the first
# stage of a synchronizer is qualified, and every other crossing fails.
#
# Exit status: 0 when no crossing is unqualified, 1 when one is, 2 when the
# check cannot run.

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import tempfile
import time
from collections import defaultdict

DEFAULT_SYNC_MODULES = ["rmu_sync", "rmu_reset_sync"]
DEFAULT_CLOCK_GATES = ["sky130_fd_sc_hd__sdlclkp_*", "sky130_fd_sc_hd__dlclkp_*"]
DEFAULT_TIED = ["test_mode", "scan_en"]
CLOCK_PIN = r"^(CLK|clk[0-9]*|clock[0-9]*)$"

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------
# Register cells: clock pin, asynchronous pins, data-side pins
REGISTERS = {
    "$dff":      ("CLK", [], ["D"]),
    "$dffe":     ("CLK", [], ["D", "EN"]),
    "$adff":     ("CLK", ["ARST"], ["D"]),
    "$adffe":    ("CLK", ["ARST"], ["D", "EN"]),
    "$sdff":     ("CLK", [], ["D", "SRST"]),
    "$sdffe":    ("CLK", [], ["D", "EN", "SRST"]),
    "$sdffce":   ("CLK", [], ["D", "EN", "SRST"]),
    "$aldff":    ("CLK", ["ALOAD", "AD"], ["D"]),
    "$aldffe":   ("CLK", ["ALOAD", "AD"], ["D", "EN"]),
    "$dffsr":    ("CLK", ["SET", "CLR"], ["D"]),
    "$dffsre":   ("CLK", ["SET", "CLR"], ["D", "EN"]),
    "$dlatch":   ("EN", [], ["D"]),
    "$adlatch":  ("EN", ["ARST"], ["D"]),
    "$dlatchsr": ("EN", ["SET", "CLR"], ["D"]),
}

# Combinational cells whose output bit i depends on input bit i only
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$bweqx"}
# Output bit i depends on input bits 0 to i
CARRY = {"$add", "$sub", "$neg"}
# Cells without outputs, which the check passes over
PASSIVE = {"$scopeinfo", "$assert", "$assume", "$cover", "$live", "$fair",
           "$check", "$print", "$meminit", "$meminit_v2"}
# Cells that hold state but that the check does not model
STATEFUL = {"$sr", "$ff", "$mem", "$memrd", "$memrd_v2", "$memwr", "$memwr_v2",
            "$fsm", "$anyinit", "$anyseq", "$anyconst", "$allseq", "$allconst"}
# Pins that mark an unlisted cell as sequential
CONTROL_PINS = {"CLK", "C", "EN", "E", "ARST", "SRST", "SET", "CLR", "ALOAD", "WR_CLK", "RD_CLK", "TRG"}


class CheckError(Exception):
    pass


def is_const(bit):
    return isinstance(bit, str)


def plain_name(name):
    """A Yosys cell name as the RTL spells it."""
    if name.startswith("$flatten"):
        name = name[len("$flatten"):]
    return name.replace("\\", "").replace("$driver$", "")


def collapse(name):
    """A register name without its bit indices."""
    return re.sub(r"(\[[0-9:]+\])+$", "", name)


def generic(name):
    """A register name with every generate index replaced by *."""
    return re.sub(r"\[[0-9]+\]", "[*]", name)


# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------
def elaborate(files, top, blackboxes, work):
    for path in files + blackboxes:
        if not os.path.isfile(path):
            raise CheckError(f"cannot read {path}: no such file")
    commands = []
    for path in blackboxes:
        if path.endswith(".lib"):
            commands.append(f"read_liberty -lib {path}")
        else:
            commands.append(f"read_verilog -lib {path}")
    commands += [
        f"read_slang --keep-hierarchy --ignore-assertions {' '.join(files)} --top {top}",
        f"hierarchy -top {top}",
        "proc",
        "flatten -scopename",
        "memory_collect",
        "opt_clean",
        f"write_json {work}/netlist.json",
    ]
    script = os.path.join(work, "elaborate.ys")
    with open(script, "w") as stream:
        stream.write("\n".join(commands) + "\n")
    log = os.path.join(work, "yosys.log")
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        try:
            with open(log) as stream:
                lines = stream.read().splitlines()
        except OSError:
            lines = result.stdout.splitlines()
        lines = [line for line in lines if "error" in line.lower()] or lines[-12:]
        detail = "\n  ".join(lines[:12])
        raise CheckError(f"Yosys failed (exit {result.returncode}, log {log}):\n  {detail}")
    return os.path.join(work, "netlist.json")


def read_netlist(path, top):
    try:
        with open(path) as stream:
            design = json.load(stream)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    modules = design.get("modules", {})
    if top not in modules:
        raise CheckError(f"{path} has no module {top}")
    return modules[top]


# ----------------------------------------------------------------------------
# Netlist model
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, module, resets, tied, sync_modules, macros, clock_gates):
        self.module = module
        self.resets = resets
        self.fanin = {}
        self.const = {}
        self.nodes = []
        self.leaf = {}
        self.names = {}
        self.instances = {}
        self.sync_modules = set(sync_modules)
        self.macros = macros
        self.clock_gates = clock_gates

        self.read_ports(tied)
        self.read_names()
        self.read_cells()

    def read_ports(self, tied):
        self.ports = {}
        for name, port in self.module["ports"].items():
            self.ports[name] = port
            if port["direction"] == "input":
                for bit in port["bits"]:
                    if not is_const(bit):
                        self.leaf[bit] = ("port", name)
        for name in self.resets:
            if name not in self.ports or self.ports[name]["direction"] != "input":
                raise CheckError(f"reset pin {name} is not an input of the design")
        for name in tied:
            for bit in self.ports.get(name, {}).get("bits", []):
                if not is_const(bit):
                    self.const[bit] = "0"

    def read_names(self):
        """Preferred name of every bit: the shallowest public wire."""
        best = {}
        for name, net in self.module["netnames"].items():
            if net.get("hide_name"):
                continue
            depth = name.count(".")
            offset = net.get("offset", 0)
            upto = net.get("upto", 0)
            width = len(net["bits"])
            for position, bit in enumerate(net["bits"]):
                if is_const(bit):
                    continue
                rank = (depth, len(name))
                if bit not in best or rank < best[bit][0]:
                    index = offset + (width - 1 - position if upto else position)
                    label = name if width == 1 else f"{name}[{index}]"
                    best[bit] = (rank, label)
        self.names = {bit: label for bit, (rank, label) in best.items()}

    def bit_name(self, bit):
        return self.names.get(bit, f"net {bit}")

    # ------------------------------------------------------------------------
    # Cells
    # ------------------------------------------------------------------------
    def read_cells(self):
        simple = []
        for name, cell in self.module["cells"].items():
            kind = cell["type"]
            if kind == "$scopeinfo":
                if cell.get("parameters", {}).get("TYPE") == "module":
                    scope = cell["attributes"].get("hdlname", name).replace(" ", ".")
                    module = cell["attributes"].get("module", "").split("$")[0]
                    self.instances[scope] = module
                continue
            if kind in PASSIVE:
                continue
            if kind in REGISTERS:
                self.add_register(name, cell)
            elif kind == "$mem_v2":
                self.add_memory(name, cell)
            elif not kind.startswith("$"):
                self.add_blackbox(name, cell)
            elif (kind in STATEFUL or re.match(r"\$_(.*DFF|.*DLATCH|SR_|FF_)", kind)
                  or CONTROL_PINS & set(cell["connections"])):
                raise CheckError(f"cell {plain_name(name)} of type {kind} cannot be classified")
            else:
                simple.append((name, cell))

        self.propagate_constants(simple)
        for name, cell in simple:
            self.add_logic(name, cell)

    def pins(self, cell, pin):
        return cell["connections"].get(pin, [])

    def add_register(self, name, cell):
        clock_pin, async_pins, data_pins = REGISTERS[cell["type"]]
        clock = self.pins(cell, clock_pin)[0]
        label = plain_name(name) if "$driver$" in name else None
        q = self.pins(cell, "Q")
        for index, bit in enumerate(q):
            async_bits = []
            for pin in async_pins:
                bits = self.pins(cell, pin)
                if pin in ("SET", "CLR"):
                    async_bits.append(bits[index])
                elif pin == "AD":
                    async_bits.append(bits[index])
                else:
                    async_bits.append(bits[0])
            data_bits = []
            for pin in data_pins:
                bits = self.pins(cell, pin)
                data_bits.append(bits[index] if pin == "D" else bits[0])
            if label:
                register = label if len(q) == 1 else f"{label}[{index}]"
            else:
                register = self.bit_name(bit)
            node = {"kind": "register", "name": register, "clocks": [clock],
                    "async": async_bits, "data": data_bits}
            self.nodes.append(node)
            if not is_const(bit):
                self.leaf[bit] = ("node", node)

    def add_memory(self, name, cell):
        params = cell["parameters"]
        width = int(params["WIDTH"], 2)
        label = plain_name(name)
        write_ports = int(params["WR_PORTS"], 2)
        read_ports = int(params["RD_PORTS"], 2)
        write_clock_enable = params["WR_CLK_ENABLE"][::-1]
        read_clock_enable = params["RD_CLK_ENABLE"][::-1]
        write_clocks = []
        for port in range(write_ports):
            if write_clock_enable[port] != "1":
                raise CheckError(f"memory {label} has an asynchronous write port")
            write_clocks.append(self.pins(cell, "WR_CLK")[port])
        data = [bit for pin in ("WR_ADDR", "WR_DATA", "WR_EN") for bit in self.pins(cell, pin)]
        store = {"kind": "memory", "name": label, "clocks": write_clocks, "async": [], "data": data}
        self.nodes.append(store)

        address = self.pins(cell, "RD_ADDR")
        address_width = len(address) // max(read_ports, 1)
        read_data = self.pins(cell, "RD_DATA")
        for port in range(read_ports):
            port_address = address[port * address_width:(port + 1) * address_width]
            port_data = read_data[port * width:(port + 1) * width]
            if read_clock_enable[port] == "1":
                node = {"kind": "memory read", "name": f"{label}.read{port}",
                        "clocks": [self.pins(cell, "RD_CLK")[port]],
                        "async": [self.pins(cell, "RD_ARST")[port]],
                        "data": port_address + [self.pins(cell, "RD_EN")[port],
                                                self.pins(cell, "RD_SRST")[port]]}
                self.nodes.append(node)
                for bit in port_data:
                    if not is_const(bit):
                        self.leaf[bit] = ("node", node)
            else:
                for bit in port_data:
                    if not is_const(bit):
                        self.fanin[bit] = [b for b in port_address if not is_const(b)]

    def add_blackbox(self, name, cell):
        kind = cell["type"]
        label = plain_name(name)
        directions = cell.get("port_directions", {})
        if not directions:
            raise CheckError(f"black box {label} of type {kind} has no port directions")
        if kind in self.macros:
            role = "macro"
        elif any(fnmatch.fnmatchcase(kind, pattern) for pattern in self.clock_gates):
            role = "clock gate"
        else:
            raise CheckError(f"cell {label} of type {kind} is neither a macro nor a clock gate")
        clocks = []
        data = []
        for pin, direction in directions.items():
            bits = self.pins(cell, pin)
            if direction == "input" and re.match(CLOCK_PIN, pin):
                clocks += [bit for bit in bits if not is_const(bit)]
            elif direction == "input":
                data += bits
        if not clocks:
            raise CheckError(f"{role} {label} of type {kind} has no clock pin")
        node = {"kind": role, "name": label, "clocks": sorted(set(clocks)), "async": [], "data": data}
        self.nodes.append(node)
        for pin, direction in directions.items():
            if direction == "input":
                continue
            for bit in self.pins(cell, pin):
                if is_const(bit):
                    continue
                if role == "clock gate":
                    self.leaf[bit] = ("clock", node)
                else:
                    self.leaf[bit] = ("node", node)

    # ------------------------------------------------------------------------
    # Test-mode constants
    # ------------------------------------------------------------------------
    def value(self, bit):
        if is_const(bit):
            return bit
        return self.const.get(bit)

    def propagate_constants(self, cells):
        """Values fixed by the tied inputs, through simple gates."""
        gates = [(name, cell) for name, cell in cells
                 if cell["type"] in ("$not", "$and", "$or", "$mux", "$logic_not", "$logic_and",
                                     "$logic_or", "$reduce_and", "$reduce_or", "$reduce_bool")]
        changed = True
        while changed:
            changed = False
            for name, cell in gates:
                for bit, value in self.evaluate(cell):
                    if value in ("0", "1") and not is_const(bit) and bit not in self.const:
                        self.const[bit] = value
                        changed = True

    def evaluate(self, cell):
        kind = cell["type"]
        a = self.pins(cell, "A")
        b = self.pins(cell, "B")
        y = self.pins(cell, "Y")
        if kind == "$not":
            return [(bit, {"0": "1", "1": "0"}.get(self.value(a[i]) if i < len(a) else None))
                    for i, bit in enumerate(y)]
        if kind in ("$and", "$or"):
            dominant = "0" if kind == "$and" else "1"
            neutral = "1" if kind == "$and" else "0"
            out = []
            for i, bit in enumerate(y):
                values = [self.value(a[i]) if i < len(a) else "0", self.value(b[i]) if i < len(b) else "0"]
                if dominant in values:
                    out.append((bit, dominant))
                elif values == [neutral, neutral]:
                    out.append((bit, neutral))
            return out
        if kind == "$mux":
            select = self.value(self.pins(cell, "S")[0])
            if select == "0":
                return [(bit, self.value(a[i])) for i, bit in enumerate(y)]
            if select == "1":
                return [(bit, self.value(b[i])) for i, bit in enumerate(y)]
            return []
        values = [self.value(bit) for bit in a]
        if kind in ("$reduce_or", "$reduce_bool", "$logic_not"):
            result = "1" if "1" in values else "0" if all(v == "0" for v in values) else None
            if result and kind == "$logic_not":
                result = "0" if result == "1" else "1"
            return [(y[0], result)] + [(bit, "0") for bit in y[1:]]
        if kind == "$reduce_and":
            result = "0" if "0" in values else "1" if all(v == "1" for v in values) else None
            return [(y[0], result)] + [(bit, "0") for bit in y[1:]]
        if kind in ("$logic_and", "$logic_or"):
            truth = []
            for side in (a, b):
                side_values = [self.value(bit) for bit in side]
                truth.append("1" if "1" in side_values else "0" if all(v == "0" for v in side_values) else None)
            if kind == "$logic_and":
                result = "0" if "0" in truth else "1" if truth == ["1", "1"] else None
            else:
                result = "1" if "1" in truth else "0" if truth == ["0", "0"] else None
            return [(y[0], result)] + [(bit, "0") for bit in y[1:]]
        return []

    # ------------------------------------------------------------------------
    # Combinational dependencies
    # ------------------------------------------------------------------------
    def add_logic(self, name, cell):
        kind = cell["type"]
        params = cell.get("parameters", {})
        directions = cell.get("port_directions", {})
        if not directions:
            raise CheckError(f"cell {plain_name(name)} of type {kind} has no port directions")
        outputs = [pin for pin, direction in directions.items() if direction == "output"]
        inputs = [pin for pin, direction in directions.items() if direction == "input"]

        def extend(bits, index, signed_param):
            if index < len(bits):
                return [bits[index]]
            if bits and "1" in str(params.get(signed_param, "0")):
                return [bits[-1]]
            return []

        def live(bits):
            return [bit for bit in bits if not is_const(bit) and self.const.get(bit) is None]

        y = self.pins(cell, "Y")
        a = self.pins(cell, "A")
        b = self.pins(cell, "B")
        s = self.pins(cell, "S")
        if kind in BITWISE:
            for i, bit in enumerate(y):
                self.set_fanin(bit, live(extend(a, i, "A_SIGNED") + extend(b, i, "B_SIGNED")))
        elif kind == "$mux":
            select = self.value(s[0])
            for i, bit in enumerate(y):
                if select == "0":
                    self.set_fanin(bit, live([a[i]]))
                elif select == "1":
                    self.set_fanin(bit, live([b[i]]))
                else:
                    self.set_fanin(bit, live([a[i], b[i], s[0]]))
        elif kind == "$bwmux":
            for i, bit in enumerate(y):
                self.set_fanin(bit, live([a[i], b[i], s[i]]))
        elif kind == "$pmux":
            width = len(y)
            for i, bit in enumerate(y):
                self.set_fanin(bit, live([a[i]] + b[i::width] + s))
        elif kind == "$bmux":
            width = len(y)
            for i, bit in enumerate(y):
                self.set_fanin(bit, live(a[i::width] + s))
        elif kind == "$demux":
            width = len(a)
            for i, bit in enumerate(y):
                self.set_fanin(bit, live([a[i % width]] + s))
        elif kind in CARRY:
            for i, bit in enumerate(y):
                upper = i + 1
                sources = a[:upper] + b[:upper]
                sources += extend(a, i, "A_SIGNED") + extend(b, i, "B_SIGNED")
                self.set_fanin(bit, live(sources))
        else:
            sources = live([bit for pin in inputs for bit in self.pins(cell, pin)])
            for pin in outputs:
                for bit in self.pins(cell, pin):
                    self.set_fanin(bit, sources)

    def set_fanin(self, bit, sources):
        if is_const(bit) or self.const.get(bit) is not None:
            return
        self.fanin[bit] = sorted(set(sources))

    # ------------------------------------------------------------------------
    # Cones
    # ------------------------------------------------------------------------
    def cone(self, bits):
        """Input ports and state elements that reach the bits through logic."""
        ports = set()
        nodes = {}
        seen = set()
        stack = [bit for bit in bits if not is_const(bit) and self.const.get(bit) is None]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.leaf:
                kind, item = self.leaf[bit]
                if kind == "port":
                    ports.add(item)
                elif kind == "node":
                    nodes[id(item)] = item
                continue
            stack.extend(self.fanin.get(bit, []))
        return ports, list(nodes.values())

    def scope_of(self, name):
        """Innermost synchronizer instance that holds a register."""
        parts = name.split(".")
        for depth in range(len(parts) - 1, 0, -1):
            scope = ".".join(parts[:depth])
            if self.instances.get(scope) in self.sync_modules:
                return scope
        return None


# ----------------------------------------------------------------------------
# Reset sets
# ----------------------------------------------------------------------------
def reset_sets(netlist):
    resets = set(netlist.resets)
    state = {}

    def solve(node):
        key = id(node)
        if key in state:
            return state[key] if state[key] is not None else frozenset()
        state[key] = None
        ports, sources = netlist.cone(node["async"])
        found = set(ports & resets)
        for source in sources:
            found |= solve(source)
        state[key] = frozenset(found)
        return state[key]

    for node in netlist.nodes:
        node["resets"] = solve(node) if node["async"] else frozenset()


def clock_sets(netlist):
    """Reset set of each clock, for the state elements without a reset."""
    # The set common to every reset register of the clock net is given to
    # registers without a reset, memories, macros and clock gates. Synchronizer
    # stages are left out, because a reset report is cleared by the other
    # domain's pin and would empty the set.
    sets = {}
    for node in netlist.nodes:
        if node["kind"] != "register" or not node["resets"] or node["sync"]:
            continue
        clock = node["clocks"][0]
        sets[clock] = sets[clock] & node["resets"] if clock in sets else node["resets"]
    return sets


def clock_name(netlist, bit):
    if is_const(bit):
        return f"constant {bit}"
    return netlist.bit_name(bit)


# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
def find_crossings(netlist):
    for node in netlist.nodes:
        node["sync"] = netlist.scope_of(node["name"]) if node["kind"] == "register" else None
    reset_sets(netlist)
    per_clock = clock_sets(netlist)

    for node in netlist.nodes:
        if node["resets"]:
            node["target"] = node["resets"]
        else:
            common = None
            for clock in node["clocks"]:
                clock_set = per_clock.get(clock, frozenset())
                common = clock_set if common is None else common & clock_set
            node["target"] = common or frozenset()

    used = set()
    for node in netlist.nodes:
        used |= node["resets"]
    missing = [pin for pin in netlist.resets if pin not in used]
    if missing:
        raise CheckError(f"reset pin {', '.join(missing)} clears no register")

    # Sources are bits of registers with a reset. A memo of the cleared
    # sources in the cone of every bit keeps the search linear. A bit met
    # again on its own path is a logic loop, which is cut there.
    memo = {}
    visiting = set()

    def cleared(bit):
        if bit in memo:
            return memo[bit]
        stack = [(bit, False)]
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            if current in netlist.leaf:
                kind, item = netlist.leaf[current]
                memo[current] = frozenset([id(item)]) if kind == "node" and item["resets"] else frozenset()
                continue
            children = netlist.fanin.get(current, [])
            if expanded:
                result = frozenset()
                for child in children:
                    result = result | memo.get(child, frozenset())
                memo[current] = result
                continue
            if current in visiting:
                continue
            visiting.add(current)
            stack.append((current, True))
            stack.extend((child, False) for child in children if child not in memo)
        return memo.get(bit, frozenset())

    by_id = {id(node): node for node in netlist.nodes}
    crossings = []
    for node in netlist.nodes:
        sources = set()
        for bit in node["data"]:
            if is_const(bit) or netlist.const.get(bit) is not None:
                continue
            sources |= cleared(bit)
        for key in sources:
            source = by_id[key]
            for pin in sorted(source["resets"] - node["target"]):
                crossings.append((pin, source, node))

    qualified_cache = {}
    results = []
    for pin, source, node in crossings:
        qualified = False
        if node["sync"]:
            key = id(node)
            if key not in qualified_cache:
                ports, sources = netlist.cone(node["data"])
                qualified_cache[key] = not any(netlist.scope_of(item["name"]) == node["sync"]
                                               for item in sources)
            qualified = qualified_cache[key]
        results.append((pin, source, node, qualified))
    return results, per_clock


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def table(line, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        cells = [str(value).ljust(width) for value, width in zip(row, widths)]
        line(("  " + "  ".join(cells)).rstrip())


def write_report(netlist, results, per_clock, top, stream):
    registers = [node for node in netlist.nodes if node["kind"] == "register"]
    with_reset = [node for node in registers if node["resets"]]
    counts = defaultdict(int)
    for node in netlist.nodes:
        counts[node["kind"]] += 1

    def clocks_of(node):
        return " ".join(sorted({clock_name(netlist, clock) for clock in node["clocks"]}))

    def kind_of(node):
        if node["kind"] == "register" and not node["resets"]:
            return "no-reset register"
        return node["kind"]

    pairs = defaultdict(int)
    for pin, source, node, qualified in results:
        key = (qualified, pin, collapse(source["name"]), clocks_of(source),
               collapse(node["name"]), kind_of(node), clocks_of(node))
        pairs[key] += 1

    groups = defaultdict(lambda: [set(), 0])
    for key, bits in pairs.items():
        qualified, pin, source, source_clock, target, kind, target_clock = key
        group = (qualified, pin, generic(source), source_clock, generic(target), kind, target_clock)
        groups[group][0].add((source, target))
        groups[group][1] += bits

    def line(text=""):
        stream.write(text + "\n")

    line(f"Reset-domain crossings of {top}")
    line()
    table(line, ["Item", "Value"], [
        ["Reset pins", " ".join(netlist.resets)],
        ["Held at 0", " ".join(netlist.tied) or "(none)"],
        ["Synchronizers", " ".join(sorted(netlist.sync_modules))],
        ["Register bits", len(registers)],
        ["with a reset", len(with_reset)],
        ["Memories", counts["memory"]],
        ["Macros", counts["macro"]],
        ["Clock gates", counts["clock gate"]],
    ])
    line()
    line("A register without an asynchronous reset, a memory, a macro and a clock")
    line("gate are given the reset set common to every register with an asynchronous")
    line("reset on the same clock net, synchronizer stages left out. A clock without")
    line("such a register gives an empty set. Sources are registers with a reset.")
    line()
    line("Reset set of each clock net:")
    line()
    clocks = sorted({clock for node in netlist.nodes for clock in node["clocks"]},
                    key=lambda bit: clock_name(netlist, bit))
    table(line, ["Clock", "Reset set"],
          [[clock_name(netlist, clock), " ".join(sorted(per_clock.get(clock, []))) or "(none)"]
           for clock in clocks])

    header = ["Reset", "Source", "Clock", "Destination", "Kind", "Clock"]
    for title, qualified in (("Unqualified", False), ("Qualified", True)):
        rows = [[pin, source, source_clock, target, kind, target_clock, len(members), bits]
                for (flag, pin, source, source_clock, target, kind, target_clock), (members, bits)
                in sorted(groups.items()) if flag == qualified]
        line()
        line(f"{title} crossings, generate indices shown as [*]:")
        line()
        if rows:
            table(line, header + ["Pairs", "Bits"], rows)
        else:
            line("  (none)")

    for title, qualified in (("Unqualified", False), ("Qualified", True)):
        rows = [[pin, source, source_clock, target, kind, target_clock, bits]
                for (flag, pin, source, source_clock, target, kind, target_clock), bits
                in sorted(pairs.items()) if flag == qualified]
        line()
        line(f"{title} crossings, every register pair:")
        line()
        if rows:
            table(line, header + ["Bits"], rows)
        else:
            line("  (none)")

    unqualified = sum(1 for key in pairs if not key[0])
    line()
    line(f"Qualified crossings     {len(pairs) - unqualified}")
    line(f"Unqualified crossings   {unqualified}")
    if unqualified:
        line(f"RESET CROSSINGS FAIL: {unqualified} unqualified")
    else:
        line("RESET CROSSINGS PASS")
    return unqualified


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", help="design.json that names the RTL, the top and the reset pins")
    parser.add_argument("--root", help="folder that the design.json paths are relative to")
    parser.add_argument("--files", nargs="+", default=[], help="RTL files, in place of design.json")
    parser.add_argument("--top", help="top module")
    parser.add_argument("--reset", nargs="+", default=[], help="reset pins")
    parser.add_argument("--tie", nargs="*", default=DEFAULT_TIED, help="inputs held at 0")
    parser.add_argument("--sync-modules", nargs="+", default=DEFAULT_SYNC_MODULES)
    parser.add_argument("--macros", nargs="*", default=None, help="macro cell names")
    parser.add_argument("--clock-gates", nargs="*", default=DEFAULT_CLOCK_GATES,
                        help="clock gate cell names (patterns)")
    parser.add_argument("--blackbox", nargs="*", default=[], help="Liberty or Verilog views of black boxes")
    parser.add_argument("--netlist", help="Yosys JSON netlist to read in place of the RTL")
    parser.add_argument("--work", help="folder for the elaborated netlist and the Yosys log")
    parser.add_argument("--out", help="report file (also printed)")
    args = parser.parse_args()

    start = time.time()
    try:
        files = list(args.files)
        top = args.top
        resets = list(args.reset)
        macros = args.macros
        if args.design:
            try:
                with open(args.design) as stream:
                    design = json.load(stream)
            except (OSError, ValueError) as error:
                raise CheckError(f"cannot read {args.design}: {error}")
            root = args.root or os.path.dirname(os.path.abspath(args.design))
            files = files or [os.path.join(root, path) for path in design.get("files", [])]
            top = top or design.get("top")
            if not resets:
                resets = [design["reset"]["port"]] if design.get("reset") else []
                resets += [entry["port"] for entry in design.get("more_resets", [])]
            if macros is None:
                macros = design.get("macros", [])
        if not top:
            raise CheckError("no top module given")
        if not resets:
            raise CheckError("no reset pin given")
        if not files and not args.netlist:
            raise CheckError("no RTL files given")

        if args.netlist:
            netlist_path = args.netlist
        else:
            work = args.work or tempfile.mkdtemp(prefix="reset_crossings.")
            os.makedirs(work, exist_ok=True)
            netlist_path = elaborate(files, top, args.blackbox, work)
        module = read_netlist(netlist_path, top)

        netlist = Netlist(module, resets, args.tie, args.sync_modules,
                          set(macros or []), args.clock_gates)
        netlist.tied = [name for name in args.tie if name in netlist.ports]
        if not any(node["kind"] == "register" for node in netlist.nodes):
            raise CheckError(f"{top} holds no register")
        results, per_clock = find_crossings(netlist)
    except CheckError as error:
        print(f"reset_crossings: ERROR: {error}")
        sys.exit(2)

    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as stream:
            unqualified = write_report(netlist, results, per_clock, top, stream)
    else:
        unqualified = write_report(netlist, results, per_clock, top, sys.stdout)
    print(f"reset_crossings: {len(results)} bit crossings, {unqualified} unqualified register pairs, "
          f"{time.time() - start:.1f} s")
    sys.exit(1 if unqualified else 0)


if __name__ == "__main__":
    main()

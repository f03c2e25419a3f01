#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import subprocess
import sys
import tempfile
import time
from collections import defaultdict, deque
from pathlib import Path

from scan_shift import FLOW_HOME, PDK_ROOT, ROOT, guarded

STANDARD_LIBERTY = FLOW_HOME / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
CLOCK_PORTS = ["tcon_clk", "zone_clk", "spi_sclk"]
GROUPS = ["clock", "sequential", "combinational", "physical", "macro"]
REPORT_FIGURES = {"clock": ["clock"], "sequential": ["sequential"], "combinational": ["combinational", "physical"],
                  "macro": ["macro"]}
TOLERANCE = 0.001
SHARED = "clock tree (shared)"
TOP = "(top)"


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.clock_pins = set()
        self.register = False
        self.memory = False
        self.macro = False
        self.clock_gate = False

    def outputs(self):
        return [pin for pin, info in self.pins.items() if info.get("direction") == "output"]

    def inputs(self):
        return [pin for pin, info in self.pins.items() if info.get("direction") == "input"]

    def kind(self):
        if self.memory or self.macro:
            return "macro"
        if self.clock_gate:
            return "clock_gate"
        if self.register:
            return "register"
        if not self.outputs():
            return "physical"
        return "logic"

    def gate_pin(self, attribute):
        return next((pin for pin, info in self.pins.items() if info.get(attribute) == "true"), None)


LIBERTY_TOKEN = re.compile(r"(?P<group>\w+)\s*\((?P<arguments>[^)]*)\)\s*\{|(?P<close>\})"
                           r"|(?P<attribute>\w+)\s*:\s*(?P<value>\"[^\"]*\"|[^;\n]*?)\s*;"
                           r"|\w+\s*\([^)]*\)\s*;")
REGISTER_GROUPS = {"ff", "latch", "ff_bank", "latch_bank"}
CLOCK_EXPRESSIONS = {"clocked_on", "clocked_on_also", "enable", "enable_also"}


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S).replace("\\\n", " ")
        stack = []
        cell = None
        pins = []
        for match in LIBERTY_TOKEN.finditer(text):
            if match.group("group"):
                kind = match.group("group")
                arguments = [argument.strip().strip('"') for argument in match.group("arguments").split(",")]
                parent = stack[-1] if stack else None
                stack.append(kind)
                if kind == "cell" and parent == "library":
                    cell = cells[arguments[0]] = Cell(arguments[0])
                elif cell and parent == "cell" and kind == "pin":
                    pins = [name for name in arguments if name]
                    for name in pins:
                        cell.pins.setdefault(name, {})
                elif cell and parent == "cell" and kind in REGISTER_GROUPS:
                    cell.register = True
                elif cell and parent == "cell" and kind == "memory":
                    cell.memory = True
            elif match.group("close"):
                kind = stack.pop() if stack else None
                if kind == "cell":
                    cell = None
                elif kind == "pin":
                    pins = []
            elif match.group("attribute") and cell and stack:
                name = match.group("attribute")
                value = match.group("value").strip().strip('"')
                if stack[-1] == "pin" and len(stack) >= 2 and stack[-2] == "cell":
                    for pin in pins:
                        cell.pins[pin][name] = value
                elif stack[-1] in REGISTER_GROUPS and name in CLOCK_EXPRESSIONS:
                    cell.clock_pins.update(re.findall(r"[A-Za-z_]\w*", value))
                elif stack[-1] == "cell" and name == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                elif stack[-1] == "cell" and name == "is_macro_cell" and value == "true":
                    cell.macro = True
    for cell in cells.values():
        if cell.memory or cell.macro:
            cell.clock_pins = {pin for pin, info in cell.pins.items() if info.get("clock") == "true"}
    return cells


def liberty_paths(masters, extra):
    paths = [STANDARD_LIBERTY]
    for master in sorted(masters):
        sram = SRAM_LIBERTY / f"{master}_typ_1p20V_25C.lib"
        if master.startswith("RM_IHPSG13_") and sram.is_file():
            paths.append(sram)
    return paths + list(extra)


# LAYOUT
class Layout:
    def __init__(self, path):
        self.masters = {}
        self.pins = defaultdict(dict)
        self.sinks = defaultdict(list)
        self.ports = {}
        self.port_sinks = defaultdict(list)
        self.wires = {}
        self.duplicates = []
        for line in path.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "inst":
                if fields[1] in self.masters:
                    self.duplicates.append(fields[1])
                self.masters[fields[1]] = fields[2]
            elif fields[0] == "pin":
                _, inst, pin, direction, net = fields
                self.pins[inst][pin] = net
                if direction != "OUTPUT":
                    self.sinks[net].append((inst, pin))
            elif fields[0] == "port":
                _, port, direction, net = fields
                self.ports[port] = net
                if direction != "INPUT":
                    self.port_sinks[net].append(port)
            elif fields[0] == "net":
                self.wires[fields[1]] = (float(fields[3]), fields[2])


def dump_layout(odb, work, threads, timeout):
    layout = work / "layout.tsv"
    log = work / "clock_tree_report.log"
    if layout.exists():
        layout.unlink()
    environment = dict(os.environ, POWER_BREAKDOWN_ODB=str(odb.absolute()), POWER_BREAKDOWN_LAYOUT=str(layout))
    try:
        result = subprocess.run(["openroad", "-threads", str(threads), "-no_init", "-no_splash", "-exit",
                                 str(ROOT / "scripts/clock_tree_report.tcl")],
                                env=environment, capture_output=True, text=True, timeout=timeout)
        output = result.stdout + result.stderr
        ran = result.returncode == 0 and "clock_tree_report: layout written" in output
    except subprocess.TimeoutExpired:
        output = f"openroad timed out after {timeout} s"
        ran = False
    log.write_text(output)
    return (layout if ran and layout.is_file() else None), log


# POWER AND ACTIVITY
def read_instances(path):
    rows = {}
    problems = []
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        problems.append(f"{path}: unexpected header")
        return rows, problems
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:6])
            if len(fields) != 6 or not all(map(math.isfinite, (internal, switching, leakage, total))):
                raise ValueError
        except ValueError:
            problems.append(f"{path}:{line_number}: unparsed row")
            continue
        if fields[0] in rows:
            problems.append(f"{path}:{line_number}: {fields[0]} twice")
        rows[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching, "leakage": leakage,
                           "total": total}
    return rows, problems


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

# Pin names in the activity file use '.' for the hierarchy and for the pin, so every instance name is
# matched with its '/' written as '.'. An output pin left open is on the cell but not in the layout.
# The file closes with one loop that applies the figures, which must be its last block.
def read_activity(path, layout, cells):
    dotted = {}
    for inst in layout.masters:
        dotted.setdefault(inst.replace("/", "."), []).append(inst)
    activity = {}
    unparsed = []
    unmapped = []
    lines = path.read_text().splitlines()
    loop = next((index for index, line in enumerate(lines) if line.startswith("foreach ")), len(lines))
    depth = 0
    for line_number, line in enumerate(lines[loop:], loop + 1):
        depth += line.count("{") - line.count("}")
        if (depth <= 0) != (line_number == len(lines)) or ACTIVITY_LINE.match(line):
            unparsed.append(f"{path}:{line_number}: {line[:80]}")
            break
    for line_number, line in enumerate(lines[:loop], 1):
        match = ACTIVITY_LINE.match(line)
        try:
            transitions, duty = float(match.group(2)), float(match.group(3))
        except (AttributeError, ValueError):
            if line.strip() and not line.startswith("#"):
                unparsed.append(f"{path}:{line_number}: {line[:80]}")
            continue
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        if name in layout.ports:
            activity[(name, None)] = (transitions, duty)
            continue
        inst, _, pin = name.rpartition(".")
        owners = dotted.get(inst, [])
        if len(owners) != 1 or (pin not in layout.pins[owners[0]]
                                and pin not in cells[layout.masters[owners[0]]].pins):
            unmapped.append(name)
            continue
        activity[(owners[0], pin)] = (transitions, duty)
    return activity, unparsed, unmapped


# CLOCK NETWORK
class TreeCell:
    def __init__(self, parent, root, level, gate, section):
        self.parent = parent
        self.root = root
        self.level = level
        self.gate = gate
        self.section = section
        self.nets = []
        self.children = []
        self.endpoints = []


class Network:
    def __init__(self, layout, cells, activity, roots):
        self.layout = layout
        self.cells = cells
        self.tree = {}
        self.root_nets = {}
        self.clock_pins = {}
        self.endpoints = defaultdict(list)
        self.problems = []
        for root in roots:
            net = layout.ports.get(root)
            if net is None:
                self.problems.append(f"no port {root}")
                continue
            self.root_nets[root] = net
            self.walk(root, net, activity)

    def kind(self, inst):
        cell = self.cells.get(self.layout.masters[inst])
        return cell.kind() if cell else None

    # A cell with several inputs on the clock, a clock mux for one, passes the input whose
    # transitions are closest to those of its output in the window, which is the selected one.
    def selected(self, inst, pin, activity):
        cell = self.cells[self.layout.masters[inst]]
        output = cell.outputs()[0]
        if (inst, output) not in activity:
            self.problems.append(f"no activity on {inst}/{output}")
            return False
        rate = activity[(inst, output)][0]
        candidates = [(abs(activity[(inst, name)][0] - rate), name) for name in cell.inputs()
                      if (inst, name) in activity]
        return bool(candidates) and min(candidates)[1] == pin

    def walk(self, root, net, activity):
        queue = deque([(net, None, 0, None)])
        while queue:
            net, parent, level, gate = queue.popleft()
            owner = self.tree[parent] if parent else None
            for port in self.layout.port_sinks[net]:
                self.add_endpoint(owner, root, (port, None), "port")
            for inst, pin in self.layout.sinks[net]:
                kind = self.kind(inst)
                cell = self.cells.get(self.layout.masters[inst])
                follow = None
                if kind == "clock_gate" and pin == cell.gate_pin("clock_gate_clock_pin"):
                    follow = cell.gate_pin("clock_gate_out_pin")
                elif kind in ("register", "macro") and pin in cell.clock_pins:
                    self.clock_pins[(inst, pin)] = root
                    self.add_endpoint(owner, root, (inst, pin), "sram" if kind == "macro" else "register")
                    continue
                elif kind == "logic" and len(cell.outputs()) == 1:
                    if len(cell.inputs()) == 1 or self.selected(inst, pin, activity):
                        follow = cell.outputs()[0]
                    else:
                        self.add_endpoint(owner, root, (inst, pin), "deselected")
                        continue
                if follow is None:
                    self.add_endpoint(owner, root, (inst, pin), "diode" if kind == "physical" else "other")
                    continue
                if inst in self.tree:
                    self.problems.append(f"{inst} reached twice")
                    continue
                section = "gate" if kind == "clock_gate" else ("gated" if gate else "ungated")
                node = self.tree[inst] = TreeCell(parent, root, level + 1, gate, section)
                if owner:
                    owner.children.append(inst)
                if kind == "clock_gate":
                    self.add_endpoint(owner, root, (inst, pin), "gate")
                output = self.layout.pins[inst].get(follow)
                if output:
                    node.nets.append(output)
                    queue.append((output, inst, level + 1, inst if kind == "clock_gate" else gate))

    def add_endpoint(self, owner, root, pin, kind):
        self.endpoints[root].append((pin, kind))
        if owner:
            owner.endpoints.append((pin, kind))

    def sinks(self, inst):
        return sum(1 for net in self.tree[inst].nets for sink, _ in self.layout.sinks[net]
                   if self.kind(sink) != "physical") + sum(len(self.layout.port_sinks[net])
                                                          for net in self.tree[inst].nets)

    def wire(self, inst):
        wires = [self.layout.wires.get(net, (0.0, "none")) for net in self.tree[inst].nets]
        return sum(length for length, _ in wires), sum(1 for _, source in wires if source != "routed")

    # Cells below a gate up to the next gates, and those gates' clock pins
    def behind(self, gate):
        cells = []
        endpoints = []
        stack = list(self.tree[gate].children)
        endpoints.extend(self.tree[gate].endpoints)
        while stack:
            inst = stack.pop()
            node = self.tree[inst]
            if node.section == "gate":
                continue
            cells.append(inst)
            endpoints.extend(node.endpoints)
            stack.extend(node.children)
        return cells, endpoints

    def subtree_endpoints(self, inst, stop_at_gates):
        endpoints = list(self.tree[inst].endpoints)
        stack = list(self.tree[inst].children)
        while stack:
            node = self.tree[stack.pop()]
            if stop_at_gates and node.section == "gate":
                continue
            endpoints.extend(node.endpoints)
            stack.extend(node.children)
        return endpoints


# UNITS
def unit_of(name, depth):
    parts = name.split("/")
    return "/".join(parts[:min(depth, len(parts) - 1)]) or TOP


def rtl_gate(name):
    return re.sub(r"/u_cell$", "", re.sub(r"_clone\d+$", "", name))


# Flow-inserted tree cells carry no unit in their names, so they are given the unit of the registers,
# SRAMs and output ports that they clock. A dummy load takes the endpoints of the cell that drives it.
# A cell that clocks several units is listed apart, and its power is also shared out over its endpoints.
def assign_units(layout, network, groups, depth):
    units = {}
    shared = {}
    known = {unit_of(inst, depth) for inst in layout.masters if groups[inst] != "clock"}
    for inst in layout.masters:
        unit = unit_of(inst, depth)
        if groups[inst] != "clock" or (unit in known and unit != TOP):
            units[inst] = unit
            continue
        owners = []
        cell = inst
        while cell and not owners:
            owners = [unit_of(pin[0], depth) if kind != "port" else f"port {pin[0]}"
                      for pin, kind in network.subtree_endpoints(cell, False) if kind in ("register", "sram", "port")]
            cell = network.tree[cell].parent
        if len(set(owners)) == 1:
            units[inst] = owners[0]
        else:
            units[inst] = SHARED
            shared[inst] = owners
    return units, shared


# FIGURES
def milliwatt(power, names, field="total"):
    return 1e3 * sum(power[name][field] for name in names if name in power)


def window_figures(layout, cells, network, groups, units, shared, power, activity):
    figures = {}

    # GROUPS
    members = defaultdict(list)
    for inst, group in groups.items():
        members[group].append(inst)
    figures["groups"] = {group: {"cells": len(members[group]),
                                 **{field: milliwatt(power, members[group], field)
                                    for field in ("internal", "switching", "leakage", "total")}}
                         for group in GROUPS}
    figures["total_mw"] = 1e3 * sum(row["total"] for row in power.values())

    # UNITS
    table = defaultdict(lambda: {"cells": 0, "registers": 0, "total_mw": 0.0, "clock_tree_mw": 0.0,
                                 "shared_tree_mw": 0.0})
    for inst, unit in units.items():
        row = table[unit]
        row["cells"] += 1
        row["registers"] += groups[inst] == "sequential"
        row["total_mw"] += milliwatt(power, [inst])
        if groups[inst] == "clock":
            row["clock_tree_mw"] += milliwatt(power, [inst])
    for inst, owners in shared.items():
        for owner in owners:
            table[owner]["shared_tree_mw"] += milliwatt(power, [inst]) / len(owners)
    figures["units"] = dict(sorted(table.items(), key=lambda item: -item[1]["total_mw"]))

    # LEVELS
    levels = defaultdict(lambda: {"cells": 0, "sinks": 0, "wire_um": 0.0, "estimated_nets": 0, "power_mw": 0.0})
    for root, net in network.root_nets.items():
        length, source = layout.wires.get(net, (0.0, "none"))
        row = levels[(root, "ungated", 0, "port")]
        row["cells"] += 1
        row["sinks"] += len(layout.sinks[net]) - sum(1 for sink, _ in layout.sinks[net]
                                                     if network.kind(sink) == "physical")
        row["wire_um"] += length
        row["estimated_nets"] += source != "routed"
    for inst, node in network.tree.items():
        row = levels[(node.root, node.section, node.level, layout.masters[inst])]
        length, estimated = network.wire(inst)
        row["cells"] += 1
        row["sinks"] += network.sinks(inst)
        row["wire_um"] += length
        row["estimated_nets"] += estimated
        row["power_mw"] += milliwatt(power, [inst])
    order = {"ungated": 0, "gate": 1, "gated": 2}
    figures["levels"] = [dict(zip(("root", "section", "level", "master"), key), **value) for key, value in
                         sorted(levels.items(), key=lambda item: (CLOCK_PORTS.index(item[0][0])
                                                                   if item[0][0] in CLOCK_PORTS else 9,
                                                                   order[item[0][1]], item[0][2], item[0][3]))]

    # UPSTREAM SHARES
    # Each always-running tree cell is shared out equally over the clock pins that it reaches before
    # any gate. A gate's clock pin is one of them.
    upstream = defaultdict(float)
    for inst, node in network.tree.items():
        if node.section != "ungated":
            continue
        reached = network.subtree_endpoints(inst, True)
        share = milliwatt(power, [inst]) / len(reached) if reached else 0.0
        for pin, kind in reached:
            upstream[pin[0]] += share

    # GATES
    gates = {}
    for inst, node in network.tree.items():
        if node.section != "gate":
            continue
        cell = cells[layout.masters[inst]]
        clock = activity.get((inst, cell.gate_pin("clock_gate_clock_pin")))
        gated = activity.get((inst, cell.gate_pin("clock_gate_out_pin")))
        buffers, reached = network.behind(inst)
        registers = [pin[0] for pin, kind in reached if kind == "register"]
        srams = [pin[0] for pin, kind in reached if kind == "sram"]
        open_fraction = gated[0] / clock[0] if clock and gated and clock[0] > 0 else None
        row = {"rtl_gate": rtl_gate(inst), "root": node.root, "level": node.level, "upstream_gate": node.gate,
               "clock_transitions": clock[0] if clock else None, "gated_transitions": gated[0] if gated else None,
               "open_fraction": open_fraction, "registers": len(registers), "srams": len(srams),
               "buffers": len(buffers), "nested_gates": sum(1 for pin, kind in reached if kind == "gate"),
               "gate_mw": milliwatt(power, [inst]), "gate_internal_mw": milliwatt(power, [inst], "internal"),
               "tree_behind_mw": milliwatt(power, buffers), "registers_behind_mw": milliwatt(power, registers + srams),
               "upstream_mw": upstream[inst]}
        closed = 1.0 - open_fraction if open_fraction is not None else 0.0
        row["closed_mw"] = (row["upstream_mw"] + row["gate_internal_mw"]) * closed
        row["clock_mw"] = row["gate_mw"] + row["tree_behind_mw"] + row["upstream_mw"]
        gates[inst] = row
    figures["gates"] = gates

    merged = defaultdict(lambda: defaultdict(float))
    for inst, row in gates.items():
        total = merged[row["rtl_gate"]]
        total["cells"] += 1
        for field in ("clock_transitions", "gated_transitions", "registers", "srams", "buffers", "gate_mw",
                      "tree_behind_mw", "registers_behind_mw", "upstream_mw", "closed_mw", "clock_mw"):
            total[field] += row[field] or 0.0
    for total in merged.values():
        total["open_fraction"] = (total["gated_transitions"] / total["clock_transitions"]
                                  if total["clock_transitions"] else None)
    figures["rtl_gates"] = {name: dict(total) for name, total in
                            sorted(merged.items(), key=lambda item: -item[1]["clock_mw"])}

    # ALWAYS RUNNING
    ungated = [inst for inst, node in network.tree.items() if node.section == "ungated"]
    dummies = [inst for inst, node in network.tree.items() if not node.nets]
    figures["clock_network"] = {
        "dummy_loads": len(dummies),
        "dummy_loads_mw": milliwatt(power, dummies),
        "ungated_tree_mw": milliwatt(power, ungated),
        "ungated_tree_cells": len(ungated),
        "gates_mw": sum(row["gate_mw"] for row in gates.values()),
        "gates_internal_mw": sum(row["gate_internal_mw"] for row in gates.values()),
        "gated_tree_mw": sum(row["tree_behind_mw"] for row in gates.values()),
        "upstream_of_gates_mw": sum(row["upstream_mw"] for row in gates.values()),
        "closed_mw": sum(row["closed_mw"] for row in gates.values()),
        "tree_mw": milliwatt(power, network.tree)}
    return figures


# TABLES
def rst_table(headers, rows):
    text = [[str(cell) for cell in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(text[0], widths)).rstrip(), rule]
    for row in text[1:]:
        lines.append("  ".join(cell.rjust(width) if column else cell.ljust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
    return "\n".join(lines + [rule, ""])


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


def number(value, digits=4):
    return f"{round(value, digits) + 0.0:.{digits}f}"


def fraction(value):
    return "-" if value is None else number(value)


def window_text(title, figures, report):
    out = [heading(title, "-")]
    groups = figures["groups"]

    # GROUPS
    out.append(heading("Groups", "^"))
    rows = [[group, groups[group]["cells"], number(groups[group]["internal"]), number(groups[group]["switching"]),
             number(groups[group]["leakage"]), number(groups[group]["total"])] for group in GROUPS]
    rows.append(["total", sum(row["cells"] for row in groups.values()), "", "", "", number(figures["total_mw"])])
    out.append(rst_table(["group", "cells", "internal mW", "switching mW", "leakage mW", "total mW"], rows))
    if report:
        rows = []
        apart = []
        for key, members in REPORT_FIGURES.items():
            value = sum(groups[member]["total"] for member in members)
            reference = report.get(f"{key}_power_mw")
            if reference is None or abs(value - reference) > TOLERANCE * max(reference, 1e-9):
                apart.append(key)
            rows.append([key, "+".join(members), number(value), "-" if reference is None else number(reference),
                         "-" if reference is None else f"{value - reference:+.4f}"])
        reference = report.get("power_mw")
        rows.append(["total", "all", number(figures["total_mw"]), "-" if reference is None else number(reference),
                     "-" if reference is None else f"{figures['total_mw'] - reference:+.4f}"])
        out.append("The sign-off report counts fill, decap and antenna cells as combinational, and its clock group "
                   "holds every cell with a clock on an output. "
                   + ("Every group agrees with it within 0.1 %.\n" if not apart else
                      f"These groups differ from it by more than 0.1 %: {', '.join(apart)}.\n"))
        out.append(rst_table(["sign-off group", "groups here", "here mW", "sign-off mW", "difference mW"], rows))

    # UNITS
    out.append(heading("Units", "^"))
    rows = [[unit, row["cells"], row["registers"], number(row["total_mw"]), number(row["clock_tree_mw"]),
             "-" if unit == SHARED else number(row["shared_tree_mw"])] for unit, row in figures["units"].items()]
    out.append(rst_table(["unit", "cells", "registers", "total mW", "clock tree mW", "shared tree mW"], rows))

    # LEVELS
    out.append(heading("Clock network by level", "^"))
    rows = [[row["root"], row["section"], row["level"], row["master"], row["cells"], row["sinks"],
             number(row["wire_um"], 1), row["estimated_nets"], number(row["power_mw"])] for row in figures["levels"]]
    out.append(rst_table(["root", "section", "level", "master", "cells", "sinks", "wire um", "hpwl nets",
                          "power mW"], rows))
    network = figures["clock_network"]
    rows = [["always-running tree cells", number(network["ungated_tree_mw"])],
            ["clock gates", number(network["gates_mw"])],
            ["trees behind the gates", number(network["gated_tree_mw"])],
            ["whole clock network", number(network["tree_mw"])],
            [f"of which {network['dummy_loads']} dummy loads", number(network["dummy_loads_mw"])],
            ["always-running share upstream of gates", number(network["upstream_of_gates_mw"])],
            ["running while gates are closed", number(network["closed_mw"])]]
    out.append(rst_table(["clock power", "mW"], rows))

    # GATES
    out.append(heading("Clock gates", "^"))
    rows = [[name, int(row["cells"]), fraction(row["open_fraction"]), int(row["registers"]), int(row["srams"]),
             int(row["buffers"]), number(row["gate_mw"]), number(row["tree_behind_mw"]),
             number(row["upstream_mw"]), number(row["clock_mw"]), number(row["closed_mw"]),
             number(row["registers_behind_mw"])]
            for name, row in figures["rtl_gates"].items()]
    out.append(rst_table(["RTL gate", "cells", "open", "registers", "SRAMs", "buffers", "gates mW", "behind mW",
                          "upstream mW", "clock mW", "while closed mW", "registers mW"], rows))
    rows = [[name, row["level"], fraction(row["open_fraction"]), row["registers"], row["srams"], row["buffers"],
             number(row["gate_mw"]), number(row["tree_behind_mw"]), number(row["upstream_mw"]),
             number(row["closed_mw"])]
            for name, row in sorted(figures["gates"].items(), key=lambda item: -item[1]["clock_mw"])]
    out.append(rst_table(["gate cell", "level", "open", "registers", "SRAMs", "buffers", "gate mW", "behind mW",
                          "upstream mW", "while closed mW"], rows))
    return "\n".join(out)


DEFINITIONS = """The clock network holds every cell that the clock passes through from the ports tcon_clk,
zone_clk and spi_sclk: buffers, inverters, clock gates (from CLK to GCLK), the clock muxes on their
selected input and the buffer of the lum_clk output. A mux input that is not selected in the window
ends the walk there. Registers and SRAMs are endpoints, and their clock pin power stays in their own
groups.

- Level 1 is the cell driven by the port. A cell is ungated when no gate is above it.
- Sinks are the input pins and output ports on the nets that a cell drives, antenna diodes left out.
  A cell with no sink is a dummy load from clock tree synthesis.
- Wire length is the routed length of those nets, or the half-perimeter of their pins for the nets
  counted under hpwl nets.
- The open fraction of a gate is the transitions on GCLK over those on CLK in the window.
- The upstream power of a gate is its share of the always-running tree cells, each of which is
  shared out equally over the pins that it clocks before any gate.
- The power while closed is the upstream power and the gate's internal power times the closed
  fraction. Both run at the full clock rate whether the gate is open or not. The internal power
  of a gate also holds the small part spent on GCLK edges.
- A flow-inserted tree cell belongs to the unit of the registers it clocks. When those lie in
  several units it is listed as shared, and its power is shared out over the registers it clocks.
"""


def document(arguments, windows, report, endpoint_counts):
    out = [".. Generated by scripts/power_breakdown.py.\n", heading("Power breakdown of blr_core", "="),
           f"The power is that of the typical corner in {arguments.instances}, with the activity in "
           f"{arguments.activity} and the clock network read from {arguments.odb}."
           + (f" The sign-off window runs from {report.get('bench_power_from_ns', '?')} ns to "
              f"{report.get('bench_power_to_ns', '?')} ns of the workload test." if report else "") + "\n",
           DEFINITIONS]
    rows = [[root, count["register"], count["sram"], count["gate"], count["port"], count["deselected"],
             count["other"]] for root, count in endpoint_counts.items()]
    out.append(heading("Clock endpoints by port", "-"))
    out.append(rst_table(["port", "registers", "SRAMs", "gates", "ports", "deselected mux inputs", "other"], rows))
    for name, figures in windows.items():
        out.append(window_text("Workload window" if name == "workload" else f"Part {name}", figures,
                               report if name == "workload" else None))
    if len(windows) > 1:
        out.append(heading("Open fraction by part", "-"))
        names = list(windows)
        rows = [[gate] + [fraction(windows[name]["rtl_gates"].get(gate, {}).get("open_fraction")) for name in names]
                for gate in windows["workload"]["rtl_gates"]]
        out.append(rst_table(["RTL gate"] + names, rows))
    return "\n".join(out)


def main(verdicts):
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", type=Path, help="sign-off output folder of the block")
    parser.add_argument("--instances", type=Path, help="instance power table (default power/instances.tsv)")
    parser.add_argument("--activity", type=Path, help="pin activity (default activity/activity.tcl)")
    parser.add_argument("--odb", type=Path, help="final database (default layout/final.odb)")
    parser.add_argument("--report", type=Path, help="sign-off figures (default report.json)")
    parser.add_argument("--part", action="append", default=[], metavar="NAME:INSTANCES_TSV:ACTIVITY_FILE")
    parser.add_argument("--liberty", type=Path, action="append", default=[], help="more Liberty files")
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels in a unit name")
    parser.add_argument("--out", type=Path, help="reStructuredText report (default standard output)")
    parser.add_argument("--json", type=Path, help="figures as JSON")
    parser.add_argument("--work", type=Path, help="folder for the layout dump and its log")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    defaults = {"instances": "power/instances.tsv", "activity": "activity/activity.tcl", "odb": "layout/final.odb",
                "report": "report.json"}
    for name, relative in defaults.items():
        if getattr(arguments, name) is None and arguments.signoff:
            setattr(arguments, name, arguments.signoff / relative)
    started = time.time()

    # INPUTS
    parts = []
    for text in arguments.part:
        fields = text.split(":", 2)
        if len(fields) != 3 or not fields[0]:
            verdicts.check("inputs", False, f"--part {text} is not NAME:INSTANCES_TSV:ACTIVITY_FILE")
            return verdicts.finish()
        if fields[0] in ["workload"] + [part[0] for part in parts]:
            verdicts.check("inputs", False, f"--part {text} repeats the name {fields[0]}")
            return verdicts.finish()
        parts.append((fields[0], Path(fields[1]), Path(fields[2])))
    windows = [("workload", arguments.instances, arguments.activity)] + parts
    inputs = [arguments.odb, arguments.report] + [path for window in windows for path in window[1:]]
    missing = [str(path) for path in inputs if path is None or not path.is_file()]
    if not verdicts.check("inputs", not missing, "missing " + " ".join(missing) if missing
                          else f"{len(windows)} windows"):
        return verdicts.finish()
    report = json.loads(arguments.report.read_text()).get("figures", {})

    # LAYOUT
    work = arguments.work or Path(tempfile.mkdtemp(prefix="power_breakdown_"))
    work.mkdir(parents=True, exist_ok=True)
    dump, log = dump_layout(arguments.odb, work.absolute(), arguments.threads, arguments.timeout)
    if not verdicts.check("layout", dump is not None, f"log in {log}"):
        return verdicts.finish()
    layout = Layout(dump)
    verdicts.check("layout names", not layout.duplicates and layout.masters,
                   f"{len(layout.masters)} instances, {len(layout.duplicates)} names twice")

    # CLASSIFICATION
    masters = set(layout.masters.values())
    paths = liberty_paths(masters, arguments.liberty)
    cells = read_liberty(paths)
    unknown = sorted(masters - set(cells))
    verdicts.check("liberty", not unknown, f"{len(masters)} masters from {len(paths)} files"
                   + (f", none for {' '.join(unknown[:5])}" if unknown else ""))
    if unknown:
        return verdicts.finish()

    tables = {}
    activities = {}
    for name, table, activity_file in windows:
        power, problems = read_instances(table)
        activity, unparsed, unmapped = read_activity(activity_file, layout, cells)
        verdicts.check(f"{name} activity", not unparsed and not unmapped and activity,
                       f"{len(activity)} pins from {activity_file}, {len(unparsed)} unparsed lines, "
                       f"{len(unmapped)} names not in the layout"
                       + "".join(f"\n  {line}" for line in (unparsed + unmapped)[:5]))
        absent = sorted(set(layout.masters) - set(power))
        extra = sorted(set(power) - set(layout.masters))
        verdicts.check(f"{name} instances", not problems and not absent and not extra,
                       f"{len(power)} rows in {table}, {len(problems)} bad, {len(absent)} instances of the layout "
                       f"missing, {len(extra)} not in the layout"
                       + "".join(f"\n  {line}" for line in (problems + absent + extra)[:5]))
        tables[name] = power
        activities[name] = activity

    network = Network(layout, cells, activities["workload"], CLOCK_PORTS)
    verdicts.check("clock walk", not network.problems and network.tree,
                   f"{len(network.tree)} cells on the clock network"
                   + "".join(f"\n  {line}" for line in network.problems[:5]))
    groups = {}
    for inst, master in layout.masters.items():
        kind = cells[master].kind()
        if kind == "macro":
            groups[inst] = "macro"
        elif inst in network.tree:
            groups[inst] = "clock"
        elif kind == "register":
            groups[inst] = "sequential"
        elif kind == "physical":
            groups[inst] = "physical"
        else:
            groups[inst] = "combinational"
    units, shared = assign_units(layout, network, groups, arguments.depth)

    # REGISTER CLOCK PINS
    unreached = [inst for inst, master in layout.masters.items()
                 if cells[master].kind() in ("register", "macro")
                 and not any((inst, pin) in network.clock_pins for pin in cells[master].clock_pins)]
    counts = {root: defaultdict(int) for root in CLOCK_PORTS}
    for root, endpoints in network.endpoints.items():
        for _, kind in endpoints:
            counts[root][kind] += 1
    verdicts.check("register clocks", not unreached,
                   f"{sum(count['register'] + count['sram'] for count in counts.values())} register and SRAM clock "
                   f"pins reached from {', '.join(CLOCK_PORTS)}, {len(unreached)} not reached"
                   + "".join(f"\n  {inst}" for inst in unreached[:5]))

    # GATE ACTIVITY
    figures = {}
    for name, _, _ in windows:
        activity = activities[name]
        missing = [inst for inst, node in network.tree.items() if node.section == "gate"
                   and not all((inst, cells[layout.masters[inst]].gate_pin(attribute)) in activity
                               for attribute in ("clock_gate_clock_pin", "clock_gate_out_pin"))]
        verdicts.check(f"{name} gate activity", not missing,
                       f"{len(missing)} gates without activity on their clock or output pin")
        figures[name] = window_figures(layout, cells, network, groups, units, shared, tables[name], activity)

    # SUMS
    for name, result in figures.items():
        total = result["total_mw"]
        summed = sum(row["total"] for row in result["groups"].values())
        verdicts.check(f"{name} group sums", total > 0 and abs(summed - total) <= TOLERANCE * total,
                       f"{summed:.4f} mW in the groups against {total:.4f} mW in the table")
    reference = report.get("power_mw")
    total = figures["workload"]["total_mw"]
    verdicts.check("report total", reference is not None and abs(total - reference) <= TOLERANCE * reference,
                   f"{total:.4f} mW in the table against power_mw {reference} in {arguments.report}")

    # OUTPUT
    text = document(arguments, figures, report, counts)
    if arguments.out:
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        arguments.out.write_text(text)
        print(f"power_breakdown: report in {arguments.out}")
    else:
        print(text)
    if arguments.json:
        arguments.json.parent.mkdir(parents=True, exist_ok=True)
        arguments.json.write_text(json.dumps({
            "generated_by": "scripts/power_breakdown.py",
            "inputs": {"odb": str(arguments.odb), "report": str(arguments.report),
                       "windows": {name: {"instances": str(table), "activity": str(activity_file)}
                                   for name, table, activity_file in windows}},
            "endpoints": {root: dict(count) for root, count in counts.items()},
            "windows": figures}, indent=1))
        print(f"power_breakdown: figures in {arguments.json}")
    print(f"power_breakdown: run time {time.time() - started:.1f} s")
    return verdicts.finish()


if __name__ == "__main__":
    sys.exit(guarded(main, "power_breakdown"))

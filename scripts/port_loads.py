#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

# BLOCK PORTS
BLOCK_INSTANCE = "u_core"
BLOCK_CELL = "blr_core"
OUTPUT_GROUPS = [
    ("Luminance port", ["lum_clk", "lum_valid"] + [f"lum_data[{bit}]" for bit in range(20)]),
    ("SPI", ["spi_miso"]),
]
INPUT_GROUPS = [
    ("TCON", ["tcon_clk", "tcon_line_start", "tcon_frame_start"]),
    ("Zone port", ["zone_clk", "zone_valid"] + [f"zone_data[{bit}]" for bit in range(8)]),
    ("SPI", ["spi_sclk", "spi_cs_n", "spi_mosi"]),
    ("Test and reset", ["rst_n", "test_mode", "scan_en"]),
]
OUTPUTS = [port for _, ports in OUTPUT_GROUPS for port in ports]
INPUTS = [port for _, ports in INPUT_GROUPS for port in ports]
PAD_PIN = {"output": "c2p", "input": "p2c"}

# FIGURES
MARGIN = 0.10
DEFAULT_BLOCK_PIN_FF = 5.0
BUFFERS = ["sg13g2_buf_1", "sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8"]
BUFFER_PIN = "X"
CORNERS = ("slow", "fast")
EDGES = ("rise", "fall")


class InputError(Exception):
    pass


def corner_of(path):
    found = [corner for corner in ("slow", "typ", "fast") if corner in Path(path).name]
    return found[0] if len(found) == 1 else None


# One file per corner, told apart by slow or fast in its name
def by_corner(paths, kind, required=True):
    found = {}
    for path in paths:
        corner = corner_of(path)
        if corner not in CORNERS:
            raise InputError(f"{path}: the {kind} file's name names neither slow nor fast")
        if corner in found:
            raise InputError(f"two {kind} files for the {corner} corner: {found[corner]} and {path}")
        found[corner] = path
    missing = [corner for corner in CORNERS if corner not in found]
    if missing and (required or found):
        raise InputError(f"no {kind} file for the {' or '.join(missing)} corner")
    return found


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


# LIBERTY
class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.arguments[:1] == [name])]

    def number(self, name):
        value = self.attributes.get(name)
        return float(value) if value is not None else None


LIBERTY_TOKEN = re.compile(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+')


def parse_liberty(path):
    text = re.sub(r"\\\r?\n", " ", re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S))
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0

    def unquoted(token):
        return token[1:-1] if token.startswith('"') else token

    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                raise InputError(f"{path}: unbalanced braces")
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            if position + 2 >= len(tokens):
                raise InputError(f"{path}: attribute {token} has no value")
            stack[-1].attributes[token] = unquoted(tokens[position + 2])
            position += 3
        elif following == "(":
            closing = tokens.index(")", position + 2)
            arguments = [unquoted(part) for part in tokens[position + 2:closing] if part != ","]
            position = closing + 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes[token] = arguments
        else:
            raise InputError(f"{path}: cannot read the Liberty text near '{token} {following}'")
    if len(stack) != 1:
        raise InputError(f"{path}: unbalanced braces")
    libraries = root.find("library")
    if len(libraries) != 1 or not libraries[0].find("cell"):
        raise InputError(f"{path}: no Liberty library with cells")
    return libraries[0]


class Library:
    def __init__(self, path):
        self.path = path
        self.group = parse_liberty(path)
        self.cells = {cell.arguments[0]: cell for cell in self.group.find("cell")}
        self.templates = {group.arguments[0]: group for group in self.group.find("lu_table_template")}
        self.femtofarads = self.capacitance_scale()
        self.nanoseconds = self.time_scale()
        self.slew_span = self.threshold_span()

    def capacitance_scale(self):
        unit = self.group.attributes.get("capacitive_load_unit")
        scales = {"pf": 1000.0, "ff": 1.0}
        if not unit or len(unit) != 2 or unit[1].lower() not in scales:
            raise InputError(f"{self.path}: no capacitive_load_unit in pF or fF")
        return float(unit[0]) * scales[unit[1].lower()]

    def time_scale(self):
        match = re.fullmatch(r"(\d+(?:\.\d*)?)(ns|ps)", self.group.attributes.get("time_unit", "").strip())
        if not match:
            raise InputError(f"{self.path}: no time_unit in ns or ps")
        return float(match[1]) * (1.0 if match[2] == "ns" else 0.001)

    # Fraction of the swing that a transition table covers
    def threshold_span(self):
        derate = self.group.number("slew_derate_from_library") or 1.0
        spans = {}
        for edge in EDGES:
            lower = self.group.number(f"slew_lower_threshold_pct_{edge}")
            upper = self.group.number(f"slew_upper_threshold_pct_{edge}")
            if lower is None or upper is None:
                raise InputError(f"{self.path}: no slew thresholds for {edge}")
            spans[edge] = (upper - lower) / 100.0 / derate
        return spans

    def cell(self, name):
        if name not in self.cells:
            raise InputError(f"{self.path}: no cell {name}")
        return self.cells[name]

    def pin(self, cell_name, pin_name):
        cell = self.cell(cell_name)
        for pin in cell.find("pin", pin_name):
            return pin
        bus_name = re.sub(r"\[\d+\]$", "", pin_name)
        for bus in cell.find("bus", bus_name):
            for pin in bus.find("pin", pin_name):
                return pin
            if bus_name != pin_name:
                return bus
        raise InputError(f"{self.path}: cell {cell_name} has no pin {pin_name}")

    def pin_capacitance(self, cell_name, pin_name):
        pin = self.pin(cell_name, pin_name)
        values = [value for value in (pin.number("rise_capacitance"), pin.number("fall_capacitance")) if value is not None]
        values = values or [value for value in (pin.number("capacitance"),) if value is not None]
        if not values:
            raise InputError(f"{self.path}: {cell_name}/{pin_name} has no capacitance")
        return max(values) * self.femtofarads

    # Transition over the whole swing, in ns for a load in fF
    def transition(self, cell_name, pin_name, edge, slew, load):
        pin = self.pin(cell_name, pin_name)
        tables = [table for timing in pin.find("timing") for table in timing.find(f"{edge}_transition")]
        if len(tables) != 1:
            raise InputError(f"{self.path}: {cell_name}/{pin_name} has {len(tables)} {edge}_transition tables, not one")
        return self.lookup(tables[0], slew, load) / self.slew_span[edge]

    def smallest_input_slew(self, cell_name, pin_name):
        pin = self.pin(cell_name, pin_name)
        tables = [table for timing in pin.find("timing") for edge in EDGES for table in timing.find(f"{edge}_transition")]
        if not tables:
            raise InputError(f"{self.path}: {cell_name}/{pin_name} has no transition table")
        axes = [self.axes(table).get("slew") for table in tables]
        if not all(axes):
            raise InputError(f"{self.path}: a transition table of {cell_name}/{pin_name} has no input slew index")
        return min(min(axis) for axis in axes)

    def axes(self, table):
        template = self.templates.get(table.arguments[0]) if table.arguments else None
        found = {}
        for number in ("1", "2"):
            variable = template.attributes.get(f"variable_{number}") if template else None
            points = table.attributes.get(f"index_{number}") or (template.attributes.get(f"index_{number}") if template else None)
            if variable is None and points is None:
                continue
            if variable is None or points is None:
                raise InputError(f"{self.path}: table {table.arguments} lacks a variable or index {number}")
            values = [float(value) for value in ",".join(points).split(",")]
            if "capacitance" in variable:
                found["load"] = [value * self.femtofarads for value in values]
            elif "transition" in variable:
                found["slew"] = [value * self.nanoseconds for value in values]
            else:
                raise InputError(f"{self.path}: table variable {variable} is neither a slew nor a load")
            found.setdefault("order", []).append("load" if "capacitance" in variable else "slew")
        return found

    def lookup(self, table, slew, load):
        axes = self.axes(table)
        rows = [[float(value) * self.nanoseconds for value in row.split(",")] for row in table.attributes.get("values", [])]
        given = {"slew": slew, "load": load}
        order = axes.get("order", [])
        if len(order) == 1:
            rows = [value for row in rows for value in row]
            index, weight = placed(axes[order[0]], given[order[0]])
            return rows[index] + weight * (rows[index + 1] - rows[index]) if len(rows) > 1 else rows[0]
        if len(order) != 2 or len(rows) != len(axes[order[0]]) or any(len(row) != len(axes[order[1]]) for row in rows):
            raise InputError(f"{self.path}: a transition table does not match its indices")
        row, row_weight = placed(axes[order[0]], given[order[0]])
        column, column_weight = placed(axes[order[1]], given[order[1]])

        def along(values):
            return values[column] + column_weight * (values[column + 1] - values[column]) if len(values) > 1 else values[0]

        first = along(rows[row])
        return first + row_weight * (along(rows[row + 1]) - first) if len(rows) > 1 else first


# Past either end of a table the outer segment extends in a line, as in the timer.
def placed(axis, value):
    if len(axis) < 2:
        return 0, 0.0
    index = 0
    while index < len(axis) - 2 and value > axis[index + 1]:
        index += 1
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


# VERILOG
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bodhBODH][\w?]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg", "logic"}


# Instances of the module that holds the block, as cell and net bits of each pin
def parse_chip(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S)
    if not modules:
        raise InputError(f"{path}: no module")
    holders = [(name, body) for name, body in modules if re.search(rf"(?<![\w\\]){BLOCK_INSTANCE}\s*\(", body)]
    if len(holders) != 1:
        raise InputError(f"{path}: {len(holders)} modules hold an instance {BLOCK_INSTANCE}, not one")
    name, body = holders[0]
    ranges = {}
    instances = {}
    header, _, body = body.partition(";")
    for statement in body.split(";"):
        tokens = [token[1:] if token.startswith("\\") else token for token in VERILOG_TOKEN.findall(statement)]
        if not tokens:
            continue
        if tokens[0] in DECLARATIONS:
            declare(tokens, ranges)
        elif tokens[0] in {"assign", "parameter", "localparam", "genvar"}:
            continue
        else:
            cell, instance, pins = instance_of(tokens, path)
            instances[instance] = (cell, pins)
    for instance, (cell, pins) in instances.items():
        instances[instance] = (cell, {pin: expand(expression, ranges, path) for pin, expression in pins.items()})
    return name, instances


def declare(tokens, ranges):
    words = [token for token in tokens if token not in DECLARATIONS and token not in {"signed", "wire", "reg"}]
    bounds = None
    if words[:1] == ["["]:
        closing = words.index("]")
        msb, lsb = "".join(words[1:closing]).split(":")
        bounds = (int(msb), int(lsb))
        words = words[closing + 1:]
    for word in words:
        if word != ",":
            ranges[word] = bounds


def instance_of(tokens, path):
    cell = tokens[0]
    position = 1
    if tokens[position:position + 2] == ["#", "("]:
        depth = 0
        while True:
            depth += {"(": 1, ")": -1}.get(tokens[position], 0)
            position += 1
            if depth == 0 and tokens[position - 1] == ")":
                break
    instance = tokens[position]
    if tokens[position + 1:position + 2] != ["("] or tokens[-1] != ")":
        raise InputError(f"{path}: cannot read the statement that starts '{' '.join(tokens[:6])}'")
    pins = {}
    inner = tokens[position + 2:-1]
    at = 0
    while at < len(inner):
        if inner[at] == ",":
            at += 1
            continue
        if inner[at] != "." or inner[at + 2] != "(":
            raise InputError(f"{path}: instance {instance} connects its pins by order, which is not read")
        depth = 0
        closing = at + 2
        while True:
            depth += {"(": 1, ")": -1}.get(inner[closing], 0)
            if depth == 0:
                break
            closing += 1
        pins[inner[at + 1]] = inner[at + 3:closing]
        at = closing + 1
    return cell, instance, pins


# Net bits of a connection, most significant first
def expand(expression, ranges, path):
    bits = []
    parts = expression[1:-1] if expression[:1] == ["{"] else expression
    at = 0
    while at < len(parts):
        token = parts[at]
        if token == ",":
            at += 1
        elif "'" in token or token.isdigit():
            bits.append(None)
            at += 1
        elif at + 1 < len(parts) and parts[at + 1] == "[":
            closing = parts.index("]", at)
            select = "".join(parts[at + 2:closing])
            if ":" in select:
                msb, lsb = map(int, select.split(":"))
                step = -1 if msb >= lsb else 1
                bits += [f"{token}[{bit}]" for bit in range(msb, lsb + step, step)]
            else:
                bits.append(f"{token}[{select}]")
            at = closing + 1
        else:
            bounds = ranges.get(token)
            if bounds is None:
                bits.append(token)
            else:
                step = -1 if bounds[0] >= bounds[1] else 1
                bits += [f"{token}[{bit}]" for bit in range(bounds[0], bounds[1] + step, step)]
            at += 1
    return bits


# The chip net of each block port
def block_pins(instances, path):
    if BLOCK_INSTANCE not in instances:
        raise InputError(f"{path}: no instance {BLOCK_INSTANCE}")
    _, pins = instances[BLOCK_INSTANCE]
    nets = {}
    widths = {}
    for port in OUTPUTS + INPUTS:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        if match:
            widths[match[1]] = max(widths.get(match[1], 0), int(match[2]) + 1)
    for pin, bits in pins.items():
        if pin in widths:
            if len(bits) != widths[pin]:
                raise InputError(f"{path}: {BLOCK_INSTANCE}.{pin} connects {len(bits)} bits, not {widths[pin]}")
            for position, net in enumerate(bits):
                nets[f"{pin}[{widths[pin] - 1 - position}]"] = net
        elif len(bits) == 1:
            nets[pin] = bits[0]
    return nets


# SPEF
# Total capacitance in fF and connected pins of every net
def parse_spef(path):
    text = read_text(path)
    unit = re.search(r"^\*C_UNIT\s+([\d.]+)\s+(PF|FF)\b", text, flags=re.M)
    if not unit:
        raise InputError(f"{path}: no *C_UNIT in pF or fF")
    scale = float(unit[1]) * (1000.0 if unit[2] == "PF" else 1.0)
    delimiter = re.search(r"^\*DELIMITER\s+(\S)", text, flags=re.M)
    delimiter = delimiter[1] if delimiter else ":"
    names = {}
    mapping = re.search(r"^\*NAME_MAP\s*\n(.*?)(?=^\*[A-Z_]+\b(?!\d))", text, flags=re.M | re.S)
    if mapping:
        for line in mapping[1].splitlines():
            words = line.split()
            if len(words) == 2:
                names[words[0]] = words[1]

    def named(word):
        if word.startswith("*") and delimiter in word:
            instance, pin = word.split(delimiter, 1)
            return f"{named(instance)}{delimiter}{pin.replace(chr(92), '')}"
        return names.get(word, word).replace("\\", "")

    nets = {}
    for block in re.finditer(r"^\*D_NET\s+(\S+)\s+(\S+)(.*?)^\*END\b", text, flags=re.M | re.S):
        connections = re.search(r"^\*CONN\s*\n(.*?)(?=^\*(?:CAP|RES|INDUC)\b|\Z)", block[3], flags=re.M | re.S)
        pins = set()
        for line in (connections[1].splitlines() if connections else []):
            words = line.split()
            if len(words) >= 2 and words[0] in {"*I", "*P"}:
                pins.add(named(words[1]))
        capacitances = re.search(r"^\*CAP\s*\n(.*?)(?=^\*(?:RES|INDUC)\b|\Z)", block[3], flags=re.M | re.S)
        parts = [float(line.split()[-1]) for line in (capacitances[1].splitlines() if capacitances else []) if len(line.split()) >= 3]
        nets[named(block[1])] = {"total_ff": float(block[2]) * scale, "parts_ff": sum(parts) * scale, "pins": pins}
    if not nets:
        raise InputError(f"{path}: no *D_NET")
    return nets, delimiter


# PORTS
# Every instance pin on each net, the block's aside
def chip_connections(instances):
    found = {}
    for instance, (cell, pins) in instances.items():
        if instance == BLOCK_INSTANCE:
            continue
        for pin, bits in pins.items():
            for position, net in enumerate(bits):
                if net is not None:
                    name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    found.setdefault(net, []).append((instance, cell, name))
    return found


# Chip net and pad of each block port
def trace_ports(instances, netlist):
    nets = block_pins(instances, netlist)
    connections = chip_connections(instances)
    traced = {}
    errors = []
    for port in OUTPUTS + INPUTS:
        direction = "output" if port in OUTPUTS else "input"
        net = nets.get(port)
        if net is None:
            errors.append(f"{port}: {BLOCK_INSTANCE} has no such pin connected in {netlist}")
            continue
        others = connections.get(net, [])
        pads = [one for one in others if one[2] == PAD_PIN[direction]]
        if len(others) != 1 or len(pads) != 1:
            found = ", ".join(f"{instance}/{pin}" for instance, _, pin in others) or "nothing"
            errors.append(f"{port}: chip net {net} reaches {found}, not one pad pin {PAD_PIN[direction]}")
            continue
        traced[port] = {"direction": direction, "net": net, "pad": pads[0][0], "pad_cell": pads[0][1]}
    return traced, errors


# Chip wire capacitance of each port's net at each corner, from the SPEF's total capacitance
def measure_wires(traced, spef_paths):
    extractions = {}
    for path in spef_paths:
        corner = corner_of(path)
        corners = [corner] if corner in CORNERS else [] if corner == "typ" else list(CORNERS)
        for one in corners:
            if one in extractions:
                raise InputError(f"two SPEF files for the {one} corner: {extractions[one][0]} and {path}")
            extractions[one] = (path, *parse_spef(path))
    missing = [corner for corner in CORNERS if corner not in extractions]
    if missing:
        raise InputError(f"no SPEF for the {' or '.join(missing)} corner")
    errors = []
    for port, trace in traced.items():
        trace["wire_ff"] = {}
        for corner, (path, nets, delimiter) in extractions.items():
            net = nets.get(trace["net"])
            if net is None:
                errors.append(f"{port}: no net {trace['net']} in {path}")
                continue
            wanted = {f"{BLOCK_INSTANCE}{delimiter}{port}", f"{trace['pad']}{delimiter}{PAD_PIN[trace['direction']]}"}
            if not wanted <= net["pins"]:
                errors.append(f"{port}: net {trace['net']} in {path} does not connect {' and '.join(sorted(wanted - net['pins']))}")
                continue
            if abs(net["total_ff"] - net["parts_ff"]) > 0.01 * net["total_ff"] + 0.001:
                errors.append(f"{port}: net {trace['net']} in {path} has a total of {net['total_ff']:.3f} fF "
                              f"and *CAP entries of {net['parts_ff']:.3f} fF")
                continue
            trace["wire_ff"][corner] = net["total_ff"]
    return {corner: extractions[corner][0] for corner in CORNERS}, errors


def output_loads(traced, io_libraries):
    for port in OUTPUTS:
        trace = traced[port]
        trace["pad_pin_ff"] = max(io_libraries[corner].pin_capacitance(trace["pad_cell"], "c2p") for corner in CORNERS)
        trace["wire_worst_ff"] = max(trace["wire_ff"].values())
        total = (trace["wire_worst_ff"] + trace["pad_pin_ff"]) * (1 + MARGIN)
        trace["load_ff"] = math.ceil(total - 1e-9)


def input_drivers(traced, io_libraries, cell_libraries, block_libraries):
    notes = {}
    for port in INPUTS:
        trace = traced[port]
        trace["block_pin_ff"] = {}
        trace["pad_slew"] = {}
        trace["buffer_slews"] = {}
        for corner in CORNERS:
            if block_libraries:
                trace["block_pin_ff"][corner] = block_libraries[corner].pin_capacitance(BLOCK_CELL, port)
            else:
                trace["block_pin_ff"][corner] = DEFAULT_BLOCK_PIN_FF
            load = trace["wire_ff"][corner] + trace["block_pin_ff"][corner]
            pad_library = io_libraries[corner]
            cell_library = cell_libraries[corner]

            # Both slews in the standard cells' thresholds
            input_slew = pad_library.smallest_input_slew(trace["pad_cell"], "p2c")
            trace.setdefault("input_slew", {})[corner] = input_slew
            trace["pad_slew"][corner] = {
                edge: pad_library.transition(trace["pad_cell"], "p2c", edge, input_slew, load) * cell_library.slew_span[edge]
                for edge in EDGES}
            for buffer in BUFFERS:
                trace["buffer_slews"].setdefault(buffer, {})[corner] = {
                    edge: cell_library.transition(buffer, BUFFER_PIN, edge, input_slew, load) * cell_library.slew_span[edge]
                    for edge in EDGES}

        # Weakest buffer no slower than the pad at the fast corner. A slower driver delays the block's
        # inputs and hides hold at the chip, where the block repairs its own input hold.
        faster = [buffer for buffer in BUFFERS if all(
            trace["buffer_slews"][buffer]["fast"][edge] <= trace["pad_slew"]["fast"][edge] for edge in EDGES)]
        if faster:
            trace["driver"] = faster[0]
        else:
            trace["driver"] = BUFFERS[-1]
            notes.setdefault(f"{BUFFERS[-1]} is slower than the pad at the fast corner, and is taken", []).append(port)
    return [f"{', '.join(ports)}: {text}" for text, ports in notes.items()]


# REPORTS
def slews(values):
    return " ".join(f"{values[corner]['rise']:.3f}/{values[corner]['fall']:.3f}" for corner in CORNERS)


def print_table(traced, spef_files, block_libraries, notes, thresholds):
    print(f"chip SPEF: slow {spef_files['slow']}, fast {spef_files['fast']}")
    print("chip wire = *D_NET total capacitance, ground and coupling, equal to the sum of its *CAP entries and without pin capacitance")
    print(f"load = (larger chip wire + larger pad pin) x {1 + MARGIN:.2f}, rounded up to a whole fF")
    print()
    print(f"{'port':<18}{'wire slow':>10}{'wire fast':>10}{'pad pin':>9}{'load':>6}   pad")
    print(f"{'':<18}{'fF':>10}{'fF':>10}{'fF':>9}{'fF':>6}")
    for port in OUTPUTS:
        trace = traced[port]
        print(f"{port:<18}{trace['wire_ff']['slow']:>10.2f}{trace['wire_ff']['fast']:>10.2f}"
              f"{trace['pad_pin_ff']:>9.2f}{trace['load_ff']:>6d}   {trace['pad']} ({trace['pad_cell']})")
    print()
    source = "the block's timing views" if block_libraries else f"{DEFAULT_BLOCK_PIN_FF:g} fF, no block timing view given"
    input_slews = sorted({value for port in INPUTS for value in traced[port]["input_slew"].values()})
    print(f"block pin = {source}. Input slew {' or '.join(f'{value:g}' for value in input_slews)} ns at the pad and the buffer")
    print(f"slews in ns rise/fall, slow then fast, as the standard cell Liberty measures them ({thresholds})")
    print()
    print(f"{'port':<18}{'wire slow':>10}{'wire fast':>10}{'block pin':>10}   {'pad slew':<24}{'driver':<14}buffer slew")
    print(f"{'':<18}{'fF':>10}{'fF':>10}{'fF':>10}")
    for port in INPUTS:
        trace = traced[port]
        pin = max(trace["block_pin_ff"].values())
        print(f"{port:<18}{trace['wire_ff']['slow']:>10.2f}{trace['wire_ff']['fast']:>10.2f}{pin:>10.2f}   "
              f"{slews(trace['pad_slew']):<24}{trace['driver']:<14}{slews(trace['buffer_slews'][trace['driver']])}")
    for note in notes:
        print(f"note: {note}")


def tcl_word(name):
    return f"{{{name}}}" if "[" in name else name


def write_table(path, traced, spef_files, block_libraries):
    corners = " and ".join(corner for corner in CORNERS if corner_of(spef_files[corner]) == corner) or "nominal"
    sources = f"the chip netlist, the chip SPEF ({corners}), the IO and standard cell Liberty"
    sources += " and the block's timing views" if block_libraries else ""
    lines = [f"# Generated by scripts/port_loads.py from {sources}. Do not edit.", ""]
    lines += [f"# Output loads in pF, the chip wire and pad pin plus {MARGIN:.0%}", "set port_load_pf [dict create]"]
    for group, ports in OUTPUT_GROUPS:
        lines += ["", f"# {group}"]
        lines += [f"dict set port_load_pf {tcl_word(port)} {traced[port]['load_ff'] / 1000:.3f}" for port in ports]
    lines += ["", "# Input drivers in place of the pads", "set port_driver [dict create]"]
    for group, ports in INPUT_GROUPS:
        lines += ["", f"# {group}"]
        lines += [f"dict set port_driver {tcl_word(port)} {traced[port]['driver']}" for port in ports]
    Path(path).write_text("\n".join(lines) + "\n")


# Port names for a TOML entry, a whole bus as its name with a star
def patterns(ports, groups):
    names = []
    for _, members in groups:
        buses = {}
        for port in members:
            buses.setdefault(re.sub(r"\[\d+\]$", "", port), []).append(port)
        for bus, bits in buses.items():
            chosen = [bit for bit in bits if bit in ports]
            if len(bits) > 1 and chosen == bits:
                names.append(f"{bus}*")
            else:
                names += chosen
    return names


def print_toml(traced):
    strength = {buffer: rank for rank, buffer in enumerate(BUFFERS)}
    smallest = min(traced[port]["load_ff"] for port in OUTPUTS)
    entries = []
    for load in sorted({traced[port]["load_ff"] for port in OUTPUTS} - {smallest}, reverse=True):
        ports = [port for port in OUTPUTS if traced[port]["load_ff"] == load]
        entries.append((patterns(ports, OUTPUT_GROUPS), "load_ff", load))
    for driver in sorted({traced[port]["driver"] for port in INPUTS}, key=strength.get):
        ports = [port for port in INPUTS if traced[port]["driver"] == driver]
        entries.append((patterns(ports, INPUT_GROUPS), "driver", f'"{driver}"'))

    # A driver on "*" would bind every input whatever a later entry gives, so each input's driver is named.
    print(f'\n[[timing.port]]\nname = "*"\nload_ff = {smallest}\nagainst = "pin"')
    for names, key, value in entries:
        quoted = ", ".join(f'"{name}"' for name in names)
        print(f"\n[[timing.port]]\nname = [{quoted}]\n{key} = {value}")


def main():
    parser = argparse.ArgumentParser(description="Block port loads and drivers from the chip's netlist and extraction.")
    parser.add_argument("--spef", nargs="+", required=True, help="chip SPEF, one per corner, or one without a corner")
    parser.add_argument("--netlist", required=True, help="chip netlist with the block as u_core")
    parser.add_argument("--io-lib", nargs="+", required=True, help="IO Liberty, slow and fast")
    parser.add_argument("--stdcell-lib", nargs="+", required=True, help="standard cell Liberty, slow and fast")
    parser.add_argument("--block-lib", nargs="*", default=[], help="the block's timing views, slow and fast")
    parser.add_argument("--out", required=True, help="Tcl table to write")
    parser.add_argument("--toml", action="store_true", help="also print the [[timing.port]] entries")
    arguments = parser.parse_args()

    try:
        io_libraries = {corner: Library(path) for corner, path in by_corner(arguments.io_lib, "IO Liberty").items()}
        cell_libraries = {corner: Library(path) for corner, path in by_corner(arguments.stdcell_lib, "standard cell Liberty").items()}
        block_libraries = {corner: Library(path)
                           for corner, path in by_corner(arguments.block_lib, "block Liberty", required=False).items()}
        _, instances = parse_chip(arguments.netlist)
        traced, errors = trace_ports(instances, arguments.netlist)
        spef_files, wire_errors = measure_wires(traced, arguments.spef)
        errors += wire_errors
        if errors:
            errors = list(dict.fromkeys(errors))
            untraced = {error.split(":", 1)[0] for error in errors}
            raise InputError(f"{len(untraced)} of {len(OUTPUTS + INPUTS)} block ports not traced\n  " + "\n  ".join(errors))
        output_loads(traced, io_libraries)
        notes = input_drivers(traced, io_libraries, cell_libraries, block_libraries)
    except InputError as error:
        print(f"port_loads: {error}", file=sys.stderr)
        return 1
    except (ValueError, IndexError) as error:
        print(f"port_loads: an input cannot be read ({error})", file=sys.stderr)
        return 1

    spans = {library.slew_span[edge] for library in cell_libraries.values() for edge in EDGES}
    thresholds = f"{spans.pop():.0%} of the swing" if len(spans) == 1 else "each corner's thresholds"
    print_table(traced, spef_files, block_libraries, notes, thresholds)
    write_table(arguments.out, traced, spef_files, block_libraries)
    if arguments.toml:
        print_toml(traced)
    print(f"\nport_loads: {len(OUTPUTS)} outputs and {len(INPUTS)} inputs written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

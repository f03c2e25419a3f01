#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
RESULTS = ROOT / "build/blr_core/results/ihp-sg13g2/blr_core/base"
CELL_MODELS = FLOW_HOME / "platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v"
SRAM_MODELS = [PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog" / name for name in (
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
CHAINS = 8
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "Z", "A_DOUT", "B_DOUT"}


class Verdicts:
    def __init__(self, name):
        self.name = name
        self.passed = 0
        self.failed = 0

    def check(self, label, ok, detail=""):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{self.name}: {'PASS' if ok else 'FAIL'} {label} {detail}".rstrip(), flush=True)
        return ok

    def finish(self):
        print(f"{self.name}: {self.passed} passed, {self.failed} failed", flush=True)
        return 0 if self.failed == 0 and self.passed > 0 else 1


# A crash still closes the output with the count, as one more failure.
def guarded(main, name):
    verdicts = Verdicts(name)
    try:
        return main(verdicts)
    except SystemExit as error:
        if not error.code:
            raise
        verdicts.check("run", False, "bad arguments")
    except Exception as error:
        verdicts.check("run", False, f"{type(error).__name__}: {error}")
    return verdicts.finish()


# CELL MODELS
# In Icarus, a register behind a buffer or gate on its clock is clocked a few delta cycles late and takes the
# new value of the register before it. A copy of the kit's models with 100 ps from clock to Q in every
# flip-flop avoids that, and nothing else in the model changes.
def delayed_cell_models(work):
    text = CELL_MODELS.read_text()
    modules = re.split(r"(?=^module )", text, flags=re.M)
    edited = 0
    for index, module in enumerate(modules):
        head = re.match(r"module (sg13g2_s?df\w+)", module)
        if head:
            module, count = re.subn(r"\bbuf \((Q|Q_N), ", r"buf #(0.1) (\1, ", module)
            modules[index] = module
            edited += count
    path = work / "sg13g2_stdcell_qdelay.v"
    path.write_text("".join(modules))
    return path, edited


# NETLIST PARSER
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxzXZ_]+|\d+|\S")


class Netlist:
    def __init__(self, path):
        self.module = None
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.driver = {}
        self.alias = {}
        tokens = TOKEN.findall(path.read_text())
        position = 0
        modules = 0
        while position < len(tokens):
            word = tokens[position]
            if word == "module":
                modules += 1
                self.module = tokens[position + 1]
                position = tokens.index(";", position) + 1
            elif word in ("input", "output", "inout"):
                end = tokens.index(";", position)
                names = [token for token in tokens[position + 1:end] if token not in ",[]:" and not token.isdigit()]
                width = None
                if tokens[position + 1] == "[":
                    width = (int(tokens[position + 2]), int(tokens[position + 4]))
                for name in names:
                    bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
                    (self.inputs if word == "input" else self.outputs).update(bits)
                position = end + 1
            elif word in ("wire", "endmodule", "supply0", "supply1"):
                position = position + 1 if word == "endmodule" else tokens.index(";", position) + 1
            elif word == "assign":
                end = tokens.index(";", position)
                self.alias[tokens[position + 1]] = tokens[position + 3]
                position = end + 1
            else:
                position = self.instance(tokens, position)
        if modules != 1:
            raise ValueError(f"expected one flat module, found {modules}")
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for target, source in self.alias.items():
            self.driver.setdefault(target, ("alias", source))

    def instance(self, tokens, position):
        master = tokens[position]
        name = tokens[position + 1]
        if tokens[position + 2] != "(":
            raise ValueError(f"cannot parse the statement at {master} {name}")
        pins = {}
        position += 3
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise ValueError(f"cannot parse the pins of {name}")
            pin = tokens[position + 1]
            position += 3
            nets = []
            depth = 1
            while depth:
                token = tokens[position]
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                elif token not in "{},":
                    nets.append(token)
                position += 1
            pins[pin] = nets
        if tokens[position + 1] != ";":
            raise ValueError(f"missing ; after {name}")
        self.cells[name] = (master, pins)
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    self.driver[net] = (name, pin)
        return position + 2

    def net(self, cell, pin):
        nets = self.cells[cell][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    # Follows a net back through buffers and inverters to a register output or a port.
    def source(self, net):
        inverted = 0
        for _ in range(64):
            if net is None or net not in self.driver:
                return ("none", net, inverted)
            cell, pin = self.driver[net]
            if cell == "port":
                return ("port", pin, inverted)
            if cell == "alias":
                net = pin
                continue
            master = self.cells[cell][0]
            if re.match(r"sg13g2_(buf|dlygate)", master):
                net = self.net(cell, "A")
            elif master.startswith("sg13g2_inv"):
                net = self.net(cell, "A")
                inverted ^= 1
            elif "SCD" in self.cells[cell][1]:
                return ("register", cell, inverted ^ (pin == "Q_N"))
            else:
                return ("cell", cell, inverted)
        return ("none", net, inverted)

    # Clock of a register in shift: buffers, inverters, clock gates and the test side of the clock muxes.
    def shift_clock(self, cell):
        net = self.net(cell, "CLK")
        inverted = 0
        for _ in range(64):
            if net in self.inputs:
                return net, inverted
            if net not in self.driver:
                return None, inverted
            driver, pin = self.driver[net]
            if driver == "alias":
                net = pin
                continue
            master = self.cells[driver][0]
            if re.match(r"sg13g2_(buf|dlygate)", master):
                net = self.net(driver, "A")
            elif master.startswith("sg13g2_inv"):
                net = self.net(driver, "A")
                inverted ^= 1
            elif master.startswith("sg13g2_slgcp"):
                net = self.net(driver, "CLK")
            elif master.startswith("sg13g2_mux2"):
                select = self.source(self.net(driver, "S"))
                if select[:2] != ("port", "test_mode") or select[2]:
                    return None, inverted
                net = self.net(driver, "A1")
            else:
                return None, inverted
        return None, inverted


# CHAIN TRACE
# A chain is followed backwards from its scan output, so it is the path that the data really takes.
def trace_chain(netlist, chain):
    tail = netlist.source(f"lum_data[{chain}]")
    if tail[0] != "register":
        return None, f"lum_data[{chain}] is driven by {tail[0]} {tail[1]}"
    registers = [tail[1]]
    inversions = tail[2]
    while True:
        kind, name, inverted = netlist.source(netlist.net(registers[0], "SCD"))
        inversions ^= inverted
        if kind == "port":
            return (name, registers, inversions), ""
        if kind != "register" or name in registers:
            return None, f"scan input of {registers[0]} comes from {kind} {name}"
        registers.insert(0, name)


# Shift cycles from scan input to scan output, counted in half periods: a register on the falling edge
# takes its data half a period after the one before it and adds no full cycle.
def shift_cycles(netlist, registers):
    time_now = -2
    for register in registers:
        _, inverted = netlist.shift_clock(register)
        edge_parity = 1 if inverted else 0
        time_now += 1
        if time_now % 2 != edge_parity:
            time_now += 1
    return (time_now + 2) // 2


def write_netlist(odb, netlist_path, timeout):
    env = dict(os.environ, SCAN_ODB=str(odb), SCAN_NETLIST=str(netlist_path))
    if netlist_path.exists():
        netlist_path.unlink()
    result = subprocess.run(["openroad", "-threads", "3", "-no_init", "-no_splash", "-exit",
                             str(ROOT / "scripts/scan_shift.tcl")],
                            env=env, capture_output=True, text=True, timeout=timeout)
    return result.returncode == 0 and netlist_path.exists(), result.stdout + result.stderr


def main(verdicts):
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", type=Path, default=RESULTS / "3_5_place_dp.odb")
    parser.add_argument("--netlist", type=Path, help="simulate this netlist instead of writing one from --odb")
    parser.add_argument("--work", type=Path, default=ROOT / "build/verify/scan")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--kit-models", action="store_true",
                        help="the kit's cell models as they are, without the delay")
    arguments = parser.parse_args()
    work = arguments.work.absolute()
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # NETLIST
    if arguments.netlist:
        netlist_path = arguments.netlist.absolute()
        verdicts.check("netlist", netlist_path.is_file(), str(netlist_path))
    else:
        netlist_path = work / "blr_core_scan.v"
        if not verdicts.check("database", arguments.odb.is_file(), str(arguments.odb)):
            return verdicts.finish()
        try:
            ok, log = write_netlist(arguments.odb.absolute(), netlist_path, arguments.timeout)
        except subprocess.TimeoutExpired:
            ok, log = False, "openroad timed out"
        (work / "write_netlist.log").write_text(log)
        verdicts.check("netlist", ok, f"{netlist_path} from {arguments.odb}")
    if not netlist_path.is_file():
        return verdicts.finish()
    try:
        netlist = Netlist(netlist_path)
    except (ValueError, IndexError) as error:
        verdicts.check("parse", False, str(error))
        return verdicts.finish()
    registers = sorted(name for name, (_, pins) in netlist.cells.items() if "SCD" in pins)
    print(f"scan_shift: {netlist.module}, {len(netlist.cells)} cells, {len(registers)} scan registers")

    # CHAIN STRUCTURE
    chains = []
    on_chain = {}
    for chain in range(CHAINS):
        found, problem = trace_chain(netlist, chain)
        if found is None:
            verdicts.check(f"chain {chain}", False, problem)
            chains.append(None)
            continue
        head, members, inversions = found
        for member in members:
            on_chain.setdefault(member, []).append(chain)
        cycles = shift_cycles(netlist, members)
        falling = sum(netlist.shift_clock(member)[1] for member in members)
        verdicts.check(f"chain {chain}", head == f"zone_data[{chain}]",
                       f"{len(members)} registers ({falling} on the falling edge), {cycles} shift cycles, "
                       f"{head} to lum_data[{chain}], {'inverting' if inversions else 'not inverting'}")
        chains.append((cycles, inversions) if head == f"zone_data[{chain}]" else None)
    missing = [name for name in registers if name not in on_chain]
    shared = [name for name, found in on_chain.items() if len(found) > 1]
    verdicts.check("coverage", not missing and not shared,
                   f"{len(on_chain)} of {len(registers)} scan registers on a chain, {len(missing)} on none"
                   + (f" (first {missing[0]})" if missing else "") + f", {len(shared)} on two")
    enables = [netlist.source(netlist.net(name, "SCE")) for name in registers]
    bad_enables = [name for name, found in zip(registers, enables) if found != ("port", "scan_en", 0)]
    verdicts.check("scan_enable", not bad_enables,
                   f"{len(registers) - len(bad_enables)} of {len(registers)} scan enables on scan_en"
                   + (f" (first other {bad_enables[0]})" if bad_enables else ""))
    clocks = [netlist.shift_clock(name)[0] for name in registers]
    bad_clocks = [name for name, clock in zip(registers, clocks) if clock != "tcon_clk"]
    verdicts.check("shift_clock", not bad_clocks,
                   f"{len(registers) - len(bad_clocks)} of {len(registers)} registers on tcon_clk with test_mode 1"
                   + (f" (first other {bad_clocks[0]})" if bad_clocks else ""))
    if not any(chains):
        return verdicts.finish()

    # STIMULUS
    # Every chain sees all zeros, all ones and 0101..., each long enough to fill it, and a flush. The
    # patterns of chain i start 5 i cycles later, so that chains swapped at a port do not look alike.
    longest = max(found[0] for found in chains if found)
    block = longest + 8
    total = 3 * block + 5 * CHAINS + longest + 8
    patterns = ("zeros", "ones", "alternating")
    labels = [[None] * total for _ in range(CHAINS)]
    words = []
    for cycle in range(total):
        word = 0
        for chain in range(CHAINS):
            index = (cycle - 5 * chain) // block if cycle >= 5 * chain else 0
            value = (0, 1, (cycle + chain) % 2)[index] if index < 3 else 0
            labels[chain][cycle] = patterns[index] if index < 3 else None
            word |= value << chain
        words.append(f"{word:08b}")
    stimulus = work / "stimulus.mem"
    stimulus.write_text("\n".join(words) + "\n")

    # SIMULATION
    if arguments.kit_models:
        models = CELL_MODELS
    else:
        models, edited = delayed_cell_models(work)
        print(f"scan_shift: {edited} outputs of flip-flop models given 100 ps")
    binary = work / "scan_shift.vvp"
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(binary), "-s", "scan_shift_tb",
                       str(models), *map(str, SRAM_MODELS), str(netlist_path),
                       str(ROOT / "tests/scan/scan_shift_tb.sv")]
    try:
        result = subprocess.run(compile_command, capture_output=True, text=True, timeout=arguments.timeout)
        log = result.stdout + result.stderr
        compiled = result.returncode == 0
    except subprocess.TimeoutExpired:
        log, compiled = "iverilog timed out", False
    (work / "compile.log").write_text(log)
    errors = [line for line in log.splitlines() if "error" in line or "assert" in line]
    if not verdicts.check("compile", compiled, (errors[0] + ", " if errors else "") + f"log in {work / 'compile.log'}"):
        return verdicts.finish()
    try:
        result = subprocess.run(["vvp", "-n", str(binary), f"+stimulus={stimulus}", f"+cycles={total}"],
                                capture_output=True, text=True, timeout=arguments.timeout, cwd=work)
        output = result.stdout
        (work / "simulation.log").write_text(result.stdout + result.stderr)
    except subprocess.TimeoutExpired:
        verdicts.check("simulation", False, f"timed out after {arguments.timeout} s")
        return verdicts.finish()
    samples = {}
    for line in output.splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "sample":
            samples[int(fields[1])] = fields[3]
    finished = "scan_shift_tb: done" in output and len(samples) == total
    if not verdicts.check("simulation", finished,
                          f"{len(samples)} of {total} cycles, {time.time() - started:.0f} s so far"):
        return verdicts.finish()

    # COMPARISON
    # Sample k is strobed before rising edge k, so after a chain of L cycles it must equal input k - L.
    for chain, found in enumerate(chains):
        if not found:
            continue
        cycles, inversions = found
        for pattern in patterns:
            compared = 0
            wrong = []
            for sample in range(cycles, total):
                source = sample - cycles
                if labels[chain][source] != pattern:
                    continue
                expected = str(((int(words[source][7 - chain])) ^ inversions))
                seen = samples[sample][7 - chain]
                compared += 1
                if seen != expected:
                    wrong.append((sample, seen, expected))
            detail = f"chain {chain} {pattern}: {compared} bits after {cycles} cycles, {len(wrong)} wrong"
            if wrong:
                detail += f", first at cycle {wrong[0][0]} read {wrong[0][1]} for {wrong[0][2]}"
            verdicts.check("shift", compared > 0 and not wrong, detail)
    print(f"scan_shift: {total} cycles of 40 ns simulated, {time.time() - started:.0f} s in all")
    return verdicts.finish()


if __name__ == "__main__":
    sys.exit(guarded(main, "scan_shift"))

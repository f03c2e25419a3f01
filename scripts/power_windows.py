#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from scan_shift import FLOW_HOME, PDK_ROOT, ROOT, SRAM_MODELS, Netlist, guarded

CELL_LIBERTY = FLOW_HOME / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = [PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/lib" / f"{name}_typ_1p20V_25C.lib"
                for name in ("RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_1024x32_c2_bm_bist")]
BENCH = ROOT / "tb/blr_tb.sv"
KIT_MODELS = ROOT / "tb/kit_models.sv"
CASES = ROOT / "tests/cases"
SDC = ROOT / "constraints/blr_core_func.sdc"
PARTS = ("blank", "active", "window")
GROUPS = ("clock", "sequential", "combinational", "macro", "pad")
FRAME_LINES = {"blank": 31, "active": 1080}
TOLERANCE = 0.03
MINIMUM_COVERAGE = 0.95

# Lines 0 to 39 of the workload frame are full lines of 1500 cycles (run_frame with full_last 39), and the
# bench prints power_to_ns at the rising edge that takes the start of line 40. The active part therefore
# starts exactly 40 lines of 10 ns cycles before power_to_ns, at the edge that takes the frame start.
ACTIVE_NS = 40 * 1500 * 10

# SIMULATION HARNESS
# Each part is traced into its own SAIF file, opened at the first edge of the part and closed at the
# next. A trace that opens counts every net that is 1 as one toggle, so a probe file taken at the same
# instant holds exactly these counts, and they are subtracted.
MAIN_CPP = r"""
#include <verilated.h>
#include <verilated_saif_c.h>
#include "Vblr_tb.h"
#include <cmath>
#include <cstdio>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vblr_tb> top{new Vblr_tb{context.get(), "TOP"}};

    // EDGES
    const double per_ns = std::pow(10.0, -9 - context->timeprecision());
    std::vector<uint64_t> edges;
    const std::string plusarg = context->commandArgsPlusMatch("window=");
    std::stringstream stream{plusarg.substr(plusarg.find('=') + 1)};
    for (std::string field; std::getline(stream, field, ',');)
        edges.push_back(std::llround(std::stod(field) * per_ns));

    // TRACES
    std::vector<std::unique_ptr<VerilatedSaifC>> probes;
    std::vector<std::unique_ptr<VerilatedSaifC>> parts;
    for (size_t index = 0; index + 1 < edges.size(); ++index) {
        probes.emplace_back(new VerilatedSaifC);
        parts.emplace_back(new VerilatedSaifC);
        top->trace(probes.back().get(), 99);
        top->trace(parts.back().get(), 99);
    }

    // RUN
    // A part closes and the next opens before the events of the edge itself, so that they count in the
    // new part. The new trace starts 1 ps early because a trace ignores a second dump at the same time.
    VerilatedSaifC* open = nullptr;
    size_t next_edge = 0;
    while (!context->gotFinish()) {
        top->eval();
        if (open) open->dump(context->time());
        if (!top->eventsPending()) break;
        const uint64_t next_time = top->nextTimeSlot();
        while (next_edge < edges.size() && edges[next_edge] <= next_time) {
            const uint64_t at = edges[next_edge];
            if (open) {
                open->dump(at);
                open->close();
                open = nullptr;
            }
            if (next_edge < parts.size()) {
                const std::string index = std::to_string(next_edge);
                probes[next_edge]->open(("probe" + index + ".saif").c_str());
                probes[next_edge]->dump(at - 1);
                probes[next_edge]->close();
                open = parts[next_edge].get();
                open->open(("part" + index + ".saif").c_str());
                open->dump(at - 1);
            }
            std::printf("WINDOW edge %zu %.3f\n", next_edge, at / per_ns);
            ++next_edge;
        }
        context->time(next_time);
    }
    if (open) open->close();
    top->final();
    std::printf("WINDOW reached %zu of %zu edges, end %.3f ns\n", next_edge, edges.size(), context->time() / per_ns);
    return 0;
}
"""

# POWER SCRIPT
POWER_TCL = r"""
foreach library $::env(POWER_LIBERTY) { read_liberty $library }
read_db $::env(POWER_ODB)

# The SPEF separates its hierarchy with '|', so the '/' in the flat names of the block is part of each name.
sta::set_path_divider |
read_spef $::env(POWER_SPEF)
sta::set_path_divider /
report_parasitic_annotation

set ::clock_tree_built 1
source $::env(POWER_SDC)

# ACTIVITY
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
set pins {}
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {![$pin is_pwr_gnd] && [$pin net] ne "NULL"} { lappend pins $pin }
  }
}
set annotated 0
foreach pin $pins {
  set key [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists ::so::activity($key)]} {
    sta::set_power_pin_activity $pin {*}$::so::activity($key)
    incr annotated
  }
}
foreach port [get_ports -quiet *] {
  set key [string map {\\ {} / .} [get_full_name $port]]
  if {[get_property $port direction] eq "input" && [info exists ::so::activity($key)]} {
    sta::set_power_input_port_activity $port {*}$::so::activity($key)
  }
}

# The timer gives the pins of an ungated clock net the activity of the clock, whatever was set.
array set origins {user 0}
set differ 0
foreach pin $pins {
  lassign [get_property $pin activity] density duty origin
  incr origins($origin)
  set key [string map {\\ {} / .} [get_full_name $pin]]
  if {$origin eq "clock" && [info exists ::so::activity($key)]
      && abs([lindex $::so::activity($key) 0] - $density) > 0.01 * $density} { incr differ }
}
puts "PINS [llength $pins] annotated $annotated"
puts "ORIGINS [array get origins]"
puts "CLOCK_DIFFERS $differ"

# REPORTS
report_power -digits 8
set table [open $::env(POWER_INSTANCES) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach instance [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $instance]]
  set cell [get_property $instance ref_name]
  puts $table [join [list $name $cell {*}[sta::instance_power $instance [sta::cmd_scene]]] \t]
}
close $table
puts "POWER_DONE"
"""


def run(command, log, timeout, **options):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, **options)
        text = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired:
        text, code = f"timed out after {timeout} s\n", None
    log.write_text(text)
    return code, text


# CELL MODELS
# The cells are written from their Liberty functions. The clock gate has no function there, so it and
# sg13g2_mux2_2 take the models of tb/kit_models.sv, and the Liberty versions of both are dropped.
def cell_models(work):
    kit_modules = re.findall(r"^module (\w+)", KIT_MODELS.read_text(), flags=re.M)
    path = work / "cells.v"
    script = f"read_liberty -ignore_miss_func {CELL_LIBERTY}; delete {' '.join(kit_modules)}; " \
             f"write_verilog -noattr {path}"
    code, _ = run(["yosys", "-q", "-p", script], work / "cells.log", 600)
    return code == 0 and path.is_file() and "sg13g2_slgcp_1" in kit_modules, path


# VERILATOR CONFIGURATION
# An instance declared where tracing is off hides everything below it, so the bench is traced on the
# line of its blr_core instance only. With the netlist traced under this bench, Verilator 5.046 stops
# with an internal error in V3Localize, which keeping the bench clocks public avoids.
def trace_config(work, cells):
    lines = BENCH.read_text().splitlines()
    instance = next(index + 1 for index, line in enumerate(lines) if re.match(r"\s*blr_core\s+dut\b", line))
    config = ["`verilator_config",
              f'tracing_off -file "{cells}"',
              f'tracing_off -file "{KIT_MODELS}"',
              f'tracing_off -file "{SRAM_MODELS[0].parent}/*"',
              f'tracing_off -file "{BENCH}" -lines 1-{instance - 1}',
              f'tracing_off -file "{BENCH}" -lines {instance + 1}-{len(lines) + 1}']
    config += [f'public_flat -module "blr_tb" -var "{clock}"' for clock in ("tcon_clk", "zone_clk", "spi_sclk")]
    path = work / "trace.vlt"
    path.write_text("\n".join(config) + "\n")
    return path


# SAIF
SAIF_NET = re.compile(r"\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)")


# Toggle count and high time in ps of every net of the block, by its name in the netlist
def read_saif(path):
    nets = {}
    scopes = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line.startswith("(INSTANCE ") or line == "(NET":
            scopes.append(line[1:].split()[-1])
        elif line == ")":
            if scopes:
                scopes.pop()
        elif scopes == ["TOP", "blr_tb", "dut", "NET"]:
            match = SAIF_NET.fullmatch(line)
            if not match:
                raise ValueError(f"{path.name}: cannot parse {line[:80]}")
            name = match.group(1).replace("\\[", "[").replace("\\]", "]")
            nets[name] = (int(match.group(3)), int(match.group(2)))
    return nets


# ACTIVITY FILES
# Same form as the sign-off's activity file: the pin is the instance and pin name with '.' for '/' and a
# backslash before each character that Tcl would substitute, followed by transitions per second and the
# fraction of time at 1.
def write_activity(path, netlist, nets, seconds, label):
    def line(name, net):
        toggles, high_ps = nets[net]
        quoted = re.sub(r'([\\$\[\]"])', r"\\\1", name)
        return f'set "::so::activity({quoted})" {{{toggles / seconds:.6g} {high_ps * 1e-12 / seconds:.6g}}}'

    lines = [f"# Generated by scripts/power_windows.py from a Verilator simulation of the workload bench, {label}"]
    lines += [line(port, port) for port in sorted(netlist.inputs | netlist.outputs) if port in nets]
    for instance, (_, pins) in netlist.cells.items():
        prefix = instance.lstrip("\\").replace("/", ".")
        for pin, connected in pins.items():
            for position, net in enumerate(connected):
                bit = f"[{len(connected) - 1 - position}]" if len(connected) > 1 else ""
                if net.lstrip("\\") in nets:
                    lines.append(line(f"{prefix}.{pin}{bit}", net.lstrip("\\")))
    path.write_text("\n".join(lines) + "\n")


# POWER LOG
POWER_ROW = re.compile(r"(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s+\S+%)?")


def read_power(text):
    groups = {}
    pins = None
    origins = {}
    unannotated = None
    for line in text.splitlines():
        match = POWER_ROW.fullmatch(line.strip())
        if match:
            groups[match.group(1).lower()] = [float(value) * 1e3 for value in match.group(2, 3, 4, 5)]
        fields = line.split()
        if fields[:1] == ["PINS"] and len(fields) == 4:
            pins = (int(fields[1]), int(fields[3]))
        elif fields[:1] == ["ORIGINS"] and len(fields) % 2:
            origins = dict(zip(fields[1::2], map(int, fields[2::2])))
        elif fields[:1] == ["CLOCK_DIFFERS"] and len(fields) == 2:
            origins["clock_differs"] = int(fields[1])
        elif fields[:1] == ["Found"] and fields[2:] == ["unannotated", "drivers."]:
            unannotated = int(fields[1])
    return groups, pins, origins, unannotated


# SRAM LIBERTY
# The timer passes activity on only from ports and registers, and an SRAM is neither, so the nets behind
# its read data would get none even where the simulation set one. A copy of each SRAM file without the
# clock-to-read-data arc makes the read data a start point, where the simulated activity is taken up.
def sram_liberty(work):
    copies = []
    for source in SRAM_LIBERTY:
        text = source.read_text()
        arcs = list(re.finditer(r'timing\(\)\s*\{\s*related_pin\s*:\s*"A_CLK"\s*;\s*timing_type\s*:\s*rising_edge',
                                text))
        if len(arcs) != 1 or text.rfind("bus(", 0, arcs[0].start()) != text.rfind("bus(A_DOUT)", 0, arcs[0].start()):
            return None
        depth = 0
        for end in range(text.index("{", arcs[0].start()), len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
        copies.append(work / source.name)
        copies[-1].write_text(f"/* Generated by scripts/power_windows.py from {source}, without the A_CLK to A_DOUT "
                              f"arc */\n" + text[:arcs[0].start()] + text[end + 1:])
    return copies


def power_part(part, work, out, odb, spef, sram):
    env = dict(os.environ, POWER_LIBERTY=" ".join(map(str, [CELL_LIBERTY, *sram])), POWER_ODB=str(odb),
               POWER_SPEF=str(spef), POWER_SDC=str(SDC), POWER_ACTIVITY=str(out / f"activity_{part}.tcl"),
               POWER_INSTANCES=str(out / f"instances_{part}.tsv"))
    return run(["openroad", "-threads", "1", "-no_init", "-no_splash", "-exit", str(work / "power.tcl")],
               work / f"power_{part}.log", 3600, env=env, cwd=work)


def main(verdicts):
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", type=Path, help="report.json of a sign-off output folder")
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--odb", type=Path)
    parser.add_argument("--spef", type=Path)
    parser.add_argument("--from-ns", type=float)
    parser.add_argument("--to-ns", type=float)
    parser.add_argument("--work", type=Path, default=ROOT / "build/verify/power/windows_work")
    parser.add_argument("--out", type=Path, default=ROOT / "build/verify/power")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    work = arguments.work.absolute()
    out = arguments.out.absolute()
    work.mkdir(parents=True, exist_ok=True)
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # INPUTS
    reference = None
    if arguments.report:
        if not verdicts.check("report", arguments.report.is_file(), str(arguments.report)):
            return verdicts.finish()
        report = json.loads(arguments.report.read_text())
        folder = arguments.report.absolute().parent
        figures = report.get("figures", {})
        reference = figures.get("power_mw")
        arguments.netlist = arguments.netlist or folder / "layout/final.v"
        arguments.odb = arguments.odb or folder / "layout/final.odb"
        arguments.spef = arguments.spef or folder / "parasitics/typ_1p20V_25C.spef"
        if arguments.from_ns is None:
            arguments.from_ns = figures.get("bench_power_from_ns")
        if arguments.to_ns is None:
            arguments.to_ns = figures.get("bench_power_to_ns")
    inputs = {"netlist": arguments.netlist, "odb": arguments.odb, "spef": arguments.spef}
    missing = [name for name, path in inputs.items() if path is None or not path.is_file()]
    missing += [str(path) for path in (CELL_LIBERTY, *SRAM_LIBERTY, *SRAM_MODELS, BENCH, KIT_MODELS, SDC)
                if not path.is_file()]
    if not verdicts.check("inputs", not missing, "missing " + " ".join(missing) if missing else
                          " ".join(str(path.absolute()) for path in inputs.values())):
        return verdicts.finish()
    netlist_path, odb, spef = (path.absolute() for path in inputs.values())
    if arguments.from_ns is None or arguments.to_ns is None:
        verdicts.check("window", False, "no window, give --from-ns and --to-ns or --report")
        return verdicts.finish()
    edges = [arguments.from_ns, arguments.to_ns - ACTIVE_NS, arguments.to_ns]
    if not verdicts.check("window", edges[0] < edges[1], f"blank {edges[0]:.0f} to {edges[1]:.0f} ns, "
                          f"active {edges[1]:.0f} to {edges[2]:.0f} ns"):
        return verdicts.finish()
    try:
        netlist = Netlist(netlist_path)
    except (ValueError, IndexError) as error:
        verdicts.check("parse", False, f"{netlist_path}: {error}")
        return verdicts.finish()
    print(f"power_windows: {netlist.module}, {len(netlist.cells)} cells", flush=True)

    # BUILD
    made, cells = cell_models(work)
    if not verdicts.check("models", made, f"{cells} from {CELL_LIBERTY.name}, log in {work / 'cells.log'}"):
        return verdicts.finish()
    (work / "main.cpp").write_text(MAIN_CPP)
    binary = work / "obj/power_sim"
    binary.unlink(missing_ok=True)
    command = ["verilator", "--cc", "--exe", "--build", "-j", "3", "--timing", "--trace-saif", "--trace-underscore",
               "-DFUNCTIONAL", "--top-module", "blr_tb", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--Mdir", str(work / "obj"), "-o", binary.name, str(trace_config(work, cells)),
               str(work / "main.cpp"), str(cells), str(KIT_MODELS), *map(str, SRAM_MODELS), str(netlist_path),
               str(BENCH)]
    code, log = run(command, work / "build.log", arguments.timeout, cwd=work)
    errors = [line for line in log.splitlines() if line.startswith("%Error")]
    if not verdicts.check("build", code == 0 and binary.is_file(),
                          (errors[0] + ", " if errors else "") + f"{time.time() - started:.0f} s, "
                          f"log in {work / 'build.log'}"):
        return verdicts.finish()

    # SIMULATION
    for stale in work.glob("*.saif"):
        stale.unlink()
    simulated = time.time()
    window = ",".join(f"{edge:.3f}" for edge in edges)
    code, log = run([str(binary), "+test=workload", f"+cases={CASES}", f"+window={window}"],
                    work / "simulation.log", arguments.timeout, cwd=work)
    simulation_log = log
    passed = code == 0 and "BENCH PASS" in log.splitlines() and "BENCH FAIL" not in log
    failure = next((line for line in log.splitlines() if "BENCH FAIL" in line or "%Error" in line), "")
    passed = verdicts.check("bench", passed, (failure + ", " if failure else "") +
                            f"+test=workload, {time.time() - simulated:.0f} s, log in {work / 'simulation.log'}")
    printed = dict(re.findall(r"^FIGURE (power_from_ns|power_to_ns) (\d+)$", log, flags=re.M))
    passed &= verdicts.check("figures", printed == {"power_from_ns": f"{edges[0]:.0f}",
                                                    "power_to_ns": f"{edges[2]:.0f}"},
                             f"bench prints {printed or 'no power window'}, "
                             f"window is {edges[0]:.0f} to {edges[2]:.0f} ns")
    reached = re.search(r"^WINDOW reached (\d+) of 3 edges, end (\S+) ns$", log, flags=re.M)
    passed &= verdicts.check("edges", bool(reached) and reached.group(1) == "3",
                             f"{reached.group(1)} of 3 edges before the end at {reached.group(2)} ns" if reached
                             else "the simulation did not report its window")
    if not passed:
        return verdicts.finish()

    # ACTIVITY
    try:
        activity = {}
        for index, part in enumerate(PARTS[:2]):
            probe = read_saif(work / f"probe{index}.saif")
            traced = read_saif(work / f"part{index}.saif")
            activity[part] = {net: (count - probe[net][0], high) for net, (count, high) in traced.items()}
    except (OSError, ValueError, KeyError) as error:
        verdicts.check("saif", False, str(error))
        return verdicts.finish()
    activity["window"] = {net: (count + activity["active"][net][0], high + activity["active"][net][1])
                          for net, (count, high) in activity["blank"].items()}
    seconds = {"blank": (edges[1] - edges[0]) * 1e-9, "active": (edges[2] - edges[1]) * 1e-9,
               "window": (edges[2] - edges[0]) * 1e-9}
    spans = {"blank": edges[:2], "active": edges[1:], "window": edges[::2]}
    (blank_toggles, blank_high), (active_toggles, _) = (activity[part].get("tcon_frame_start", (0, 0))
                                                        for part in PARTS[:2])
    verdicts.check("split", blank_toggles == 1 and active_toggles == 1 and blank_high <= 10000,
                   f"tcon_frame_start transitions: {blank_toggles} in the blank part, high for its last "
                   f"{blank_high / 1000:g} ns, and {active_toggles} in the active part")
    nets = {net.lstrip("\\") for _, pins in netlist.cells.values() for connected in pins.values()
            for net in connected}
    print(f"power_windows: {len(nets & set(activity['window']))} of {len(nets)} nets of the netlist traced")
    for part in PARTS:
        write_activity(out / f"activity_{part}.tcl", netlist, activity[part], seconds[part],
                       f"{part} part, {spans[part][0]:.0f} to {spans[part][1]:.0f} ns, netlist {netlist_path}")

    # POWER
    powered = time.time()
    sram = sram_liberty(work)
    if not verdicts.check("sram liberty", bool(sram), f"{len(sram)} copies without the read data arc in {work}"
                          if sram else "the A_CLK to A_DOUT arc of an SRAM Liberty file was not found once"):
        return verdicts.finish()
    (work / "power.tcl").write_text(POWER_TCL)
    with ThreadPoolExecutor(max_workers=3) as pool:
        results = dict(zip(PARTS, pool.map(lambda part: power_part(part, work, out, odb, spef, sram), PARTS)))
    summary = {"netlist": str(netlist_path), "odb": str(odb), "spef": str(spef), "parts": {}}
    for part in PARTS:
        code, log = results[part]
        groups, pins, origins, unannotated = read_power(log)
        errors = [line for line in log.splitlines() if line.startswith("Error")]
        complete = code == 0 and "POWER_DONE" in log and pins and unannotated is not None and all(
            name in groups for name in (*GROUPS, "total"))
        if not verdicts.check(f"power {part}", complete, (errors[0] + ", " if errors else "") +
                              f"log in {work / f'power_{part}.log'}"):
            continue
        # Unconnected outputs, such as those of the dummy clock loads, are the drivers without parasitics.
        verdicts.check(f"parasitics {part}", unannotated < 0.02 * pins[0],
                       f"{unannotated} drivers without parasitics in {spef.name}")
        others = ", ".join(f"{count} {origin}" for origin, count in sorted(origins.items())
                           if origin not in ("user", "clock", "clock_differs"))
        verdicts.check(f"coverage {part}", pins[1] >= MINIMUM_COVERAGE * pins[0],
                       f"{pins[1]} of {pins[0]} leaf pins ({100 * pins[1] / pins[0]:.2f}%) have simulated activity, "
                       f"the timer uses it on {origins.get('user', 0)}, the clock's on {origins.get('clock', 0)} "
                       f"({origins.get('clock_differs', 0)} more than 1% off the simulation)" +
                       (f", other activity on {others}" if others else ""))
        summary["parts"][part] = {"from_ns": spans[part][0], "to_ns": spans[part][1],
                                  "total_mw": groups["total"][3],
                                  "internal_mw": groups["total"][0], "switching_mw": groups["total"][1],
                                  "leakage_mw": groups["total"][2],
                                  **{f"{name}_mw": groups[name][3] for name in GROUPS},
                                  "pins": pins[0], "annotated_pins": pins[1], "activity_origins": origins}
    print(f"power_windows: power of three parts in {time.time() - powered:.0f} s", flush=True)
    if len(summary["parts"]) < len(PARTS):
        return verdicts.finish()

    # FRAME
    # The blank part of the window stands for every blank line of a frame, so its share of engine cycles
    # is printed for comparison with a frame blank, in which the engine runs about 31,500 of 46,500 cycles.
    # The 40 active lines stand for all 1080.
    lines = sum(FRAME_LINES.values())
    engine = re.search(r"^FIGURE field_cycles (\d+)$", simulation_log, flags=re.M)
    summary["blank_engine_share"] = int(engine.group(1)) / (seconds["blank"] * 1e8) if engine else None
    summary["frame"] = {key: sum(FRAME_LINES[part] * summary["parts"][part][key] for part in FRAME_LINES) / lines
                        for key in summary["parts"]["active"] if key.endswith("_mw")}
    summary["frame_lines"] = FRAME_LINES
    summary["reference_power_mw"] = reference
    for part, figures in [*summary["parts"].items(), ("frame", summary["frame"])]:
        span = f"{figures['from_ns']:.0f} to {figures['to_ns']:.0f} ns" if part in PARTS else \
            f"{FRAME_LINES['blank']} blank and {FRAME_LINES['active']} active lines"
        print(f"power_windows: {part:7s} {figures['total_mw']:8.3f} mW  " +
              "  ".join(f"{name} {figures[f'{name}_mw']:.3f}" for name in GROUPS[:4]) + f"  ({span})")
    mean = sum(summary["parts"][part]["total_mw"] * seconds[part] for part in PARTS[:2]) / seconds["window"]
    print(f"power_windows: the two parts weighted by length give {mean:.3f} mW, the whole window "
          f"{summary['parts']['window']['total_mw']:.3f} mW")
    if summary["blank_engine_share"] is not None:
        print(f"power_windows: the field takes {100 * summary['blank_engine_share']:.1f}% of the blank part, "
              f"about {100 * 31500 / 46500:.1f}% of a frame blank")
    if reference is None:
        print("power_windows: no sign-off figure given, the whole window is not compared")
    else:
        error = summary["parts"]["window"]["total_mw"] / reference - 1
        verdicts.check("signoff", abs(error) <= TOLERANCE, f"whole window {summary['parts']['window']['total_mw']:.3f} "
                       f"mW against the sign-off's {reference:.3f} mW, {100 * error:+.2f}%")
    (out / "summary.json").write_text(json.dumps(summary, indent=2) + "\n")
    print(f"power_windows: {time.time() - started:.0f} s in all, results in {out}")
    return verdicts.finish()


if __name__ == "__main__":
    sys.exit(guarded(main, "power_windows"))

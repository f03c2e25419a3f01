#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db

from scan_shift import ROOT, guarded

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
PLATFORM = FLOW_HOME / "platforms/ihp-sg13g2"
SRAM = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram"
SRAM_CELLS = ("RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_1024x32_c2_bm_bist")
MODES = ("func", "shift")
MANIFEST = "MANIFEST.tsv"
STA_SCRIPT = ROOT / "scripts/handoff_sta.tcl"

# Liberty of the kit at each corner: standard cells, I/O cells, SRAM corner
LIBRARIES = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_3p0V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p2V_3p3V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_3p6V_m40C", "fast_1p32V_m55C"),
}

# The kit's SRAM GDS leaves these bit-cell kit cells empty.
EMPTY_CELLS = re.compile(r"RM_IHPSG13_1P_BITKIT_.*")

# GDS layers of the seal ring and of metal fill on Metal1 to Metal5
EDGE_SEAL = (39, 0)
METAL_FILL = [(8, 22), (10, 22), (30, 22), (50, 22), (67, 22)]

# The netlist with supply pins is read without Liberty, so every cell lacks it.
NO_LIBERTY = re.compile(r"\[WARNING ORD-2011\] LEF master \S+ has no liberty cell")
WARNING = re.compile(r"^(Warning|Error)\b|\[(WARNING|ERROR) ")


def rc_corners(arguments):
    return {name.split("_")[0]: name for name in (item.split(":")[0] for item in arguments.corners)}


def expected_files(arguments):
    corners = rc_corners(arguments)
    core = ["blr_core.gds", "blr_core.lef", "blr_core.v", "blr_core.pg.v", "blr_core_spares.tsv"]
    core += [f"blr_core_{corner}.lib" for corner in LIBRARIES]
    chip = ["blr_chip.gds", "blr_chip.v", "blr_chip.pg.v"]
    files = [f"blr_core/{name}" for name in core] + [f"blr_chip/{name}" for name in chip]
    for level in ("blr_core", "blr_chip"):
        files += [f"{level}/{level}_{name}.spef" for name in corners.values()]
        files += [f"{level}/{level}_{mode}.sdc" for mode in MODES]
    return files


def libraries(corner, pads=False, srams=False):
    std, io, sram = LIBRARIES[corner]
    paths = [PLATFORM / f"lib/sg13g2_stdcell_{std}.lib"]
    if pads:
        paths.append(PLATFORM / f"lib/sg13g2_io_{io}.lib")
    if srams:
        paths += [SRAM / f"lib/{cell}_{sram}.lib" for cell in SRAM_CELLS]
    return paths


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# TOOL SESSIONS
def session(tool, label, settings, arguments, allowed=None):
    log = arguments.work / f"{label}.log"
    environment = dict(os.environ, **{key: " ".join(str(value) for value in values)
                                      for key, values in settings.items()})
    command = [tool, "-threads", str(arguments.threads), "-no_init", "-no_splash", "-exit", str(STA_SCRIPT)]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=arguments.timeout)
        output = result.stdout + result.stderr
        ran = result.returncode == 0 and "readback done" in output
    except subprocess.TimeoutExpired:
        output, ran = f"{tool} timed out after {arguments.timeout} s", False
    log.write_text(output)
    warnings = [line for line in output.splitlines()
                if WARNING.search(line) and not (allowed and allowed.search(line))]
    figures = {}
    for line in output.splitlines():
        fields = line.split()
        if fields[:1] == ["readback"] and len(fields) > 2:
            figures[fields[1]] = fields[2:]
    return ran, warnings, figures, log


# SDC
# The chip's constraints are written with the block's netlist linked below u_core, because they bound the
# crossings between the functional clocks only where the block's own cells are seen.
def write_sdc(verdicts, arguments):
    core = arguments.handoff / "blr_core"
    for level, netlists in (("blr_core", [core / "blr_core.v"]),
                            ("blr_chip", [core / "blr_core.v", arguments.handoff / "blr_chip/blr_chip.v"])):
        for mode in MODES:
            output = arguments.handoff / level / f"{level}_{mode}.sdc"
            settings = {"STA_LIBS": libraries("slow", pads=level == "blr_chip", srams=True),
                        "STA_NETLISTS": netlists, "STA_TOP": [level],
                        "STA_SDC": [ROOT / f"constraints/{level}_{mode}.sdc"], "SDC_OUT": [output]}
            ran, warnings, _, log = session("sta", f"sdc_{level}_{mode}", settings, arguments)
            verdicts.check(f"{level}_{mode}.sdc", ran and not warnings and output.is_file() and output.stat().st_size,
                           f"{log}: {warnings[0] if warnings else 'no SDC written'}" if not ran or warnings else "")


# MANIFEST
def write_manifest(verdicts, arguments):
    for name in expected_files(arguments):
        path = arguments.handoff / name
        size = path.stat().st_size if path.is_file() else 0
        verdicts.check(name, size > 0, "" if size else "missing or empty")
    lines = ["# Generated by scripts/handoff.py for make handoff: file, bytes, SHA-256"]
    for path in sorted(arguments.handoff.rglob("*")):
        if path.is_file() and path.name != MANIFEST:
            lines.append(f"{path.relative_to(arguments.handoff)}\t{path.stat().st_size}\t{sha256(path)}")
    (arguments.handoff / MANIFEST).write_text("\n".join(lines) + "\n")
    print(f"handoff: {len(lines) - 1} files in {arguments.handoff / MANIFEST}")


# BAD CASE
# A copy of the hand-off with a LEF cut in half and a chip SPEF whose first net has a name that the netlist lacks.
# The other files are links to the real ones.
def write_bad_case(verdicts, arguments):
    bad = arguments.bad
    corner = rc_corners(arguments)["typ"]
    for path in sorted(arguments.handoff.rglob("*")):
        if path.is_file():
            target = bad / path.relative_to(arguments.handoff)
            target.parent.mkdir(parents=True, exist_ok=True)
            target.unlink(missing_ok=True)
            target.symlink_to(path)
    lef = bad / "blr_core/blr_core.lef"
    text = lef.read_text()
    lef.unlink()
    lef.write_text(text[:len(text) // 2])
    cut = len(text) - len(lef.read_text())
    spef = bad / f"blr_chip/blr_chip_{corner}.spef"
    text = spef.read_text()
    spef.unlink()
    net = re.search(r"^\*D_NET (\*\d+) ", text, re.M).group(1)
    renamed, count = re.subn(rf"^\{net} (\S+)$", rf"{net} \1_handoff_bad", text, count=1, flags=re.M)
    spef.write_text(renamed)
    verdicts.check("bad case", count == 1 and cut > 0, f"net {net} renamed in {spef}")


# LAYOUT READS
def verilog_ports(path):
    ports = set()
    for _, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                                 path.read_text(), re.M):
        for name in (name.strip() for name in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports.update(f"{name}[{index}]" for index in range(low, high + 1))
            else:
                ports.add(name)
    return ports


def read_layout(path):
    layout = db.Layout()
    layout.read(str(path))
    return layout


def check_lef(verdicts, arguments):
    path = arguments.handoff / "blr_core/blr_core.lef"
    try:
        layout = read_layout(path)
    except Exception as error:
        verdicts.check("blr_core.lef", False, str(error).splitlines()[0])
        return None
    tops = [cell.name for cell in layout.top_cells()]
    pins = set()
    for index in layout.layer_indexes():
        if layout.get_info(index).name.endswith(".LABEL"):
            pins.update(shape.text_string for shape in layout.top_cell().shapes(index).each() if shape.is_text())
    ports = verilog_ports(arguments.handoff / "blr_core/blr_core.v")
    differ = sorted(pins.symmetric_difference(ports | {"VDD", "VSS"}))
    box = layout.top_cell().dbbox() if tops else None
    verdicts.check("blr_core.lef", tops == ["blr_core"] and not differ,
                   f"macros {tops}, {len(pins)} pins, {len(differ)} differ from the netlist ports {differ[:3]}")
    return box


def check_gds(verdicts, arguments, level, core_box):
    path = arguments.handoff / f"{level}/{level}.gds"
    try:
        layout = read_layout(path)
    except Exception as error:
        return verdicts.check(f"{level}.gds", False, str(error).splitlines()[0])
    tops = [cell.name for cell in layout.top_cells()]
    ghosts = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not EMPTY_CELLS.fullmatch(cell.name)]
    core = layout.cell("blr_core")
    size = (round(core.dbbox().width(), 3), round(core.dbbox().height(), 3)) if core else None
    lef_size = (round(core_box.width(), 3), round(core_box.height(), 3)) if core_box else "unread"
    problems = [f"top cells {tops}"] if tops != [level] else []
    problems += [f"undefined cells {ghosts[:3]}"] if ghosts else []
    problems += [f"empty cells {empty[:3]}"] if empty else []
    problems += [f"blr_core is {size} um against {lef_size} um in the LEF"] if size != lef_size else []
    if level == "blr_chip" and not problems:
        top = layout.cell(level)
        layers = {(info.layer, info.datatype): index for index, info in
                  ((index, layout.get_info(index)) for index in layout.layer_indexes())}
        missing = [layer for layer in [EDGE_SEAL] + METAL_FILL
                   if layer not in layers or layout.begin_shapes(top, layers[layer]).at_end()]
        problems += [f"no shapes on {missing}"] if missing else []
    verdicts.check(f"{level}.gds", not problems,
                   "; ".join(problems) if problems else f"{layout.cells()} cells, blr_core {size[0]} x {size[1]} um")


# TIMING READS
def check_timing(verdicts, arguments, level, corner, mode):
    label = f"{level}_{corner}_{mode}"
    folder = arguments.handoff / level
    spef = folder / f"{level}_{rc_corners(arguments)[corner]}.spef"
    libs = libraries(corner, pads=level == "blr_chip", srams=level == "blr_core")
    if level == "blr_chip":
        libs.append(arguments.handoff / f"blr_core/blr_core_{corner}.lib")
    settings = {"STA_LIBS": libs, "STA_NETLISTS": [folder / f"{level}.v"], "STA_TOP": [level],
                "STA_SDC": [folder / f"{level}_{mode}.sdc"], "STA_SPEF": [spef]}
    ran, warnings, figures, log = session("sta", label, settings, arguments)
    unannotated = figures.get("unannotated", ["none"])
    setup = [float(value) for value in figures.get("setup_slack", [])]
    hold = [float(value) for value in figures.get("hold_slack", [])]
    detail = f"{log}: " + (warnings[0] if warnings else "no result" if not ran else
                           f"unannotated {' '.join(unannotated)}" if unannotated[0] != "0" else "no slack")
    ok = ran and not warnings and unannotated[0] == "0" and setup and hold and max(abs(setup[0]), abs(hold[0])) < 1e6
    verdicts.check(label, ok, f"{spef.name}, setup slack {setup[0]:.3f} ns, hold slack {hold[0]:.3f} ns"
                   if ok else detail)


def check_supply_netlist(verdicts, arguments, level):
    folder = arguments.handoff / level
    lefs = [PLATFORM / "lef/sg13g2_tech.lef", PLATFORM / "lef/sg13g2_stdcell.lef"]
    if level == "blr_core":
        lefs += [SRAM / f"lef/{cell}.lef" for cell in SRAM_CELLS]
    else:
        lefs += [PLATFORM / "lef/sg13g2_io.lef", PLATFORM / "lef/bondpad_70x70.lef",
                 arguments.handoff / "blr_core/blr_core.lef"]
    settings = {"STA_LEFS": lefs, "STA_LIBS": [], "STA_NETLISTS": [folder / f"{level}.pg.v"], "STA_TOP": [level]}
    ran, warnings, figures, log = session("openroad", f"{level}_pg", settings, arguments, allowed=NO_LIBERTY)
    instances = figures.get("instances", ["0", "", "unread"])
    ok = ran and not warnings and int(instances[0]) > 0 and instances[2] == "0"
    verdicts.check(f"{level}.pg.v", ok, f"{instances[0]} instances, {instances[2]} supply pins open"
                   if ran and not warnings else f"{log}: {warnings[0] if warnings else 'no result'}")


def check_manifest(verdicts, arguments):
    listed = {}
    for line in (arguments.handoff / MANIFEST).read_text().splitlines():
        if line and not line.startswith("#"):
            name, size, digest = line.split("\t")
            listed[name] = (int(size), digest)
    problems = [f"{name} not listed" for name in expected_files(arguments) if name not in listed]
    for name, (size, digest) in listed.items():
        path = arguments.handoff / name
        if not path.is_file() or path.stat().st_size != size or sha256(path) != digest:
            problems.append(f"{name} differs")
    verdicts.check("manifest", not problems, "; ".join(problems[:3]) if problems else f"{len(listed)} files")


def check(verdicts, arguments):
    wanted = lambda label: not arguments.only or label in arguments.only
    if wanted("manifest"):
        check_manifest(verdicts, arguments)
    core_box = None
    if any(wanted(label) for label in ("blr_core.lef", "blr_core.gds", "blr_chip.gds")):
        core_box = check_lef(verdicts, arguments)
    for level in ("blr_core", "blr_chip"):
        if wanted(f"{level}.gds"):
            check_gds(verdicts, arguments, level, core_box)
        if wanted(f"{level}.pg.v"):
            check_supply_netlist(verdicts, arguments, level)
        for corner in LIBRARIES:
            for mode in MODES:
                if (mode == "func" or corner == "slow") and wanted(f"{level}_{corner}_{mode}"):
                    check_timing(verdicts, arguments, level, corner, mode)


def main(verdicts):
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("sdc", "manifest", "bad", "check"))
    parser.add_argument("handoff", type=Path)
    parser.add_argument("--corners", nargs="+", required=True, help="extraction corners as name:factor")
    parser.add_argument("--bad", type=Path, help="folder of the bad case")
    parser.add_argument("--only", nargs="+", help="checks to run, by label")
    parser.add_argument("--work", type=Path, default=ROOT / "build/handoff_work")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    arguments.handoff = arguments.handoff.absolute()
    arguments.work = arguments.work.absolute()
    arguments.work.mkdir(parents=True, exist_ok=True)
    {"sdc": write_sdc, "manifest": write_manifest, "bad": write_bad_case, "check": check}[arguments.step](
        verdicts, arguments)
    return verdicts.finish()


if __name__ == "__main__":
    sys.exit(guarded(main, "handoff"))

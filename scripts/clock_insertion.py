#!/usr/bin/env python3
import argparse
import os
import statistics
import subprocess
import sys
from pathlib import Path

from scan_shift import ROOT, guarded

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}

# The budget binds the functional core clock. Shift puts every register on tcon_clk through the
# clock muxes, and its figures are reported without a limit.
MODES = {"func": "core_clk", "shift": "scan_clk"}


def spef_for(pattern, corner):
    return pattern.replace("{corner}", CORNERS[corner]) if pattern else None


def run_session(tool, environment, timeout):
    try:
        result = subprocess.run([tool, "-threads", "3", "-no_init", "-no_splash", "-exit",
                                 str(ROOT / "scripts/clock_insertion.tcl")],
                                env=environment, capture_output=True, text=True, timeout=timeout)
        output = result.stdout + result.stderr
        return result.returncode == 0 and "insertion done" in output, output
    except subprocess.TimeoutExpired:
        return False, f"{tool} timed out after {timeout} s"


def main(verdicts):
    parser = argparse.ArgumentParser()
    design = parser.add_mutually_exclusive_group(required=True)
    design.add_argument("--odb", type=Path, help="block database with a clock tree")
    design.add_argument("--chip-odb", type=Path, help="flat chip database")
    design.add_argument("--chip-netlist", type=Path, help="chip netlist, with --core-netlist unless it holds blr_core")
    parser.add_argument("--core-netlist", type=Path)
    parser.add_argument("--spef", help="SPEF of the block or of the flat chip; {corner} stands for the corner name")
    parser.add_argument("--chip-spef", help="SPEF of the chip level around u_core; {corner} as above")
    parser.add_argument("--core-spef", help="SPEF of the block, read under u_core; {corner} as above")
    parser.add_argument("--budget", type=float, required=True, help="longest insertion delay in ns")
    parser.add_argument("--work", type=Path, default=ROOT / "build/verify/insertion")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    work = arguments.work.absolute()
    work.mkdir(parents=True, exist_ok=True)

    # DESIGN
    # The sessions take their design from these variables alone. A make command line exports its own
    # settings, INSERTION_ODB among them, so any that come from outside are dropped.
    environment = {name: value for name, value in os.environ.items() if not name.startswith("INSERTION_")}
    inputs = []
    if arguments.odb:
        level = "block"
        environment.update(INSERTION_ODB=str(arguments.odb.absolute()))
        inputs.append(arguments.odb)
        spef_patterns = [(".", arguments.spef)]
        if not arguments.spef:
            beside = arguments.odb.with_suffix(".spef")
            if beside.is_file():
                spef_patterns = [(".", str(beside))]
    else:
        level = "chip"
        if arguments.chip_odb:
            environment.update(INSERTION_ODB=str(arguments.chip_odb.absolute()))
            inputs.append(arguments.chip_odb)
            spef_patterns = [(".", arguments.spef)]
        else:
            netlists = [arguments.chip_netlist] + ([arguments.core_netlist] if arguments.core_netlist else [])
            environment.update(INSERTION_NETLISTS=" ".join(str(path.absolute()) for path in netlists),
                               INSERTION_TOP="blr_chip")
            inputs.extend(netlists)
            spef_patterns = [(".", arguments.chip_spef or arguments.spef), ("u_core", arguments.core_spef)]
    spef_patterns = [(path, pattern) for path, pattern in spef_patterns if pattern]
    for corner in CORNERS:
        inputs.extend(Path(spef_for(pattern, corner)) for _, pattern in spef_patterns)
    missing = [str(path) for path in inputs if not path.is_file()]
    if not verdicts.check("inputs", not missing, f"{level}: " + (f"missing {' '.join(missing)}" if missing
                                                                  else " ".join(dict.fromkeys(map(str, inputs))))):
        return verdicts.finish()

    # SESSIONS
    # One session for each mode and corner, so that no corner's delays leak into the other's.
    # Netlists are read by OpenSTA alone, since OpenROAD wants a technology first.
    tool = "openroad" if "INSERTION_ODB" in environment else "sta"
    constraints = "core" if level == "block" else "chip"
    results = {}
    for mode, clock in MODES.items():
        for corner in CORNERS:
            table = work / f"{level}_{mode}_{corner}.txt"
            log = work / f"{level}_{mode}_{corner}.log"
            if table.exists():
                table.unlink()
            session = dict(environment, INSERTION_CORNER=corner, INSERTION_TABLE=str(table), INSERTION_CLOCK=clock,
                           INSERTION_SDC=str(ROOT / f"constraints/blr_{constraints}_{mode}.sdc"))
            if spef_patterns:
                session["INSERTION_SPEF"] = " ".join(f"{path} {spef_for(pattern, corner)}"
                                                     for path, pattern in spef_patterns)
            ran, output = run_session(tool, session, arguments.timeout)
            log.write_text(output)
            parasitics = next((line.split(None, 2)[2] for line in output.splitlines()
                               if line.startswith("insertion parasitics")), "unknown")
            untimed = next((int(line.split()[2]) for line in output.splitlines()
                            if line.startswith("insertion untimed_pins")), None)
            pins = []
            if ran:
                for line in table.read_text().splitlines():
                    name, kind, cell, edge, late, early = line.split()
                    pins.append((name, kind, cell, edge, float(late), float(early)))
            if verdicts.check("session", ran and bool(pins) and untimed == 0,
                              f"{mode} {corner}: {len(pins)} clock pins of {clock}, {untimed} without an arrival, "
                              f"parasitics {parasitics}, log in {log}"):
                results[(mode, corner)] = pins

    # FIGURES
    rows = []
    for (mode, corner), pins in results.items():
        late = [pin[4] for pin in pins]
        worst = max(pins, key=lambda pin: pin[4])
        srams = sorted((pin for pin in pins if pin[1] == "sram"), key=lambda pin: pin[0])
        print(f"clock_insertion: {mode} {corner}: {len(pins) - len(srams)} registers and {len(srams)} SRAMs "
              f"on {MODES[mode]}")
        if mode == "func":
            for pin in srams:
                print(f"clock_insertion: {mode} {corner}:   {pin[0]:34s} late {pin[4]:6.3f}  early {pin[5]:6.3f}")
        for pin in sorted(pins, key=lambda pin: -pin[4])[:5]:
            print(f"clock_insertion: {mode} {corner}:   latest {pin[0]} {pin[4]:.3f}")
        falling = sum(1 for pin in pins if pin[3] == "fall")
        if falling:
            print(f"clock_insertion: {mode} {corner}:   {falling} pins are clocked on the falling edge")
        rows.append((mode, corner, len(pins), max(late), statistics.mean(late), min(late),
                     max(late) - min(late), min(pin[5] for pin in pins)))
        if mode == "func":
            verdicts.check("budget", max(late) <= arguments.budget,
                           f"{corner}: latest {max(late):.3f} ns at {worst[0]} against {arguments.budget:.2f} ns")

    # TABLE
    if rows:
        print(f"clock_insertion: {level} insertion delay from port tcon_clk in ns, late arrivals with the 5% derate,"
              f" and the earliest early arrival")
        print(f"clock_insertion: {'mode':5s} {'corner':6s} {'pins':>5s} {'worst':>6s} {'mean':>6s} {'least':>6s} "
              f"{'spread':>6s} {'early':>6s} {'budget':>6s}")
        for mode, corner, count, worst, mean, least, spread, early in rows:
            budget = f"{arguments.budget:.2f}" if mode == "func" else "-"
            print(f"clock_insertion: {mode:5s} {corner:6s} {count:5d} {worst:6.3f} {mean:6.3f} {least:6.3f} "
                  f"{spread:6.3f} {early:6.3f} {budget:>6s}")
    return verdicts.finish()


if __name__ == "__main__":
    sys.exit(guarded(main, "clock_insertion"))

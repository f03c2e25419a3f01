#!/usr/bin/env python3
import argparse
import json
import subprocess
import sys
import time
from pathlib import Path

from scan_shift import RESULTS, ROOT, SRAM_MODELS, delayed_cell_models, guarded


def main(verdicts):
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, default=RESULTS / "1_2_yosys.v")
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL of the design file instead of a netlist")
    parser.add_argument("--cycles", type=int, default=600)
    parser.add_argument("--work", type=Path, default=ROOT / "build/verify/xcheck")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()
    work = arguments.work.absolute()
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # SOURCES
    if arguments.rtl:
        design = json.loads((ROOT / "designs/blr_core.json").read_text())
        sources = [ROOT / name for name in design["files"]]
        label = "RTL"
    else:
        sources = [arguments.netlist.absolute()]
        label = str(sources[0])
    missing = [str(source) for source in sources if not source.is_file()]
    if not verdicts.check("sources", not missing, label + (f", missing {' '.join(missing)}" if missing else "")):
        return verdicts.finish()

    # COMPILE
    # The kit's four-state models with a clock-to-Q delay, so that every register starts unknown and
    # no register behind a clock gate or mux races the one before it.
    models, _ = delayed_cell_models(work)
    binary = work / "reset_xcheck.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(binary), "-s", "reset_xcheck_tb",
               str(models), *map(str, SRAM_MODELS), *map(str, sources),
               str(ROOT / "tests/xcheck/reset_xcheck_tb.sv")]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
        log = result.stdout + result.stderr
        compiled = result.returncode == 0
    except subprocess.TimeoutExpired:
        log, compiled = "iverilog timed out", False
    (work / "compile.log").write_text(log)
    errors = [line for line in log.splitlines() if "error" in line or "assert" in line]
    if not verdicts.check("compile", compiled, (errors[0] + ", " if errors else "") + f"log in {work / 'compile.log'}"):
        return verdicts.finish()

    # SIMULATION
    try:
        result = subprocess.run(["vvp", "-n", str(binary), f"+cycles={arguments.cycles}"],
                                capture_output=True, text=True, timeout=arguments.timeout, cwd=work)
        output = result.stdout
        (work / "simulation.log").write_text(result.stdout + result.stderr)
    except subprocess.TimeoutExpired:
        verdicts.check("simulation", False, f"timed out after {arguments.timeout} s")
        return verdicts.finish()
    ports = []
    strobes = 0
    before_reset = None
    for line in output.splitlines():
        fields = line.split()
        if fields[:2] == ["xcheck", "port"] and len(fields) == 5:
            ports.append((fields[2], int(fields[3]), float(fields[4])))
        elif fields[:2] == ["xcheck", "strobes"]:
            strobes = int(fields[2])
        elif fields[:2] == ["xcheck", "before_reset"]:
            before_reset = fields[2] == "1"
    finished = "reset_xcheck_tb: done" in output and len(ports) == 23 and strobes > 0
    if not verdicts.check("simulation", finished,
                          f"{arguments.cycles} core cycles after reset, {strobes} strobes of every output, "
                          f"{time.time() - started:.0f} s"):
        return verdicts.finish()

    # OUTPUTS
    # An output that is already known before reset would mean that the registers did not start unknown.
    verdicts.check("unknown_start", before_reset, "lum_valid or lum_data unknown before rst_n falls")
    for name, count, first in ports:
        detail = f"{name} known at every strobe from 2 ns after rst_n falls"
        if count:
            detail = f"{name} unknown at {count} of {strobes} strobes, first at {first:.1f} ns"
        verdicts.check("output", count == 0, detail)
    return verdicts.finish()


if __name__ == "__main__":
    sys.exit(guarded(main, "reset_xcheck"))

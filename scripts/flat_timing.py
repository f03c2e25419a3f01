#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import subprocess
import sys
from pathlib import Path

from scan_shift import ROOT, guarded

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift")
LEAST_LAG = 0.5

# Port budgets at the pads as the chip constraints set them: (mode, direction, largest, least) in ns
BUDGETS = {
    "line_frame": ("func", "in", 4.5, 0.0),
    "zone": ("func", "in", 10.0, 0.0),
    "spi_in": ("func", "in", 20.0, 0.0),
    "spi_out": ("func", "out", 20.0, 0.0),
    "luminance": ("func", "out", 4.0, -0.5),
    "scan_in": ("shift", "in", 10.0, 0.0),
    "scan_out": ("shift", "out", 10.0, 0.0),
}
PORTS = {
    "line_frame": "tcon_line_start, tcon_frame_start",
    "zone": "zone_valid, zone_data",
    "spi_in": "spi_cs_n, spi_mosi",
    "spi_out": "spi_miso",
    "luminance": "lum_valid, lum_data against lum_clk",
    "scan_in": "zone_data and the other inputs",
    "scan_out": "lum_data, lum_valid",
}


def session(arguments, netlists, spefs, corner, mode, work):
    environment = dict(os.environ, FLAT_CORNER=corner, FLAT_MODE=mode,
                       FLAT_NETLISTS=" ".join(str(path) for path in netlists),
                       FLAT_SDC=str(ROOT / f"constraints/blr_chip_{mode}.sdc"))
    if spefs:
        environment["FLAT_SPEF"] = " ".join(f"{path} {spef}" for path, spef in spefs)
    log = work / f"{mode}_{corner}.log"
    try:
        result = subprocess.run(["sta", "-threads", "3", "-no_init", "-no_splash", "-exit",
                                 str(ROOT / "scripts/flat_timing.tcl")],
                                env=environment, capture_output=True, text=True, timeout=arguments.timeout)
        output = result.stdout + result.stderr
        ran = result.returncode == 0 and "flat done" in output
    except subprocess.TimeoutExpired:
        output, ran = f"sta timed out after {arguments.timeout} s", False
    log.write_text(output)
    figures = {"slack": {}, "port": {}, "window": {}, "lag": {"least": {}, "most": {}}, "log": log, "output": output,
               "unannotated": None}
    for line in output.splitlines():
        fields = line.split()
        if fields[:2] == ["flat", "slack"]:
            figures["slack"][fields[2]] = (float(fields[3]), int(fields[4]))
        elif fields[:2] == ["flat", "port"]:
            figures["port"][(fields[2], fields[3])] = None if fields[4] == "none" else float(fields[4])
        elif fields[:2] == ["flat", "window"]:
            figures["window"][(fields[2], fields[3])] = {
                "clock": fields[4], "edge": fields[5], "data_pin": fields[6], "data_arrival": float(fields[7]),
                "clock_pin": fields[8], "clock_arrival": float(fields[9])}
        elif fields[:2] == ["flat", "lag"]:
            figures["lag"][fields[2]][fields[3]] = float(fields[4])
        elif fields[:2] == ["flat", "spef_files"]:
            figures["spef_files"] = int(fields[2])
        elif fields[:2] == ["flat", "unannotated"]:
            figures["unannotated"] = (int(fields[2]), fields[3] if len(fields) > 3 else "")
    return ran, figures


# Setup and hold at the chip pins for the worst path of a port group. An input's figures are the setup and hold
# times that the chip needs, an output's those that its data leaves to the board, all against the capture edge.
def pin_times(direction, check, slack, window):
    data, clock = window["data_arrival"], window["clock_arrival"]
    if direction == "in":
        return clock - (data + slack) if check == "setup" else (data - slack) - clock
    return clock - data if check == "setup" else data - clock


# Digest of the design content of the netlists and parasitics. A SPEF's *DATE line holds the time of its
# extraction and is left out, and so are the files' paths, so that a rebuild of one commit gives one digest.
def content_digest(paths):
    digest = hashlib.sha256()
    for path in paths:
        with open(path, "rb") as stream:
            for line in stream:
                if not line.startswith(b"*DATE "):
                    digest.update(line)
    return digest.hexdigest()


def write_board_figures(path, inputs, results, verdicts):
    inputs = list(dict.fromkeys(input_path.absolute() for input_path in inputs))
    groups = {}
    for group, (mode, direction, largest, least) in BUDGETS.items():
        corners = {}
        for corner in CORNERS:
            figures = results.get((mode, corner))
            if not figures:
                continue
            checks = {}
            for check in ("setup", "hold"):
                slack = figures["port"].get((group, check))
                window = figures["window"].get((group, check))
                if slack is None or window is None:
                    continue
                pin_time = round(pin_times(direction, check, slack, window), 4)
                checks[check] = dict(window, slack=slack, pin_time=pin_time)
            corners[corner] = checks
        groups[group] = {"mode": mode, "direction": direction, "budget": [least, largest], "corners": corners}
    lag = {}
    for corner in CORNERS:
        figures = results.get(("func", corner))
        if figures and figures["lag"]["least"] and figures["lag"]["most"]:
            least = min(figures["lag"]["least"], key=figures["lag"]["least"].get)
            most = max(figures["lag"]["most"], key=figures["lag"]["most"].get)
            lag[corner] = {"least": figures["lag"]["least"][least], "least_pin": least,
                           "most": figures["lag"]["most"][most], "most_pin": most}
    board = {"inputs": [str(input_path) for input_path in inputs], "content_sha256": content_digest(inputs),
             "corners": list(CORNERS), "passed": verdicts.passed, "failed": verdicts.failed,
             "groups": groups, "lag": lag}
    path.write_text(json.dumps(board, indent=1) + "\n")


def main(verdicts):
    parser = argparse.ArgumentParser()
    parser.add_argument("--chip-netlist", type=Path, required=True)
    parser.add_argument("--core-netlist", type=Path, help="not needed when the chip netlist holds blr_core")
    parser.add_argument("--chip-spef", help="SPEF of the chip level; {corner} stands for the corner name")
    parser.add_argument("--core-spef", help="SPEF of the block, read under u_core; {corner} as above")
    parser.add_argument("--work", type=Path, default=ROOT / "build/verify/flat")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    work = arguments.work.absolute()
    work.mkdir(parents=True, exist_ok=True)
    (work / "board_timing.json").unlink(missing_ok=True)

    # INPUTS
    netlists = [arguments.chip_netlist] + ([arguments.core_netlist] if arguments.core_netlist else [])
    patterns = [(".", arguments.chip_spef), ("u_core", arguments.core_spef)]
    patterns = [(path, pattern) for path, pattern in patterns if pattern]
    spefs = {corner: [(path, Path(pattern.replace("{corner}", name))) for path, pattern in patterns]
             for corner, name in CORNERS.items()}
    inputs = netlists + [spef for corner in CORNERS for _, spef in spefs[corner]]
    missing = [str(path) for path in inputs if not path.is_file()]
    verdicts.check("inputs", not missing,
                   f"missing {' '.join(missing)}" if missing else " ".join(dict.fromkeys(str(path) for path in inputs)))
    if missing:
        return verdicts.finish()
    netlists = [path.absolute() for path in netlists]

    # SESSIONS
    # One OpenSTA session for each corner and mode, as sign-off times them.
    results = {}
    for mode in MODES:
        for corner in CORNERS:
            ran, figures = session(arguments, netlists, [(path, spef.absolute()) for path, spef in spefs[corner]],
                                   corner, mode, work)
            errors = [line for line in figures["output"].splitlines() if line.startswith("Error")]
            if not verdicts.check("session", ran, f"{mode} {corner}: log in {figures['log']}"
                                  + (f", {errors[0]}" if errors else "")):
                continue
            results[(mode, corner)] = figures

    # PARASITICS
    for (mode, corner), figures in results.items():
        if mode != "func":
            continue
        count = figures.get("spef_files", 0)
        unannotated = figures["unannotated"]
        detail = f"{corner}: {count} SPEF files read, "
        if unannotated is None:
            detail += "wires not annotated"
        else:
            detail += f"{unannotated[0]} drivers with loads unannotated"
            if unannotated[0]:
                detail += f", first {unannotated[1]}"
        verdicts.check("parasitics", count == 2 and unannotated is not None and unannotated[0] == 0, detail)

    # SLACK
    for (mode, corner), figures in results.items():
        for check in ("setup", "hold"):
            slack, failing = figures["slack"].get(check, (None, None))
            verdicts.check("slack", slack is not None and slack >= 0,
                           f"{mode} {corner} {check}: worst {slack} ns, {failing} failing endpoints")

    # PORT BUDGETS
    for group, (mode, direction, _, _) in BUDGETS.items():
        for corner in CORNERS:
            figures = results.get((mode, corner))
            if not figures:
                continue
            for check in ("setup", "hold"):
                slack = figures["port"].get((group, check))
                verdicts.check("port", slack is not None and slack >= 0,
                               f"{group} {mode} {corner} {check}: " +
                               ("no path" if slack is None else f"slack {slack:.3f} ns"))

    # LUMINANCE LAG
    for corner in CORNERS:
        figures = results.get(("func", corner))
        if not figures:
            continue
        least = figures["lag"]["least"]
        if not verdicts.check("lag", len(least) == 21,
                              f"{corner}: {len(least)} of 21 luminance pins timed against lum_clk"):
            continue
        pin = min(least, key=least.get)
        verdicts.check("lag", least[pin] >= LEAST_LAG,
                       f"{corner}: data trails lum_clk by {least[pin]:.3f} ns at least ({pin}), "
                       f"{LEAST_LAG} ns needed")

    # BOARD TIMING SHEET
    # The accepted range is the span of input or output delay, in the constraints' sense, over which
    # the pads still meet setup and hold.
    print("flat_timing: board timing sheet, ns at the chip pins, clocks propagated")
    print(f"flat_timing: {'interface':11s} {'ports':36s} {'mode':5s} {'corner':6s} {'budget':>13s} "
          f"{'setup':>7s} {'hold':>7s} {'delay accepted':>16s}")
    for group, (mode, direction, largest, least) in BUDGETS.items():
        for corner in CORNERS:
            figures = results.get((mode, corner))
            if not figures:
                continue
            setup = figures["port"].get((group, "setup"))
            hold = figures["port"].get((group, "hold"))
            accepted = "-"
            if setup is not None and hold is not None:
                accepted = f"{least - hold:7.3f}..{largest + setup:.3f}"
            budget = f"{least:.1f}..{largest:.1f} {direction}"
            print(f"flat_timing: {group:11s} {PORTS[group]:36s} {mode:5s} {corner:6s} {budget:>13s} "
                  f"{'-' if setup is None else f'{setup:.3f}':>7s} {'-' if hold is None else f'{hold:.3f}':>7s} "
                  f"{accepted:>16s}")
    for corner in CORNERS:
        figures = results.get(("func", corner))
        if figures and figures["lag"]["least"] and figures["lag"]["most"]:
            least = min(figures["lag"]["least"].values())
            most = max(figures["lag"]["most"].values())
            print(f"flat_timing: lum_data and lum_valid after lum_clk at the pins, {corner}: "
                  f"{least:.3f} (early data, late clock) to {most:.3f} (late data, early clock)")

    # BOARD FIGURES
    # Read by the board timing sheet's generator, with the verdict so far and a digest of the inputs.
    write_board_figures(work / "board_timing.json", inputs, results, verdicts)
    return verdicts.finish()


if __name__ == "__main__":
    sys.exit(guarded(main, "flat_timing"))

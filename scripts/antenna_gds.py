#!/usr/bin/env python3
"""Antenna check on a GDS, with the metal and gates inside the macros.

check_antennas reads the LEF views, which give an SRAM input only the gate area at its pin and a pad's input
no gate at all, and the kit's antenna deck counts a driver's or a diode's diffusion even where only a higher
metal joins it to the gate. This check runs a copy of the kit's antenna deck, written at run time into the
build folder, in which a diffusion counts for a layer only where the layers up to it already join it to the
gate, as the wafer stands when that layer is etched. Every marker that the copy writes is a miss.

  antenna_gds.py deck OUT                       write the copy of the kit's deck
  antenna_gds.py self-test --deck D --work W    the copy fails two small layouts and passes a third
  antenna_gds.py check --deck D --gds G --top T --report R
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

from scan_shift import guarded

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
KIT_DECKS = PDK_ROOT / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
# The last rule of the deck, whose category closes a finished run
LAST_RULE = "Ant.i"


# DECK
# The three changes to the kit's deck: no net is taken as protected as a whole; each layer's metal and via area
# counts only where no diffusion above 0.16 um2 is joined to the gate by the layers up to that one; and the
# rule files are read from the kit. Each must match exactly once, or the copy would be the kit's own check.
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]


def write_deck(out):
    text = (KIT_DECKS / "antenna.drc").read_text()
    for old, new in EDITS:
        count = text.count(old)
        if count != 1:
            raise RuntimeError(f"the kit's antenna deck has {count} copies of '{old}', expected 1")
        text = text.replace(old, new)
    text, count = re.subn(r"^ *script_dir = .*$", f"  script_dir = '{KIT_DECKS}'", text, flags=re.M)
    if count != 1:
        raise RuntimeError(f"the kit's antenna deck sets script_dir {count} times, expected once")
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)


# RUN AND REPORT
def run_deck(deck, gds, top, report, threads, timeout):
    report.unlink(missing_ok=True)
    log = report.with_suffix(".log")
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0:
        raise RuntimeError(f"klayout exited with {result.returncode}, see {log}")
    return read_report(report)


def read_report(report):
    root = ElementTree.parse(report).getroot()
    categories = {node.findtext("name") for node in root.iter("category")}
    missing = [name for name in [f"Ant.b_{metal}" for metal in METALS] + [LAST_RULE] if name not in categories]
    if missing:
        raise RuntimeError(f"{report} has no category {', '.join(missing)}: the deck did not finish")
    items = []
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        values = {}
        box = None
        for value in item.iter("value"):
            text = value.text or ""
            number = re.match(r"\[#(\w+)\] float: ([-0-9.eE+]+)$", text)
            if number:
                values[number.group(1)] = float(number.group(2))
            elif box is None:
                points = [float(v) for v in re.findall(r"-?[0-9.]+", text.split(":", 1)[-1])]
                if points:
                    xs, ys = points[0::2], points[1::2]
                    box = (min(xs), min(ys), max(xs), max(ys))
        items.append((category, box, values))
    return items


# The cumulative figure that each metal rule judges
SUMS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
        "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


def describe(item):
    category, box, values = item
    where = f"at ({box[0]:.2f}, {box[1]:.2f})" if box else "at an unread location"
    key = SUMS.get(category.split("_", 1)[-1]) if category.startswith("Ant.b_") else None
    ratio = f", ratio {values[key]:.1f}" if key in values else ""
    return f"{category} {where}{ratio}"


# SELF-TEST LAYOUTS
# A transistor whose gate (0.5 um2) is joined through Metal1 to Metal3 to a Metal3 plate of 200 um2, a ratio
# of 400: alone ("bare"), with an n+ diode joined by Metal1 ("diode_m1"), and with the same diode joined only
# by a Metal4 strap ("diode_m4"), which the kit's deck takes as protected and the copy must not.
LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Metal2": (10, 0),
          "Via1": (19, 0), "Via2": (29, 0), "Metal3": (30, 0), "Via3": (49, 0), "Metal4": (50, 0)}


def write_case(path, case):
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")

    def box(layer, x1, y1, x2, y2):
        index = layout.layer(*LAYERS[layer])
        top.shapes(index).insert(db.Box(round(x1 * 1000), round(y1 * 1000), round(x2 * 1000), round(y2 * 1000)))

    box("Activ", 0, 0, 3, 1)
    box("GatPoly", 1, -0.5, 1.5, 3)
    box("Cont", 1.17, 2.5, 1.33, 2.66)
    box("Metal1", 0.9, 2.3, 1.6, 2.9)
    for via, metal in (("Via1", "Metal2"), ("Via2", "Metal3")):
        box(via, 1.15, 2.5, 1.35, 2.7)
        box(metal, 0.9, 2.3, 1.6, 2.9)
    box("Metal3", 1.0, 3.0, 101.0, 5.0)
    box("Metal3", 1.0, 2.3, 1.6, 3.0)
    if case != "bare":
        box("Activ", 10, 10, 12, 12)
        box("Cont", 10.9, 10.9, 11.06, 11.06)
        box("Metal1", 10.5, 10.5, 11.5, 11.5)
    if case == "diode_m1":
        box("Metal1", 0.9, 2.3, 11.5, 2.9)
        box("Metal1", 10.9, 2.3, 11.5, 11.5)
    if case == "diode_m4":
        for via, metal in (("Via1", "Metal2"), ("Via2", "Metal3"), ("Via3", "Metal4")):
            box(via, 10.9, 10.9, 11.1, 11.1)
            box(metal, 10.5, 10.5, 11.5, 11.5)
        box("Via3", 50.9, 3.9, 51.1, 4.1)
        box("Metal4", 50.5, 3.5, 51.5, 11.5)
        box("Metal4", 10.5, 10.5, 51.5, 11.5)
    layout.write(str(path))


SELF_TEST = {"bare": True, "diode_m1": False, "diode_m4": True}


def self_test(verdicts, args):
    args.work.mkdir(parents=True, exist_ok=True)
    for case, must_fail in SELF_TEST.items():
        gds = args.work / f"{case}.gds"
        write_case(gds, case)
        items = run_deck(args.deck, gds, "TOP", args.work / f"{case}.lyrdb", 1, 600)
        metal3 = [item for item in items if item[0] == "Ant.b_Metal3"]
        if must_fail:
            verdicts.check(f"self-test {case}", len(metal3) == 1 and len(items) >= 1,
                           f"{len(items)} markers, {len(metal3)} on Metal3: "
                           + "; ".join(describe(item) for item in items[:3]))
        else:
            verdicts.check(f"self-test {case}", len(items) == 0,
                           f"{len(items)} markers: " + "; ".join(describe(item) for item in items[:3]))
    return verdicts.finish()


def check(verdicts, args):
    if not args.gds.is_file():
        raise RuntimeError(f"no GDS at {args.gds}")
    items = run_deck(args.deck, args.gds, args.top, args.report, args.threads, args.timeout)
    for item in items:
        verdicts.check("marker", False, describe(item))
    verdicts.check(f"{args.top}", len(items) == 0, f"{len(items)} markers in {args.report.name}")
    return verdicts.finish()


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    deck = commands.add_parser("deck")
    deck.add_argument("out", type=Path)
    test = commands.add_parser("self-test")
    test.add_argument("--deck", type=Path, required=True)
    test.add_argument("--work", type=Path, required=True)
    run = commands.add_parser("check")
    run.add_argument("--deck", type=Path, required=True)
    run.add_argument("--gds", type=Path, required=True)
    run.add_argument("--top", required=True)
    run.add_argument("--report", type=Path, required=True)
    run.add_argument("--threads", type=int, default=8)
    run.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()
    if args.command == "deck":
        return guarded(lambda verdicts: (write_deck(args.out), verdicts.check("deck", True, str(args.out)),
                                         verdicts.finish())[-1], "antenna_deck")
    if args.command == "self-test":
        return guarded(lambda verdicts: self_test(verdicts, args), "antenna_self_test")
    return guarded(lambda verdicts: check(verdicts, args), "antenna_gds")


if __name__ == "__main__":
    sys.exit(main())

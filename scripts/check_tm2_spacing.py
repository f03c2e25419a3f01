#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

# TM2.bR OF THE IHP SG13G2 LAYOUT RULES
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0

TOPMETAL2 = (134, 0)
TOPMETAL2_FILL = (134, 22)


def summary(passed, failed):
    print(f"check_tm2_spacing: {passed} passed, {failed} failed")


def draw_cases(path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_cases")
    metal = layout.layer(*TOPMETAL2)

    def line(x, y, width, length):
        top.shapes(metal).insert(db.DBox(x, y, x + length, y + width))

    # bad: 10 um lines 4 um apart over 100 um
    line(0, 0, 10, 100)
    line(0, 14, 10, 100)

    # good: 10 um lines 6 um apart over 100 um
    line(200, 0, 10, 100)
    line(200, 16, 10, 100)

    # good: 10 um lines 4 um apart over 40 um only
    line(400, 0, 10, 40)
    line(400, 14, 10, 40)

    # good: 4 um lines 3 um apart over 100 um
    line(600, 0, 4, 100)
    line(600, 7, 4, 100)

    # bad: a 3 um line 4.5 um beside a 20 um strap over 60 um
    line(800, 0, 20, 200)
    line(850, 24.5, 3, 60)

    layout.write(path)
    print(f"wrote {path}: 2 bad and 3 good cases")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", help="cell to check, by default the single top cell")
    parser.add_argument("--draw", action="store_true", help="write the test cases to GDS and stop")
    parser.add_argument("--none", action="store_true", help="fail on any TopMetal2 shape, for the block")
    args = parser.parse_args()

    if args.draw:
        draw_cases(args.gds)
        return 0

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"error: cannot read {args.gds}: {error}")
        summary(0, 1)
        return 1

    if args.top:
        top = layout.cell(args.top)
    elif len(layout.top_cells()) == 1:
        top = layout.top_cell()
    else:
        top = None
    if top is None:
        print("error: no single top cell, name one with --top")
        summary(0, 1)
        return 1

    dbu = layout.dbu
    metal = db.Region()
    for layer, datatype in (TOPMETAL2, TOPMETAL2_FILL):
        index = layout.find_layer(layer, datatype)
        if index is not None:
            metal.insert(top.begin_shapes_rec(index))
    metal.merge()

    # The block's grid ends on TopMetal1, and the chip's TopMetal2 straps cross it.
    if args.none:
        if metal.is_empty():
            print(f"{args.gds}: cell {top.name}, no TopMetal2 shape, as the block's plan requires")
            summary(1, 0)
            return 0
        for box in list(metal.each())[:20]:
            box = box.bbox()
            print(f"violation: TopMetal2 shape in the block at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) "
                  f"to ({box.right * dbu:.3f}, {box.top * dbu:.3f})")
        print(f"{args.gds}: cell {top.name}, {metal.count()} TopMetal2 shapes where none may be")
        summary(0, metal.count())
        return 1

    # Opening by half the width keeps only the parts wider than 5 um, one
    # database unit beyond so that exactly 5 um counts as narrow.
    half = int(round(WIDE_UM / 2 / dbu)) + 1
    wide = metal.sized(-half).sized(half)

    space = int(round(SPACE_UM / dbu))
    run = int(round(RUN_UM / dbu)) + 1
    # Unshielded, because each wide line is also in the metal layer and would
    # otherwise hide its own neighbours. The pairs come twice, once from each side.
    pairs = metal.separation_check(wide, space, False, db.Metrics.Euclidian, None, run, None, False)
    unique = {}
    for pair in pairs.each():
        unique.setdefault(pair.bbox(), pair)

    print(f"{args.gds}: cell {top.name}, {metal.count()} TopMetal2 shapes, {wide.count()} wider than {WIDE_UM} um")

    markers = db.Region()
    for box, pair in sorted(unique.items(), key=lambda item: (item[0].left, item[0].bottom)):
        run_um = min(pair.first.length(), pair.second.length()) * dbu
        print(f"violation: {pair.distance() * dbu:.3f} um apart along {run_um:.1f} um "
              f"at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})")
        markers.insert(box.enlarged(1, 1))

    failed = wide.interacting(markers).count()
    if markers.is_empty():
        summary(wide.count(), 0)
        return 0
    summary(wide.count() - failed, max(failed, 1))
    return 1

if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# BOARD AND PACKAGE
LOAD_PF = 10.0
LEAD_NH = 2.0  # bond wire and QFN lead of one supply pad, upper end of 1 to 2 nH
LEAD_OHM = 0.1  # bond wire and lead, used only to split the current among the pads
BOUND_V = 0.33  # 10 % of the 3.3 V I/O supply

# EDGES OF sg13g2_IOPadOut16mA INTO 10 pF
# 10 to 90 % transition in ns from the kit's I/O Liberty, interpolated between its
# 9 pF and 12 pF columns.
CORNERS = {
    "typ 3.3 V": {"volts": 3.3, "rise_ns": 2.446, "fall_ns": 2.264},
    "fast 3.6 V": {"volts": 3.6, "rise_ns": 1.730, "fall_ns": 1.614},
}

# I/O SUPPLY RAILS
# Bands in um from the outer side of the pad cell, the same in every pad cell and in
# Filler1000, Filler2000 and Filler4000. Sheet resistances are the kit's maximum
# (the tech LEF's values, the upper limits of the process specification).
SHEET_OHM = {"Metal3": 0.103, "Metal4": 0.103, "Metal5": 0.103, "TopMetal1": 0.021, "TopMetal2": 0.0145}
LOWER_LAYERS = ("Metal3", "Metal4", "Metal5", "TopMetal1")
RAIL_BANDS = {
    "IOVDD": {"lower": [(66.0, 91.5), (93.5, 119.0)],
              "TopMetal2": [(67.5, 90.0), (95.0, 117.5)]},
    "IOVSS": {"lower": [(7.0, 32.5), (34.5, 60.0), (126.0, 134.0)],
              "TopMetal2": [(8.5, 31.0), (36.0, 58.5), (127.5, 132.5)]},
}
EDGE_SOURCE = {"IOVDD": "rise_ns", "IOVSS": "fall_ns"}

# PAD RING GEOMETRY
RING_OFFSET = 140.0  # die edge to the outer side of the pads
PAD_DEPTH = 180.0  # also the side of the corner cell
PAD_WIDTH = 80.0
EDGES = ("south", "east", "north", "west")  # counter-clockwise from the south-west corner
OUTPUT_NET = re.compile(r"lum_clk|lum_valid|lum_data\[\d+\]|spi_miso")

# ORIGINAL ARRANGEMENT
# The ring of the first plan, before the I/O supply pads moved among the outputs
# (design review R14): one IOVDD and two IOVSS pads among the 22 luminance outputs,
# the other I/O supply pads on the north and west edges. Nets in order of their
# centre along the edge, on the 95 um pitch from 375 um.
ORIGINAL_DIE = 2180.0
ORIGINAL_RING = {
    "south": "tcon_frame_start tcon_line_start tcon_clk lum_clk lum_valid lum_data[0] lum_data[1] "
             "lum_data[2] lum_data[3] lum_data[4] IOVSS lum_data[5] lum_data[6] lum_data[7] "
             "lum_data[8] lum_data[9]",
    "east": "lum_data[10] lum_data[11] lum_data[12] IOVSS lum_data[13] lum_data[14] lum_data[15] "
            "lum_data[16] IOVDD lum_data[17] lum_data[18] lum_data[19] VDD VSS VDD VSS",
    "north": "IOVSS VDD IOVDD zone_clk zone_valid zone_data[0] zone_data[1] zone_data[2] "
             "zone_data[3] zone_data[4] zone_data[5] zone_data[6] zone_data[7] IOVDD VSS IOVSS",
    "west": "VDD VSS IOVSS scan_en test_mode rst_n IOVDD IOVSS IOVDD spi_miso spi_mosi spi_cs_n "
            "spi_sclk IOVDD IOVSS IOVDD",
}
ORIGINAL_FIRST_CENTRE = 375.0
ORIGINAL_PITCH = 95.0

REPOSITORY = Path(__file__).resolve().parent.parent


def read_ring(path):
    if not path.is_file():
        sys.exit(f"sso_estimate: no pad ring table {path}")
    die = None
    pads = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "die" and len(words) == 2:
            die = float(words[1])
        elif len(words) == 4 and words[0] in EDGES:
            pads.append({"edge": words[0], "centre": float(words[1]), "instance": words[2], "net": words[3]})
        else:
            sys.exit(f"sso_estimate: {path}:{number}: cannot read '{line.strip()}'")
    if die is None:
        sys.exit(f"sso_estimate: {path}: no die size")
    return die, pads


def original_ring():
    pads = []
    for edge, nets in ORIGINAL_RING.items():
        for index, net in enumerate(nets.split()):
            pads.append({"edge": edge, "centre": ORIGINAL_FIRST_CENTRE + index * ORIGINAL_PITCH,
                         "instance": "-", "net": net})
    return ORIGINAL_DIE, pads


def check_ring(die, pads):
    row_start = RING_OFFSET + PAD_DEPTH
    row_end = die - row_start
    for edge in EDGES:
        centres = sorted(pad["centre"] for pad in pads if pad["edge"] == edge)
        if len(set(centres)) != len(centres):
            sys.exit(f"sso_estimate: two pads share a centre on the {edge} edge")
        if centres and (centres[0] - PAD_WIDTH / 2 < row_start or centres[-1] + PAD_WIDTH / 2 > row_end):
            sys.exit(f"sso_estimate: a pad of the {edge} edge leaves the pad row")
    if not any(OUTPUT_NET.fullmatch(pad["net"]) for pad in pads):
        sys.exit("sso_estimate: the ring has no outputs")
    for rail in RAIL_BANDS:
        if not any(pad["net"] == rail for pad in pads):
            sys.exit(f"sso_estimate: the ring has no {rail} pad")


def rail_resistance(rail):
    # Every band runs round the corner cell as an L of 2 (180 - centre) um. The
    # cell's 45 degree chamfer, which shortens it by about a tenth, is left out.
    straight = corner = 0.0
    for layers, bands in RAIL_BANDS[rail].items():
        for layer in (LOWER_LAYERS if layers == "lower" else (layers,)):
            for low, high in bands:
                width = high - low
                length = 2.0 * (PAD_DEPTH - (low + high) / 2.0)
                straight += width / SHEET_OHM[layer]
                corner += width / (SHEET_OHM[layer] * length)
    return 1.0 / straight, 1.0 / corner


def ring_side(die, corner_um):
    # One pad row and one corner, the corner counted as the length of straight rail
    # of the same resistance
    return die - 2.0 * (RING_OFFSET + PAD_DEPTH) + corner_um


def ring_position(pad, die, corner_um):
    along = pad["centre"] if pad["edge"] in ("south", "east") else die - pad["centre"]
    return EDGES.index(pad["edge"]) * ring_side(die, corner_um) + along - (RING_OFFSET + PAD_DEPTH)


def current_slope(volts, transition_ns):
    # A triangular current pulse of length T into the load gives a 10 to 90 % voltage
    # edge of 0.553 T. Its peak is 2 C V / T, reached after T / 2.
    pulse_ns = transition_ns / (1.0 - 2.0 * 0.05 ** 0.5)
    peak_ma = 2.0 * LOAD_PF * volts / pulse_ns
    return peak_ma, peak_ma / (pulse_ns / 2.0)


def solve(matrix, columns):
    # Gaussian elimination with partial pivoting, on copies
    size = len(matrix)
    rows = [matrix[index][:] + columns[index][:] for index in range(size)]
    for pivot in range(size):
        best = max(range(pivot, size), key=lambda row: abs(rows[row][pivot]))
        rows[pivot], rows[best] = rows[best], rows[pivot]
        for row in range(pivot + 1, size):
            factor = rows[row][pivot] / rows[pivot][pivot]
            rows[row] = [a - factor * b for a, b in zip(rows[row], rows[pivot])]
    result = [None] * size
    for row in reversed(range(size)):
        known = [sum(rows[row][column] * result[column][term] for column in range(row + 1, size))
                 for term in range(len(columns[0]))]
        result[row] = [(rows[row][size + term] - known[term]) / rows[row][row]
                       for term in range(len(columns[0]))]
    return result


def solve_rail(rail, die, pads):
    ohm_per_um, corner_ohm = rail_resistance(rail)
    corner_um = corner_ohm / ohm_per_um
    nodes = [pad for pad in pads if pad["net"] == rail or OUTPUT_NET.fullmatch(pad["net"])]
    nodes.sort(key=lambda pad: ring_position(pad, die, corner_um))
    positions = [ring_position(pad, die, corner_um) for pad in nodes]
    perimeter = 4.0 * ring_side(die, corner_um)

    # Nodal analysis: rail segments between neighbours round the ring, supply pads
    # tied to the package through their lead.
    count = len(nodes)
    conductance = [[0.0] * count for index in range(count)]
    for index in range(count):
        following = (index + 1) % count
        gap = (positions[following] - positions[index]) % perimeter
        segment = 1.0 / (gap * ohm_per_um)
        conductance[index][index] += segment
        conductance[following][following] += segment
        conductance[index][following] -= segment
        conductance[following][index] -= segment
    supplies = [index for index, pad in enumerate(nodes) if pad["net"] == rail]
    outputs = [index for index, pad in enumerate(nodes) if pad["net"] != rail]
    for index in supplies:
        conductance[index][index] += 1.0 / LEAD_OHM

    # Unit current at every output, one column each, and a last column with all of
    # them at once
    injection = [[1.0 if index == output else 0.0 for output in outputs] + [1.0 if index in outputs else 0.0]
                 for index in range(count)]
    voltages = solve(conductance, injection)
    shares = [[voltages[index][column] / LEAD_OHM for column in range(len(outputs))] for index in supplies]
    for column in range(len(outputs)):
        if abs(sum(row[column] for row in shares) - 1.0) > 1e-6:
            sys.exit(f"sso_estimate: the {rail} currents do not add up")
    return {
        "ohm_per_um": ohm_per_um,
        "corner_ohm": corner_ohm,
        "supplies": [nodes[index] for index in supplies],
        "outputs": [nodes[index] for index in outputs],
        "outputs_per_pad": [sum(row) for row in shares],
        "output_drop": max(voltages[index][-1] for index in outputs),
        "lead_drop": max(voltages[index][-1] for index in supplies),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--arrangement", choices=("original", "interleaved"), default="interleaved",
                        help="original: the previous ring, without an IOVDD pad on the south edge; "
                             "interleaved: flow/pad_ring.txt")
    parser.add_argument("--ring", type=Path, help="pad ring table to read instead")
    args = parser.parse_args()

    if args.ring:
        name = str(args.ring)
        die, pads = read_ring(args.ring)
    elif args.arrangement == "original":
        name = "original"
        die, pads = original_ring()
    else:
        name = "flow/pad_ring.txt"
        die, pads = read_ring(REPOSITORY / "flow" / "pad_ring.txt")
    check_ring(die, pads)

    rails = {rail: solve_rail(rail, die, pads) for rail in RAIL_BANDS}
    outputs = rails["IOVDD"]["outputs"]
    print(f"ring {name}: {len(outputs)} outputs, "
          + ", ".join(f"{len(rails[rail]['supplies'])} {rail}" for rail in rails)
          + f", {LEAD_NH} nH and {LEAD_OHM} ohm a lead, bound {BOUND_V} V")
    for rail, result in rails.items():
        print(f"{rail} rail: {result['ohm_per_um'] * 1e3:.4f} ohm/mm, {result['corner_ohm'] * 1e3:.1f} mohm a corner")

    # BOUNCE PER SUPPLY PAD
    passed = failed = 0
    worst = {}
    print(f"\n{'corner':11s} {'rail':6s} {'edge ns':>7s} {'peak mA':>7s} {'mA/ns':>6s}  "
          f"{'pad':24s} {'outputs':>7s} {'bounce V':>8s}")
    for corner, figures in CORNERS.items():
        for rail, result in rails.items():
            edge_ns = figures[EDGE_SOURCE[rail]]
            peak_ma, slope = current_slope(figures["volts"], edge_ns)
            output_drop = result["output_drop"] * peak_ma
            lead_drop = result["lead_drop"] * peak_ma
            for pad, share in zip(result["supplies"], result["outputs_per_pad"]):
                bounce = share * LEAD_NH * slope * 1e-3
                verdict = "ok" if bounce <= BOUND_V else "FAIL"
                label = f"{pad['edge']} {pad['centre']:.0f} {pad['instance']}"
                print(f"{corner:11s} {rail:6s} {edge_ns:7.3f} {peak_ma:7.1f} {slope:6.2f}  "
                      f"{label:24s} {share:7.2f} {bounce:8.3f} {verdict}")
                if bounce <= BOUND_V:
                    passed += 1
                else:
                    failed += 1
                key = (pad["edge"], rail)
                worst[key] = max(worst.get(key, 0.0), bounce)
            print(f"{corner:11s} {rail:6s} IR drop with every output at its peak: {output_drop:.1f} mV "
                  f"to the worst output, {lead_drop:.1f} mV in the worst lead")

    # PER EDGE
    print(f"\n{'edge':6s} {'outputs':>7s} {'IOVDD':>5s} {'IOVSS':>5s} {'worst IOVDD V':>13s} "
          f"{'worst IOVSS V':>13s}  verdict")
    for edge in EDGES:
        output_count = sum(1 for pad in outputs if pad["edge"] == edge)
        counts = [sum(1 for pad in rails[rail]["supplies"] if pad["edge"] == edge) for rail in rails]
        bounces = [worst.get((edge, rail), 0.0) for rail in rails]
        texts = [f"{bounce:13.3f}" if count else f"{'-':>13s}" for bounce, count in zip(bounces, counts)]
        verdict = "ok" if max(bounces) <= BOUND_V else "FAIL"
        print(f"{edge:6s} {output_count:7d} {counts[0]:5d} {counts[1]:5d} {texts[0]} {texts[1]}  {verdict}")

    print(f"sso_estimate: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

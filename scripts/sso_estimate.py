#!/usr/bin/env python3
import argparse
import sys

# BOARD AND PACKAGE
LOAD_PF = 10.0
LEAD_NH = 2.0  # bond wire and QFN lead of one supply pad, upper end of 1 to 2 nH
BOUND_V = 0.33  # 10 % of the 3.3 V I/O supply

# EDGES OF sg13g2_IOPadOut16mA INTO 10 pF
# 10 to 90 % transition in ns from the kit's I/O Liberty, interpolated between its
# 9 pF and 12 pF columns.
CORNERS = {
    "typ 3.3 V": {"volts": 3.3, "rise_ns": 2.446, "fall_ns": 2.264},
    "fast 3.6 V": {"volts": 3.6, "rise_ns": 1.730, "fall_ns": 1.614},
}

# PAD ARRANGEMENTS
# The 22 luminance outputs on the south and east edges and the I/O supply pads
# among them. Supply pads on the north and west edges are left out.
ARRANGEMENTS = {
    "original": {"outputs": 22, "iovdd": 1, "iovss": 2},
    "interleaved": {"outputs": 22, "iovdd": 3, "iovss": 4},
}


def current_slope(volts, transition_ns):
    # A triangular current pulse of length T into the load gives a 10 to 90 %
    # voltage edge of 0.553 T. Its peak is 2 C V / T, reached after T / 2.
    pulse_ns = transition_ns / (1.0 - 2.0 * 0.05 ** 0.5)
    peak_ma = 2.0 * LOAD_PF * volts / pulse_ns
    return peak_ma, peak_ma / (pulse_ns / 2.0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--arrangement", choices=sorted(ARRANGEMENTS), default="interleaved")
    args = parser.parse_args()
    pads = ARRANGEMENTS[args.arrangement]

    print(f"arrangement {args.arrangement}: {pads['outputs']} outputs, "
          f"{pads['iovdd']} IOVDD, {pads['iovss']} IOVSS, {LEAD_NH} nH a lead, bound {BOUND_V} V")
    print(f"{'corner':12s} {'rail':6s} {'edge ns':>8s} {'peak mA':>8s} {'mA/ns':>7s} "
          f"{'outputs/pad':>12s} {'bounce V':>9s}")

    passed = failed = 0
    for corner, figures in CORNERS.items():
        for rail, edge, supply_pads in (("IOVDD", "rise_ns", pads["iovdd"]),
                                        ("IOVSS", "fall_ns", pads["iovss"])):
            peak_ma, slope = current_slope(figures["volts"], figures[edge])
            share = pads["outputs"] / supply_pads
            bounce = share * LEAD_NH * slope * 1e-3
            verdict = "ok" if bounce <= BOUND_V else "FAIL"
            print(f"{corner:12s} {rail:6s} {figures[edge]:8.3f} {peak_ma:8.1f} {slope:7.2f} "
                  f"{share:12.1f} {bounce:9.3f} {verdict}")
            if bounce <= BOUND_V:
                passed += 1
            else:
                failed += 1

    print(f"sso_estimate: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

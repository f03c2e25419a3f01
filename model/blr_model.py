#!/usr/bin/env python3
import argparse
import sys

ROWS = 30
COLUMNS = 64
LEVEL_BYTES = 2880
TAP_WORDS = 256
FIELD_WORDS = 960
LINES = 1080
PIXELS = 1920
LINE_WORDS = 960
UNITY = 16384
SPAN = 25                    # taps per separable filter
REACH = 3                    # residual window reaches +-3 zones
REGIONS = 8
LINES_PER_ROW = 36
PIXELS_PER_COLUMN = 30


# ARITHMETIC

def rs(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def sat_s16(value):
    return clamp(value, -32768, 32767)


def sat_u16(value):
    return clamp(value, 0, 65535)


def signed16(half):
    return half - 0x10000 if half & 0x8000 else half


# ZONE PORT

def unpack_levels(data):
    if len(data) != LEVEL_BYTES:
        raise ValueError(f"expected {LEVEL_BYTES} bytes, got {len(data)}")

    flat = []
    for n in range(0, LEVEL_BYTES, 3):
        first, middle, last = data[n:n + 3]
        flat.append(first << 4 | middle >> 4)
        flat.append((middle & 0xF) << 8 | last)
    return [flat[r * COLUMNS:(r + 1) * COLUMNS] for r in range(ROWS)]


def pack_levels(levels):
    flat = [level for row in levels for level in row]
    if len(flat) != ROWS * COLUMNS or not all(0 <= level <= 4095 for level in flat):
        raise ValueError("levels must be 30 x 64 values of 0 to 4095")

    data = bytearray()
    for even, odd in zip(flat[0::2], flat[1::2]):
        data += bytes((even >> 4, (even & 0xF) << 4 | odd >> 8, odd & 0xFF))
    return bytes(data)


# TAP MEMORY

# Tap halves are numbered 2 * word + (1 for bits 31:16), which puts h[k] at
# half k, v[k] at half 32 + k and R[g] tap i at half 64 + 50 g + i.

def residual_index(dy, dx):
    return 7 * (dy + REACH) + dx + REACH


def taps_from_words(words):
    if len(words) != TAP_WORDS:
        raise ValueError(f"expected {TAP_WORDS} tap words, got {len(words)}")

    halves = []
    for word in words:
        halves += [signed16(word & 0xFFFF), signed16(word >> 16 & 0xFFFF)]

    h = halves[0:SPAN]
    v = halves[32:32 + SPAN]
    regions = []
    for g in range(REGIONS):
        base = 64 + 50 * g
        regions.append([[halves[base + residual_index(dy, dx)]
                         for dx in range(-REACH, REACH + 1)]
                        for dy in range(-REACH, REACH + 1)])
    return h, v, regions


def words_from_taps(h, v, regions):
    halves = [0] * (2 * TAP_WORDS)
    halves[0:SPAN] = h
    halves[32:32 + SPAN] = v
    for g in range(REGIONS):
        for dy in range(-REACH, REACH + 1):
            for dx in range(-REACH, REACH + 1):
                halves[64 + 50 * g + residual_index(dy, dx)] = regions[g][dy + REACH][dx + REACH]

    if len(halves) != 2 * TAP_WORDS or not all(-32768 <= tap <= 32767 for tap in halves):
        raise ValueError("taps must be 16-bit two's complement")
    return [(halves[2 * w] & 0xFFFF) | (halves[2 * w + 1] & 0xFFFF) << 16 for w in range(TAP_WORDS)]


# FILTER PASSES

def horizontal_sums(levels, h):
    return [[rs(sum(h[k] * levels[r][clamp(c + k - 12, 0, COLUMNS - 1)] for k in range(SPAN)), 12)
             for c in range(COLUMNS)]
            for r in range(ROWS)]


def partial_sums(levels, h):
    return [[sat_s16(value) for value in row] for row in horizontal_sums(levels, h)]


def fused_sums(levels, partial, v, regions):
    sums = []
    for r in range(ROWS):
        row = []
        for c in range(COLUMNS):
            taps = regions[c // 8]
            acc = sum(v[k] * partial[clamp(r + k - 12, 0, ROWS - 1)][c] for k in range(SPAN))
            for dy in range(-REACH, REACH + 1):
                source = levels[clamp(r + dy, 0, ROWS - 1)]
                for dx in range(-REACH, REACH + 1):
                    acc += taps[dy + REACH][dx + REACH] * 4 * source[clamp(c + dx, 0, COLUMNS - 1)]
            row.append(rs(acc, 12))
        sums.append(row)
    return sums


def field_values(levels, partial, v, regions):
    return [[sat_u16(value) for value in row] for row in fused_sums(levels, partial, v, regions)]


def compute_field(levels, tap_words):
    h, v, regions = taps_from_words(tap_words)
    return field_values(levels, partial_sums(levels, h), v, regions)


def field_words(field):
    return [field[w // 32][2 * (w % 32)] | field[w // 32][2 * (w % 32) + 1] << 16
            for w in range(FIELD_WORDS)]


# UPSAMPLER

def weights(phases):
    d = 2 * phases
    d3 = d ** 3
    table = []
    for q in range(phases):
        a = 2 * q + 1
        numerators = (-a ** 3 + 2 * a * a * d - a * d * d,
                      3 * a ** 3 - 5 * a * a * d + 2 * d3,
                      -3 * a ** 3 + 4 * a * a * d + a * d * d,
                      a ** 3 - a * a * d)
        row = [(256 * n + d3) // (2 * d3) for n in numerators]

        # fix-up on the larger middle weight
        fixed = 1 if a < phases else 2
        row[fixed] = 256 - (sum(row) - row[fixed])
        table.append(tuple(row))
    return table


VERTICAL_WEIGHTS = weights(LINES_PER_ROW)
HORIZONTAL_WEIGHTS = weights(PIXELS_PER_COLUMN)


def column_values(field, y):
    if not 0 <= y < LINES:
        raise ValueError(f"line {y} is not an active line")

    p = (y + 18) % 36
    i0 = (y + 18) // 36 - 1
    wv = VERTICAL_WEIGHTS[p]
    rows = [field[clamp(i0 - 1 + k, 0, ROWS - 1)] for k in range(4)]
    return [rs(sum(wv[k] * rows[k][c] for k in range(4)), 8) for c in range(COLUMNS)]


def pixel_sums(columns):
    sums = []
    for x in range(PIXELS):
        q = (x + 15) % 30
        j0 = (x + 15) // 30 - 1
        wh = HORIZONTAL_WEIGHTS[q]
        sums.append(rs(sum(wh[k] * columns[clamp(j0 - 1 + k, 0, COLUMNS - 1)] for k in range(4)), 14))
    return sums


def line_pixels(field, y):
    return [clamp(value, 0, 1023) for value in pixel_sums(column_values(field, y))]


def line_words(field, y):
    pixels = line_pixels(field, y)
    return [pixels[2 * t] | pixels[2 * t + 1] << 10 for t in range(LINE_WORDS)]


# HEX FILES

def read_hex(path):
    values = []
    with open(path) as stream:
        for text in stream:
            text = text.split("//")[0]
            values += [int(token, 16) for token in text.split()]
    return values


def read_case(taps_path, levels_path):
    tap_words = read_hex(taps_path)
    levels = unpack_levels(bytes(read_hex(levels_path)))
    return levels, tap_words


# COMMAND LINE

def main(argv=None):
    parser = argparse.ArgumentParser(description="Trevally-BLR reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("field", help="print the 960 field buffer words")
    command.add_argument("taps", help="tap memory words, $readmemh format")
    command.add_argument("levels", help="zone port bytes, $readmemh format")

    command = commands.add_parser("lines", help="print the 960 output words of each line")
    command.add_argument("taps")
    command.add_argument("levels")
    command.add_argument("line", type=int, nargs="+")

    command = commands.add_parser("weights", help="print the cubic weights for T phases")
    command.add_argument("phases", type=int)

    args = parser.parse_args(argv)

    if args.command == "weights":
        for q, row in enumerate(weights(args.phases)):
            print(q, *row)
        return 0

    levels, tap_words = read_case(args.taps, args.levels)
    field = compute_field(levels, tap_words)
    if args.command == "field":
        words = field_words(field)
        print("\n".join(f"{word:08x}" for word in words))
    else:
        for y in args.line:
            print("\n".join(f"{word:05x}" for word in line_words(field, y)))
    return 0


if __name__ == "__main__":
    sys.exit(main())

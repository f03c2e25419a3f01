import random
import sys
import tempfile
import traceback
from pathlib import Path

import blr_model as model
import gen_cases


def random_levels(seed):
    rng = random.Random(seed)
    return [[rng.randrange(4096) for c in range(model.COLUMNS)] for r in range(model.ROWS)]


def unity_words():
    h = [0] * 25
    v = [0] * 25
    regions = [[[0] * 7 for dy in range(7)] for g in range(8)]
    h[12] = v[12] = model.UNITY
    return model.words_from_taps(h, v, regions)


def test_rounding_shift():
    assert model.rs(5, 1) == 3
    assert model.rs(-5, 1) == -2
    assert model.rs(-1, 1) == 0
    assert model.rs(-3, 1) == -1
    assert model.rs(-2048, 12) == 0
    assert model.rs(-2049, 12) == -1
    assert model.rs(-6144, 12) == -1
    assert model.rs(6144, 12) == 2


def test_saturation():
    assert model.sat_s16(-40000) == -32768
    assert model.sat_s16(32768) == 32767
    assert model.sat_s16(-5) == -5
    assert model.sat_u16(-1) == 0
    assert model.sat_u16(65536) == 65535


def test_weights():
    vertical = model.weights(36)
    horizontal = model.weights(30)
    assert vertical[0] == (-2, 256, 2, 0)
    assert vertical[17] == (-16, 149, 139, -16)
    assert horizontal[14] == (-17, 150, 138, -15)

    every = [w for table in (vertical, horizontal) for row in table for w in row]
    assert min(every) == -19 and max(every) == 256
    assert all(sum(row) == 256 for table in (vertical, horizontal) for row in table)
    assert all(table[-1 - q] == table[q][::-1] for table in (vertical, horizontal) for q in range(len(table)))


def test_unity_taps():
    levels = random_levels(7)
    levels[3][5] = 4095
    h, v, regions = model.taps_from_words(unity_words())
    partial = model.partial_sums(levels, h)
    field = model.field_values(levels, partial, v, regions)
    for r in range(model.ROWS):
        for c in range(model.COLUMNS):
            assert partial[r][c] == 4 * levels[r][c], (r, c)
            assert field[r][c] == 16 * levels[r][c], (r, c)
    assert field[3][5] == 65520


def test_level_packing():
    levels = random_levels(8)
    data = model.pack_levels(levels)
    assert len(data) == 2880
    assert model.unpack_levels(data) == levels

    levels[0][0], levels[0][1] = 0xABC, 0x123
    assert model.pack_levels(levels)[:3] == bytes((0xAB, 0xC1, 0x23))


def test_tap_packing():
    rng = random.Random(9)
    h = [rng.randint(-32768, 32767) for k in range(25)]
    v = [rng.randint(-32768, 32767) for k in range(25)]
    regions = [[[rng.randint(-32768, 32767) for dx in range(7)] for dy in range(7)] for g in range(8)]
    assert model.taps_from_words(model.words_from_taps(h, v, regions)) == (h, v, regions)

    h, v, regions = [0] * 25, [0] * 25, [[[0] * 7 for dy in range(7)] for g in range(8)]
    h[0], h[1], h[24] = -1, 2, 3
    v[24] = 4
    regions[0][6][6] = 5
    regions[1][0][0] = -6
    words = model.words_from_taps(h, v, regions)
    assert words[0] == 0x0002FFFF
    assert words[12] == 0x00000003
    assert words[28] == 0x00000004
    assert words[56] == 0x00000005
    assert words[57] == 0x0000FFFA
    assert sum(word != 0 for word in words) == 5


def test_word_layout():
    field = [[0] * model.COLUMNS for r in range(model.ROWS)]
    field[0][0], field[0][1], field[29][63] = 1, 2, 0xBEEF
    words = model.field_words(field)
    assert len(words) == 960
    assert words[0] == 0x00020001
    assert words[959] == 0xBEEF0000

    field = [[16 * 700] * model.COLUMNS for r in range(model.ROWS)]
    assert model.line_pixels(field, 0) == [175] * 1920
    assert model.line_words(field, 1079)[959] == 175 << 10 | 175


def test_negative_pixel_clamps_to_zero():
    # Pixel 975 has phase 0 and base column 32, so its sum is -2 * 65520 / 64
    field = [[65520] * 32 + [0] * 32 for r in range(model.ROWS)]
    columns = model.column_values(field, 540)
    assert columns[31] == 65520 and columns[32] == 0
    assert model.pixel_sums(columns)[975] == -8
    assert model.line_pixels(field, 540)[975] == 0
    assert model.line_words(field, 540)[487] == 8
    assert model.line_words(field, 540)[486] == 32 << 10 | 52


def test_cases_up_to_date():
    with tempfile.TemporaryDirectory() as scratch:
        fresh = Path(scratch)
        gen_cases.generate(fresh, report=None)
        expected = {path.relative_to(fresh): path.read_bytes() for path in fresh.rglob("*") if path.is_file()}
        found = {path.relative_to(gen_cases.CASE_ROOT): path.read_bytes()
                 for path in gen_cases.CASE_ROOT.rglob("*") if path.is_file()}

    stale = sorted(str(name) for name in expected.keys() | found.keys()
                   if expected.get(name) != found.get(name))
    assert not stale, f"run {gen_cases.COMMAND}, stale files: {', '.join(stale)}"


if __name__ == "__main__":
    failures = 0
    for name, check in list(globals().items()):
        if name.startswith("test_"):
            try:
                check()
                print(f"pass  {name}")
            except Exception:
                failures += 1
                print(f"FAIL  {name}")
                traceback.print_exc(file=sys.stdout)
    sys.exit(1 if failures else 0)

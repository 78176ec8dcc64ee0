#!/usr/bin/env python3
"""Self-checks of the reference model and the committed test vectors."""

import random
import sys
import traceback

import gen_cases
import rgf_model as model
from rgf_model import PassTable, TILE_SIZE

NATURAL = gen_cases.NATURAL_TABLES


def noise_image(seed):
    rng = random.Random(seed)
    return [[rng.randrange(0x10000) for _ in range(TILE_SIZE)] for _ in range(TILE_SIZE)]


def check_flat_image_returns_itself():
    image = [[0x7123] * TILE_SIZE for _ in range(TILE_SIZE)]
    output = model.base_layer(image, NATURAL)
    assert all(value == 0x7123 for row in output for value in row), "flat image changed"


def check_zero_weights_return_center():
    image = noise_image(7)
    output = model.base_layer(image, gen_cases.ZERO_TABLES)
    expected = [row[8:68] for row in image[8:68]]
    assert output == expected, "zero weight sum did not return the center I"


def check_impulse_gives_spatial_kernel():
    table = NATURAL[0]
    level = 60001
    image = [[0] * TILE_SIZE for _ in range(TILE_SIZE)]
    image[38][38] = level

    weights = {}
    for dy in range(-2, 3):
        for dx in range(-2, 3):
            a, b = sorted((abs(dx), abs(dy)))
            j = [(0, 0), (0, 1), (1, 1), (0, 2), (1, 2), (2, 2)].index((a, b))
            weights[dx, dy] = (table.sw[j] * 255 + 128) >> 8
    total = sum(weights.values())

    result = model.run_pass(image, None, table, 1)
    for y in range(2, 74):
        for x in range(2, 74):
            offset = (38 - x, 38 - y)
            if offset in weights:
                share = weights[offset] * level
                expected = (2 * share + total) // (2 * total)
            else:
                expected = 0
            assert result[y][x] == expected, f"impulse response at ({x}, {y}) is {result[y][x]}, expected {expected}"


def check_rounding_half_up():
    assert model.normalize(5, 2, 0) == 3
    assert model.normalize(7, 2, 0) == 4
    assert model.normalize(7, 3, 0) == 2
    assert model.normalize(8, 3, 0) == 3
    assert model.normalize(0, 0, 1234) == 1234


def check_map_saturates():
    table = PassTable(0, [255] * 6, [255, 0, 100] + [0] * 13, [127, -128, -1] + [0] * 13)
    for f in range(16):
        high = model.window_taps(*single_difference(table, f), False)[0]
        low = model.window_taps(*single_difference(table, 16 + f), False)[0]
        assert high.r == 255, f"base 255 slope 127 fraction {f} gave {high.r}"
        assert low.r == 0, f"base 0 slope -128 fraction {f} gave {low.r}"
        assert high.m == 255 + (127 * f) // 16
        assert low.m == -8 * f

    saturated = model.window_taps(*single_difference(table, 1000), False)[0]
    assert (saturated.q, saturated.k, saturated.f) == (255, 15, 15), "difference 1000 at shift 0 must give q = 255"

    # the shift must floor, so a slope of -1 takes one step off every nonzero fraction
    for f in range(16):
        _, _, m = model.map_range(table, 32 + f)
        assert m == (100 if f == 0 else 99), f"base 100 slope -1 fraction {f} gave {m}"


def single_difference(table, difference):
    """Window whose corner tap has the given guidance difference and every other tap none."""
    guidance = [[0] * TILE_SIZE for _ in range(TILE_SIZE)]
    guidance[8][8] = difference
    image = [[0] * TILE_SIZE for _ in range(TILE_SIZE)]
    return image, guidance, table, 10, 10


def check_pass_one_forces_range_weight():
    table = PassTable(15, [255] * 6, [0] * 16, [0] * 16)
    image = noise_image(11)
    taps = model.window_taps(image, None, table, 30, 30, True)
    assert all(tap.r == 255 and tap.w == 254 for tap in taps)


def check_largest_sums():
    image = [[0xFFFF] * TILE_SIZE for _ in range(TILE_SIZE)]
    taps = model.window_taps(image, image, gen_cases.MAX_TABLES[1], 30, 30, False)
    assert sum(tap.w for tap in taps) == 6350
    assert sum(tap.w * tap.i for tap in taps) == 416147250


def check_table_words():
    table = PassTable(
        shift=9,
        sw=[0x11, 0x22, 0x33, 0x44, 0x55, 0x66],
        base=list(range(16)),
        slope=[-128, -1, 0, 127] * 4,
    )
    words = model.pack_table(table)
    assert words[0] == 0x44332211
    assert words[1] == 0x00096655
    assert words[2] == 0x03020100
    assert words[5] == 0x0F0E0D0C
    assert words[6] == 0x7F00FF80
    assert model.unpack_table(words) == table

    for signed_table in gen_cases.SIGNED_SLOPE_TABLES + gen_cases.MAX_TABLES:
        assert model.unpack_table(model.pack_table(signed_table)) == signed_table


def check_beats():
    assert model.pack_beats([[1, 2, 3, 4]]) == [0x0004000300020001]

    image = noise_image(13)
    beats = model.pack_beats(image)
    assert len(beats) == 1444
    assert model.unpack_beats(beats, TILE_SIZE) == image

    output = [row[8:68] for row in image[8:68]]
    beats = model.pack_beats(output)
    assert len(beats) == 900
    assert model.unpack_beats(beats, 60) == output


def check_signed_slope_case_reaches_both_ends():
    tables, image = gen_cases.signed_slope_case()
    results = model.run_passes(image, tables)
    seen = set()
    for number in range(2, 5):
        first, last = model.pass_span(number)
        for y in range(first, last + 1, 2):
            for x in range(first, last + 1, 2):
                for tap in model.window_taps(image, results[number - 2], tables[number - 1], x, y, False):
                    if tap.m < 0:
                        seen.add((number, "below"))
                    if tap.m > 255:
                        seen.add((number, "above"))
                    if tap.q == 255:
                        seen.add((number, "q saturated"))
    for wanted in [(2, "below"), (2, "above"), (2, "q saturated"), (3, "above"), (4, "below")]:
        assert wanted in seen, f"signed_slope never reaches {wanted}"


def check_worked_example():
    table = PassTable(1, [64, 52, 42, 28, 22, 12], [255, 219, 109, 0] + [0] * 12, [-36, -110, -120, -40] + [0] * 12)
    example_g = [
        [20, 20, 20, 60, 60],
        [20, 20, 20, 60, 60],
        [20, 20, 20, 60, 60],
        [20, 20, 24, 60, 60],
        [20, 20, 24, 60, 140],
    ]
    example_i = [
        [21, 19, 22, 58, 61],
        [20, 18, 21, 62, 59],
        [19, 22, 20, 60, 63],
        [20, 21, 25, 61, 58],
        [22, 20, 23, 59, 140],
    ]
    guidance = [[0] * TILE_SIZE for _ in range(TILE_SIZE)]
    image = [[0] * TILE_SIZE for _ in range(TILE_SIZE)]
    for dy in range(5):
        for dx in range(5):
            guidance[8 + dy][8 + dx] = example_g[dy][dx]
            image[8 + dy][8 + dx] = example_i[dy][dx]

    taps = model.window_taps(image, guidance, table, 10, 10, False)
    weights = [[taps[5 * dy + dx].w for dx in range(5)] for dy in range(5)]
    assert weights == [
        [12, 22, 28, 16, 9],
        [22, 42, 52, 31, 16],
        [28, 52, 64, 39, 21],
        [22, 42, 51, 31, 16],
        [12, 22, 27, 16, 0],
    ], weights
    assert {(tap.d, tap.q, tap.k, tap.f, tap.m, tap.r) for tap in taps} == {
        (0, 0, 0, 0, 255, 255),
        (4, 2, 0, 2, 250, 250),
        (40, 20, 1, 4, 191, 191),
        (120, 60, 3, 12, -30, 0),
    }
    assert sum(tap.w for tap in taps) == 693
    assert sum(tap.w * tap.i for tap in taps) == 22221
    assert model.filter_pixel(image, guidance, table, 10, 10, False) == 32


def check_committed_cases_are_current():
    stale = []
    for name, text in gen_cases.case_files().items():
        path = gen_cases.CASES_DIR / name
        if not path.exists() or path.read_text() != text:
            stale.append(name)
    assert not stale, "regenerate with make model: " + ", ".join(stale)


CHECKS = [
    check_flat_image_returns_itself,
    check_zero_weights_return_center,
    check_impulse_gives_spatial_kernel,
    check_rounding_half_up,
    check_map_saturates,
    check_pass_one_forces_range_weight,
    check_largest_sums,
    check_table_words,
    check_beats,
    check_signed_slope_case_reaches_both_ends,
    check_worked_example,
    check_committed_cases_are_current,
]


def main():
    passed = 0
    failed = 0
    for check in CHECKS:
        try:
            check()
        except Exception:
            failed += 1
            print(f"FAIL {check.__name__}")
            traceback.print_exc(limit=1)
        else:
            passed += 1
            print(f"pass {check.__name__}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Writes the test vectors in tests/cases from the reference model."""

import argparse
import random
import sys
import time
from pathlib import Path

import rgf_model as model
from rgf_model import PassTable, TILE_SIZE

GENERATOR = "model/gen_cases.py"
CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
FULL_SCALE = 0xFFFF


# Tables

# Gaussian spatial kernels and falling Gaussian range maps, a little different
# per pass so that a table applied to the wrong pass changes the result.
NATURAL_TABLES = [
    PassTable(
        shift=7,
        sw=[255, 210, 173, 117, 96, 53],
        base=[255, 247, 225, 192, 154, 116, 82, 54, 34, 20, 11, 6, 3, 1, 1, 0],
        slope=[-8, -22, -33, -38, -38, -34, -28, -20, -14, -9, -5, -3, -2, 0, -1, 0],
    ),
    PassTable(
        shift=6,
        sw=[255, 198, 153, 92, 71, 33],
        base=[255, 245, 217, 178, 134, 94, 60, 36, 20, 10, 5, 2, 1, 0, 0, 0],
        slope=[-10, -28, -39, -44, -40, -34, -24, -16, -10, -5, -3, -1, -1, 0, 0, 0],
    ),
    PassTable(
        shift=6,
        sw=[255, 180, 127, 64, 45, 16],
        base=[255, 242, 207, 159, 111, 69, 39, 20, 9, 4, 1, 0, 0, 0, 0, 0],
        slope=[-13, -35, -48, -48, -42, -30, -19, -11, -5, -3, -1, 0, 0, 0, 0, 0],
    ),
    PassTable(
        shift=5,
        sw=[255, 155, 94, 35, 21, 5],
        base=[255, 249, 230, 203, 169, 134, 101, 73, 50, 32, 20, 12, 6, 3, 2, 1],
        slope=[-6, -19, -27, -34, -35, -33, -28, -23, -18, -12, -8, -6, -3, -1, -1, -1],
    ),
]

# Every field at its all-ones pattern, so the slope is -1 everywhere.
MAX_TABLES = [PassTable(15, [255] * 6, [255] * 16, [-1] * 16) for _ in range(4)]

ZERO_TABLES = [
    PassTable(table.shift, [0] * 6, list(table.base), list(table.slope))
    for table in NATURAL_TABLES
]

# Segments alternate between bases at either end of the map and the steepest
# slopes of both signs, so m runs past 255 and below 0. Pass 3 is the only
# pass whose map comes from table copy 0, so its shift is kept small enough
# for the block edges to reach segments 12 to 15 of that copy. Shift 15 is
# covered by table_max.
STEEP_BASE = [255, 0, 128, 128, 200, 40, 255, 0, 60, 180, 255, 1, 90, 20, 230, 10]
STEEP_SLOPE = [127, -128, -128, 127, 127, -128, -128, 127, -100, 90, -1, -17, 64, -20, 50, -128]

SIGNED_SLOPE_TABLES = [
    PassTable(0, [255, 210, 173, 117, 96, 53], STEEP_BASE[::-1], STEEP_SLOPE[::-1]),
    PassTable(0, [255, 198, 153, 92, 71, 33], STEEP_BASE, STEEP_SLOPE),
    PassTable(6, [255, 180, 127, 64, 45, 16], [255] + STEEP_BASE[1:], [127] + STEEP_SLOPE[1:]),
    PassTable(3, [200, 240, 100, 255, 30, 128], STEEP_BASE[8:] + STEEP_BASE[:8], STEEP_SLOPE[8:] + STEEP_SLOPE[:8]),
]


# Image pieces

def clip(value):
    return min(max(value, 0), FULL_SCALE)


def image_from(function):
    return [[clip(function(x, y)) for x in range(TILE_SIZE)] for y in range(TILE_SIZE)]


def add_noise(image, rng, amplitude):
    return [[clip(value + rng.randint(-amplitude, amplitude)) for value in row] for row in image]


def plane(x, y):
    return 1000 + 420 * x + 260 * y + 5 * (x - 38) * (y - 38)


def bowl(x, y):
    return 6000 + 9 * ((x - 30) ** 2 + (y - 47) ** 2)


def edges(x, y):
    # vertical step, checkerboards, diagonal edge, stairs
    if y < 38 and x < 38:
        return 5000 if x < 19 else 40000
    if y < 38:
        if y < 19:
            return 12000 if (x + y) % 2 else 52000
        return 8000 if ((x // 4) + (y // 4)) % 2 else 30000
    if x < 38:
        return 60000 if x + 2 * (y - 38) > 40 else 2000
    return 3000 + 7000 * ((x - 38) // 6) + 1500 * ((y - 38) // 10)


def blocks(x, y, size, low, high):
    return low if ((x // size) + (y // size)) % 2 else high


# Cases

def gradient_case():
    return NATURAL_TABLES, image_from(lambda x, y: plane(x, y) + (bowl(x, y) >> 3))


def edges_case():
    return NATURAL_TABLES, image_from(edges)


def noise_case():
    rng = random.Random(1001)
    image = image_from(lambda x, y: 30000)
    image = add_noise(image, rng, 3000)

    # full-scale noise in the lower band
    for y in range(56, TILE_SIZE):
        image[y] = [rng.randrange(FULL_SCALE + 1) for _ in range(TILE_SIZE)]
    return NATURAL_TABLES, image


def flat_case():
    return NATURAL_TABLES, image_from(lambda x, y: 0xA5A5)


def table_max_case():
    rng = random.Random(1002)

    def pixel(x, y):
        if x < 38:
            return FULL_SCALE
        if y < 38:
            return rng.randrange(FULL_SCALE + 1)
        return FULL_SCALE if (x % 5 == 0 or y % 7 == 0) else 0

    return MAX_TABLES, image_from(pixel)


def table_zero_case():
    rng = random.Random(1003)
    return ZERO_TABLES, image_from(lambda x, y: rng.randrange(FULL_SCALE + 1))


def signed_slope_case():
    rng = random.Random(1004)

    def pixel(x, y):
        level = 1000 if (x // 19 + y // 25) % 2 else 50000
        return level + rng.randint(0, 600)

    return SIGNED_SLOPE_TABLES, image_from(pixel)


def workload_images():
    rng = random.Random(1005)
    images = [
        add_noise(image_from(lambda x, y: 2000 + 700 * y + 120 * x), rng, 1500),
        add_noise(image_from(lambda x, y: edges(75 - y, x)), rng, 800),
        image_from(lambda x, y: blocks(x, y, 6, 9000, 41000) + 150 * x),
        add_noise(image_from(lambda x, y: bowl(x, y) + (18000 if x > y else 0)), rng, 2500),
    ]
    return NATURAL_TABLES, images


# Files

def header(what):
    return f"// {what}, generated by {GENERATOR}\n"


def table_text(name, tables):
    lines = [header(f"{name} pass tables")]
    for table in tables:
        lines += [f"{word:08x}\n" for word in model.pack_table(table)]
    return "".join(lines)


def beats_text(what, beats):
    return header(what) + "".join(f"{beat:016x}\n" for beat in beats)


def image_files(name, tables, image):
    output = model.base_layer(image, tables)
    return {
        f"{name}.in.hex": beats_text(f"{name} input beats", model.pack_beats(image)),
        f"{name}.out.hex": beats_text(f"{name} expected output beats", model.pack_beats(output)),
    }


def case_files():
    files = {}
    cases = {
        "gradient": gradient_case,
        "edges": edges_case,
        "noise": noise_case,
        "flat": flat_case,
        "table_max": table_max_case,
        "table_zero": table_zero_case,
        "signed_slope": signed_slope_case,
    }

    for name, build in cases.items():
        tables, image = build()
        files[f"{name}.tbl.hex"] = table_text(name, tables)
        files.update(image_files(name, tables, image))

    tables, images = workload_images()
    files["workload.tbl.hex"] = table_text("workload", tables)
    for index, image in enumerate(images):
        files.update(image_files(f"workload{index}", tables, image))

    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=CASES_DIR, help="output folder")
    arguments = parser.parse_args()

    start = time.monotonic()
    files = case_files()
    arguments.out.mkdir(parents=True, exist_ok=True)
    for name, text in files.items():
        (arguments.out / name).write_text(text)

    print(f"{len(files)} files written to {arguments.out} in {time.monotonic() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())

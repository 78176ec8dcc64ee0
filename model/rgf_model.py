"""Bit-exact reference model of the rolling-guidance detail filter."""

from collections import namedtuple
from dataclasses import dataclass, field

TILE_SIZE = 76
BASE_SIZE = 60
BASE_ORIGIN = 8
PASSES = 4
RADIUS = 2

PIXELS_PER_BEAT = 4
TABLE_WORDS = 10
SEGMENTS = 16
SPATIAL_WEIGHTS = 6

# spatial class by (min(|dx|,|dy|), max(|dx|,|dy|))
SPATIAL_CLASS = {(0, 0): 0, (0, 1): 1, (1, 1): 2, (0, 2): 3, (1, 2): 4, (2, 2): 5}

Tap = namedtuple("Tap", "dx dy d q k f m r j w i")


@dataclass
class PassTable:
    shift: int = 0
    sw: list = field(default_factory=lambda: [0] * SPATIAL_WEIGHTS)
    base: list = field(default_factory=lambda: [0] * SEGMENTS)
    slope: list = field(default_factory=lambda: [0] * SEGMENTS)

    def check(self):
        if not 0 <= self.shift <= 15:
            raise ValueError(f"shift {self.shift} outside 0..15")
        if len(self.sw) != SPATIAL_WEIGHTS or len(self.base) != SEGMENTS or len(self.slope) != SEGMENTS:
            raise ValueError("table needs 6 spatial weights, 16 bases and 16 slopes")
        for value in list(self.sw) + list(self.base):
            if not 0 <= value <= 255:
                raise ValueError(f"unsigned table byte {value} outside 0..255")
        for value in self.slope:
            if not -128 <= value <= 127:
                raise ValueError(f"slope {value} outside -128..127")


def spatial_class(dx, dy):
    a, b = abs(dx), abs(dy)
    return SPATIAL_CLASS[(min(a, b), max(a, b))]


def map_range(table, q):
    k = q >> 4
    f = q & 15
    m = table.base[k] + ((table.slope[k] * f) >> 4)
    return k, f, m


def tap_weight(sw, r):
    return (sw * r + 128) >> 8


def normalize(swi, sw, center):
    if sw == 0:
        return center
    return (2 * swi + sw) // (2 * sw)


# Window arithmetic

def window_taps(image, guidance, table, x, y, first_pass):
    """Every tap of the window centred on (x, y), with its intermediate values.

    The guidance is ignored when first_pass is set, which gives d = 0 and the
    forced range weight of 255.
    """
    taps = []
    center_g = 0 if first_pass else guidance[y][x]

    for dy in range(-RADIUS, RADIUS + 1):
        for dx in range(-RADIUS, RADIUS + 1):
            i = image[y + dy][x + dx]
            g = 0 if first_pass else guidance[y + dy][x + dx]

            d = abs(g - center_g)
            q = min(d >> table.shift, 255)
            k, f, m = map_range(table, q)
            r = 255 if first_pass else min(max(m, 0), 255)
            j = spatial_class(dx, dy)
            w = tap_weight(table.sw[j], r)

            taps.append(Tap(dx, dy, d, q, k, f, m, r, j, w, i))

    return taps


def filter_pixel(image, guidance, table, x, y, first_pass):
    taps = window_taps(image, guidance, table, x, y, first_pass)
    sw = sum(tap.w for tap in taps)
    swi = sum(tap.w * tap.i for tap in taps)
    return normalize(swi, sw, image[y][x])


# Passes

def pass_span(number):
    """First and last row (and column) computed by pass 1..4."""
    return 2 * number, TILE_SIZE - 1 - 2 * number


def run_pass(image, guidance, table, number):
    """Pass 1..4 over the frame tile.

    Positions outside the pass's valid span hold None, so a window that
    strays outside the previous pass's result fails loudly.
    """
    first, last = pass_span(number)
    result = [[None] * TILE_SIZE for _ in range(TILE_SIZE)]

    for y in range(first, last + 1):
        row = result[y]
        for x in range(first, last + 1):
            row[x] = filter_pixel(image, guidance, table, x, y, number == 1)

    return result


def run_passes(image, tables):
    """All four passes. Returns the full-size result of every pass."""
    check_image(image)
    for table in tables:
        table.check()

    results = []
    guidance = None
    for number in range(1, PASSES + 1):
        guidance = run_pass(image, guidance, tables[number - 1], number)
        results.append(guidance)
    return results


def base_layer(image, tables):
    final = run_passes(image, tables)[-1]
    end = BASE_ORIGIN + BASE_SIZE
    return [row[BASE_ORIGIN:end] for row in final[BASE_ORIGIN:end]]


def check_image(image):
    if len(image) != TILE_SIZE or any(len(row) != TILE_SIZE for row in image):
        raise ValueError("frame tile must be 76x76")
    for row in image:
        for value in row:
            if not 0 <= value <= 0xFFFF:
                raise ValueError(f"pixel {value} outside 16 bits")


# Pass table words

def pack_table(table):
    table.check()
    sw = table.sw
    words = [
        sw[0] | sw[1] << 8 | sw[2] << 16 | sw[3] << 24,
        sw[4] | sw[5] << 8 | table.shift << 16,
    ]
    for group in range(4):
        words.append(pack_bytes(table.base[4 * group:4 * group + 4]))
    for group in range(4):
        words.append(pack_bytes(value & 0xFF for value in table.slope[4 * group:4 * group + 4]))
    return words


def unpack_table(words):
    if len(words) != TABLE_WORDS:
        raise ValueError("a pass table is ten words")
    sw = unpack_bytes(words[0]) + unpack_bytes(words[1])[:2]
    shift = (words[1] >> 16) & 0xF
    base = []
    slope = []
    for group in range(4):
        base += unpack_bytes(words[2 + group])
        slope += [value - 256 if value >= 128 else value for value in unpack_bytes(words[6 + group])]
    return PassTable(shift, sw, base, slope)


def pack_bytes(values):
    word = 0
    for position, value in enumerate(values):
        word |= value << (8 * position)
    return word


def unpack_bytes(word):
    return [(word >> (8 * position)) & 0xFF for position in range(4)]


# Stream beats

def pack_beats(rows):
    beats = []
    for row in rows:
        if len(row) % PIXELS_PER_BEAT:
            raise ValueError("row width must be a multiple of four pixels")
        for start in range(0, len(row), PIXELS_PER_BEAT):
            beat = 0
            for position in range(PIXELS_PER_BEAT):
                beat |= row[start + position] << (16 * position)
            beats.append(beat)
    return beats


def unpack_beats(beats, width):
    per_row = width // PIXELS_PER_BEAT
    if width % PIXELS_PER_BEAT or len(beats) % per_row:
        raise ValueError("beat count does not make whole rows")
    pixels = []
    for beat in beats:
        pixels += [(beat >> (16 * position)) & 0xFFFF for position in range(PIXELS_PER_BEAT)]
    return [pixels[start:start + width] for start in range(0, len(pixels), width)]

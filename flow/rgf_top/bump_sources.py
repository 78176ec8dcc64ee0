"""Supply feed points of rgf_top, as the [power] table of its sign-off configuration."""

# The bumps stand on a 25 um array. VSS takes the positions whose column and row are
# both even, VDD those whose column and row are both odd, so each rail is on a 50 um
# grid and every bump lies on an M9 strap of its own net. A 16 um pad is modelled by
# three points along that strap, at its center and 6 um to either side.
DIE_WIDTH = 457.164
DIE_HEIGHT = 287.28
ORIGIN_X = 10.86
ORIGIN_Y = 18.64
PITCH = 25.0
PAD_POINTS = (-6.0, 0.0, 6.0)


def bumps(parity):
    found = []
    column = parity
    while ORIGIN_X + column * PITCH < DIE_WIDTH:
        row = parity
        while ORIGIN_Y + row * PITCH < DIE_HEIGHT:
            found.append((ORIGIN_X + column * PITCH, ORIGIN_Y + row * PITCH))
            row += 2
        column += 2
    return found


def points(parity):
    return [(x, y + offset) for x, y in bumps(parity) for offset in PAD_POINTS]


def toml_list(pairs):
    return "[" + ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in pairs) + "]"


if __name__ == "__main__":
    print("[power]")
    print(f"sources.VDD = {toml_list(points(1))}")
    print(f"sources.VSS = {toml_list(points(0))}")

#!/usr/bin/env python3
import argparse

PITCH = 50.0
OFFSET = 25.0
PAD = 16.0
SOURCE_ACROSS = 5.0  # two strap pitches, so every point is on a strap centre
SOURCE_ALONG = 6.0
EDGE = 0.5
STRAP_PITCH = 2.5  # M9 strap centres, alternating VDD and VSS, one on every bump row and column
STRAP_WIDTH = 1.5
PAD_REACH = 8.0  # the straps centred this close to a bump make its pad
PAD_LAYER = "M9"


def bumps(width, height):
    found = []
    row = 0
    y = OFFSET
    while y < height:
        column = 0
        x = OFFSET
        while x < width:
            rail = "VDD" if (row + column) % 2 == 0 else "VSS"
            found.append((x, y, rail))
            column += 1
            x += PITCH
        row += 1
        y += PITCH
    return found


# Sign-off feeds each rail at points of its own pads: a 3 x 3 grid on the centres of the pad's vertical M9 straps.
# A pad near the die's edge is cut there, and so are its points.
def sources(width, height, rail):
    points = []
    for x, y, bump_rail in bumps(width, height):
        if bump_rail != rail:
            continue
        for dx in (-SOURCE_ACROSS, 0.0, SOURCE_ACROSS):
            for dy in (-SOURCE_ALONG, 0.0, SOURCE_ALONG):
                px, py = x + dx, y + dy
                if EDGE < px < width - EDGE and EDGE < py < height - EDGE:
                    points.append((px, py))
    return points


# A pad is the window of its rail's straps around the bump. Straps that would cross the die's edge are left out, so
# a pad near the edge is narrower and no longer centred on its bump.
def pad(x, y, width, height):
    steps = int(PAD_REACH // STRAP_PITCH)
    centres = [x + step * STRAP_PITCH for step in range(-steps, steps + 1)]
    centres = [centre for centre in centres if centre - STRAP_WIDTH / 2 >= 0.0 and centre + STRAP_WIDTH / 2 <= width]
    reach = steps * STRAP_PITCH + STRAP_WIDTH / 2
    return (min(centres) - STRAP_WIDTH / 2, max(0.0, y - reach), max(centres) + STRAP_WIDTH / 2, min(height, y + reach))


# Rows are lettered from the south and columns numbered from the west, so A1 is the bump at the die's origin corner.
def bump_table(width, height):
    lines = [f"# Bump map of guttera_mrg, die {width:.3f} x {height:.3f} um, origin at the lower-left corner, written "
             "by flow/bumps.py",
             f"{'bump':<5} {'net':<4} {'x':>8} {'y':>8} {'pad_x1':>8} {'pad_y1':>8} {'pad_x2':>8} {'pad_y2':>8} "
             f"{'width':>7} {'height':>7} layer"]
    columns = sorted({x for x, y, rail in bumps(width, height)})
    rows = sorted({y for x, y, rail in bumps(width, height)})
    for x, y, rail in bumps(width, height):
        name = f"{chr(ord('A') + rows.index(y))}{columns.index(x) + 1}"
        x1, y1, x2, y2 = pad(x, y, width, height)
        lines.append(f"{name:<5} {rail:<4} {x:8.3f} {y:8.3f} {x1:8.3f} {y1:8.3f} {x2:8.3f} {y2:8.3f} "
                     f"{x2 - x1:7.3f} {y2 - y1:7.3f} {PAD_LAYER}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("width", type=float)
    parser.add_argument("height", type=float)
    parser.add_argument("--format", choices=["list", "toml", "psm", "table"], default="list")
    parser.add_argument("--rail", default="VDD")
    parser.add_argument("--volts", type=float, default=0.7)
    args = parser.parse_args()

    if args.format == "list":
        for x, y, rail in bumps(args.width, args.height):
            print(f"{x:.3f} {y:.3f} {rail}")
    elif args.format == "toml":
        print("[power]")
        for rail in ("VDD", "VSS"):
            points = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in sources(args.width, args.height, rail))
            print(f"sources.{rail} = [{points}]")
    elif args.format == "table":
        print("\n".join(bump_table(args.width, args.height)))
    else:
        for x, y in sources(args.width, args.height, args.rail):
            volts = args.volts if args.rail == "VDD" else 0.0
            print(f"{x:.3f},{y:.3f},1.0,{volts}")


if __name__ == "__main__":
    main()

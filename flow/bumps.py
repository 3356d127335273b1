#!/usr/bin/env python3
import argparse

PITCH = 50.0
OFFSET = 25.0
PAD = 16.0
SOURCE_ACROSS = 5.0  # two strap pitches, so every point is on a strap centre
SOURCE_ALONG = 6.0
EDGE = 0.5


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("width", type=float)
    parser.add_argument("height", type=float)
    parser.add_argument("--format", choices=["list", "toml", "psm"], default="list")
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
    else:
        for x, y in sources(args.width, args.height, args.rail):
            volts = args.volts if args.rail == "VDD" else 0.0
            print(f"{x:.3f},{y:.3f},1.0,{volts}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import pathlib
import sys

import klayout.db as kdb
import klayout.lay as klay

TILE = 2.0
GAP = 25.0
TEXT = 5.0
GATE_RADIUS = 6.0
SCALES = (1.0, 1.25)  # static drop is linear in current, so a higher power scales the burst's drop
PALETTE = ["#30123b", "#4145ab", "#4675ed", "#39a2fc", "#1bcfd4", "#24eca6", "#61fc6c", "#a4fc3b", "#d1e834",
           "#f3c63a", "#fe9b2d", "#f36315", "#d93806", "#b11901", "#7a0403"]


def read_summary(path):
    summary = {"sram": [], "bump": []}
    for line in path.read_text().splitlines():
        key, *values = line.split()
        if key == "die":
            summary["die"] = tuple(float(value) for value in values)
        elif key == "power":
            summary["power"] = dict(zip(values[0::2], (float(value) for value in values[1::2])))
        elif key == "sram":
            summary["sram"].append(tuple(float(value) for value in values[1:]))
        elif key == "bump":
            summary["bump"].append((values[0], float(values[1]), float(values[2])))
    return summary


# PSM writes one line per supply pin: instance, terminal, layer, x and y in um, voltage.
def read_voltages(path):
    points = []
    for line in path.read_text().splitlines():
        fields = [field.strip() for field in line.split(",")]
        try:
            points.append((fields[0], float(fields[-3]), float(fields[-2]), float(fields[-1])))
        except (ValueError, IndexError):
            continue
    if not points:
        sys.exit(f"{path}: no voltages")
    return points


# Before the clock tree each clock gate drives all of its registers' clock pins alone, which the tree will
# spread over its buffers. Drops within 6 um of a gate are counted apart.
def tiles(points, level):
    gates = [(x, y) for name, x, y, volts in points if name.endswith("u_icg")]
    worst = {}
    elsewhere = 0.0
    for name, x, y, volts in points:
        key = (int(x // TILE), int(y // TILE))
        drop = abs(volts - level)
        worst[key] = max(worst.get(key, 0.0), drop)
        if all((x - gx) ** 2 + (y - gy) ** 2 > GATE_RADIUS ** 2 for gx, gy in gates):
            elsewhere = max(elsewhere, drop)
    return worst, elsewhere


# PSM in the flow writes NET.voltage, sign-off's ir writes NET.voltage.csv, in the same columns.
def voltage_file(folder, net):
    for name in (f"{net}.voltage", f"{net}.voltage.csv"):
        if (folder / name).exists():
            return folder / name
    sys.exit(f"{folder}: no voltages of {net}")


# The worst drop of each rail, at the burst's power and scaled, with the supply pin where it occurs
def write_report(path, points, volts, title):
    lines = [f"# {title}"] if title else []
    lines.append(f"{'rail':<4} {'scale':>5} {'supply_V':>8} {'worst_mV':>8} {'worst_pct':>9} {'x':>9} {'y':>9} "
                 "instance")
    for rail, rail_points in points.items():
        level = volts if rail == "VDD" else 0.0
        name, x, y, value = max(rail_points, key=lambda point: abs(point[3] - level))
        for scale in SCALES:
            drop = scale * abs(value - level)
            lines.append(f"{rail:<4} {scale:5.2f} {volts:8.3f} {1e3 * drop:8.2f} {100 * drop / volts:9.2f} {x:9.3f} "
                         f"{y:9.3f} {name}")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_dir", type=pathlib.Path)
    parser.add_argument("--summary", type=pathlib.Path)
    parser.add_argument("--voltages", type=pathlib.Path)
    parser.add_argument("--title")
    parser.add_argument("--out", type=pathlib.Path)
    parser.add_argument("--report", type=pathlib.Path, help="table of the worst drop of each rail and its place")
    args = parser.parse_args()
    ir_dir = args.ir_dir
    summary = read_summary(args.summary or ir_dir / "summary.txt")
    voltages = args.voltages or ir_dir
    width, height = summary["die"]
    volts = summary["power"]["volts"]
    points = {rail: read_voltages(voltage_file(voltages, rail)) for rail in ("VDD", "VSS")}
    maps = {"VDD": tiles(points["VDD"], volts), "VSS": tiles(points["VSS"], 0.0)}
    peak = max(elsewhere for worst, elsewhere in maps.values())

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("DROP_MAP")
    colours = [layout.layer(index, 0) for index in range(len(PALETTE))]
    outline = layout.layer(100, 0)
    label = layout.layer(101, 0)
    sram_layer = layout.layer(102, 0)
    bump_layers = {"VDD": layout.layer(103, 0), "VSS": layout.layer(104, 0)}
    writer = kdb.TextGenerator.default_generator()

    def text(string, x, y, size=TEXT):
        region = writer.text(string, layout.dbu, size)
        top.shapes(label).insert(region.moved(kdb.Point(round(x / layout.dbu), round(y / layout.dbu))))

    for panel, (rail, (worst, elsewhere)) in enumerate(maps.items()):
        left = panel * (width + GAP)
        for (column, row), drop in worst.items():
            index = min(len(PALETTE) - 1, int(len(PALETTE) * drop / peak)) if peak > 0 else 0
            box = kdb.DBox(left + column * TILE, row * TILE, left + (column + 1) * TILE, (row + 1) * TILE)
            top.shapes(colours[index]).insert(box)
        top.shapes(outline).insert(kdb.DPath([kdb.DPoint(left, 0), kdb.DPoint(left + width, 0),
                                              kdb.DPoint(left + width, height), kdb.DPoint(left, height),
                                              kdb.DPoint(left, 0)], 0.6))
        for x1, y1, x2, y2 in summary["sram"]:
            top.shapes(sram_layer).insert(kdb.DBox(left + x1, y1, left + x2, y2))
        for bump_rail, x, y in summary["bump"]:
            if bump_rail == rail:
                top.shapes(bump_layers[rail]).insert(kdb.DBox(left + max(0.0, x - 8.0), max(0.0, y - 8.0),
                                                              left + min(width, x + 8.0), min(height, y + 8.0)))
        worst_mv = 1e3 * max(worst.values())
        text(f"{rail}: worst {worst_mv:.1f} mV ({100 * worst_mv / 1e3 / volts:.2f}%), {1e3 * elsewhere:.1f} mV off clock "
             "gates", left, height + 4.0)

    legend_y = -22.0
    step = (2 * width + GAP) / len(PALETTE)
    for index in range(len(PALETTE)):
        top.shapes(colours[index]).insert(kdb.DBox(index * step, legend_y, (index + 1) * step, legend_y + 6.0))
    text("0 mV", 0.0, legend_y - 8.0)
    text(f"{1e3 * peak:.1f} mV and more", 2 * width + GAP - 75.0, legend_y - 8.0)
    power = summary["power"]
    if args.title:
        text(args.title, 0.0, height + 14.0)
    else:
        text(f"Static IR drop estimate before the clock tree: logic {power['logic_mw']:.1f} mW at activity "
             f"{power['activity']:.2f}, SRAMs {power['sram_mw']:.1f} mW, bump pads outlined", 0.0, height + 14.0)

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.add_missing_layers()
    styles = {outline: ("#000000", False), label: ("#000000", True), sram_layer: ("#ffffff", False),
              bump_layers["VDD"]: ("#ff00ff", False), bump_layers["VSS"]: ("#ff00ff", False)}
    styles.update({layer: (colour, True) for layer, colour in zip(colours, PALETTE)})
    nodes = view.begin_layers()
    while not nodes.at_end():
        node = nodes.current()
        colour, filled = styles[node.layer_index()]
        node.frame_color = int(colour[1:], 16)
        node.fill_color = int(colour[1:], 16)
        node.dither_pattern = 0 if filled else 1
        node.width = 2
        view.set_layer_properties(nodes, node)
        nodes.next()
    view.max_hier()
    view.zoom_box(kdb.DBox(-5.0, legend_y - 14.0, 2 * width + GAP + 5.0, height + 24.0))
    image = args.out or ir_dir / "drop_map.png"
    view.save_image(str(image), 1800, 1000)
    for rail, (worst, elsewhere) in maps.items():
        print(f"{rail}: worst {1e3 * max(worst.values()):.1f} mV, away from clock gates {1e3 * elsewhere:.1f} mV")
    print(f"{image} written")
    if args.report:
        write_report(args.report, points, volts, args.title)
        print(f"{args.report} written")


if __name__ == "__main__":
    main()

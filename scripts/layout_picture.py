#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import sys

import klayout.db as kdb
import klayout.lay as klay
import numpy

PROJECT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(PROJECT / "flow"))
import bumps  # noqa: E402

PLATFORM = pathlib.Path(os.path.expandvars("$FLOW_HOME/platforms/asap7/lef"))
LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeregfile_64x64.lef", "fakeram_256x64.lef", "fakeregfile_128x64.lef"]
SRAMS = {"fakeregfile_64x64": "bank", "fakeram_256x64": "line", "fakeregfile_128x64": "window"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BIN = 2.0  # um, the side of a density bin
DENSITY_STEPS = [0.1, 0.3, 0.45, 0.55, 0.65]
SCALE_BAR = 20.0
MARGIN = 4.0
LINE_WIDTH = 2  # pixels at twice the resolution of the picture
# The advance of a character of KLayout's stroke font in text heights, measured on its rendering
ADVANCE = {"i": 0.44, "l": 0.44, "t": 0.53, "r": 0.66, "f": 0.66, " ": 0.76, "m": 1.45, "w": 1.14, "%": 1.14,
           "-": 1.2}

# COLOURS
BACKGROUND = "#ffffff"
INK = 0x202020
DENSITY_COLOURS = [0xdde5ee, 0xb9c8da, 0x8ea6c2, 0x5f7fa6, 0x34547e]
SRAM_COLOURS = {"bank": (0xf6d28c, 0x8a5a00), "line": (0xb9ddb1, 0x2f6b2a), "window": (0xd5c4ee, 0x57358f)}
RAIL_COLOURS = {"VDD": 0xd9480f, "VSS": 0x1c6fb8}
KEEPOUT_COLOUR = 0x303030


# DEF AND LEF
def macro_sizes():
    sizes = {}
    for name in LEFS:
        text = (PLATFORM / name).read_text()
        for macro, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text,
                                               re.M | re.S):
            sizes[macro] = (float(width), float(height))
    return sizes


def statements(handle):
    pending = []
    for line in handle:
        pending += line.split()
        if pending and (pending[-1] == ";" or pending[0] == "END"):
            yield pending
            pending = []


def read_def(path):
    design = {"units": None, "die": None, "components": [], "keepouts": []}
    section = None
    with open(path) as handle:
        for words in statements(handle):
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "BLOCKAGES":
                    break
                section = None
            elif words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                design["die"] = numbers[:4]
            elif words[0] in ("COMPONENTS", "BLOCKAGES", "NETS", "SPECIALNETS", "PINS"):
                section = words[0]
            elif section == "COMPONENTS" and words[0] == "-":
                for status in ("PLACED", "FIXED"):
                    if status in words:
                        at = words.index(status)
                        design["components"].append((words[1], words[2], float(words[at + 2]),
                                                     float(words[at + 3]), words[at + 5]))
            elif section == "BLOCKAGES" and words[:2] == ["-", "PLACEMENT"] and "RECT" in words \
                    and "SOFT" not in words and "PARTIAL" not in words:
                numbers = [float(word) for word in words[words.index("RECT"):] if re.fullmatch(r"-?\d+", word)]
                design["keepouts"].append(numbers[:4])
    if design["units"] is None or design["die"] is None:
        sys.exit(f"{path}: no UNITS or DIEAREA")
    scale = 1.0 / design["units"]
    design["die"] = [value * scale for value in design["die"]]
    design["components"] = [(name, master, x * scale, y * scale, orient)
                            for name, master, x, y, orient in design["components"]]
    design["keepouts"] = [[value * scale for value in box] for box in design["keepouts"]]
    return design


def outline(master, x, y, orient, sizes):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def sram_label(name, master):
    index = re.search(r"\[(\d+)\\?\]", name)
    return SRAMS[master] + (f" {index.group(1)}" if index else "")


# CELL DENSITY
# Cell area is binned by cell centre and averaged over each bin's neighbours. Bins under an SRAM or the keep-out
# are left out of the average, so that the shade shows the density of the area where cells can go.
def cell_density(cells, blocked_boxes, die):
    x1, y1, x2, y2 = die
    columns = int(numpy.ceil((x2 - x1) / BIN))
    rows = int(numpy.ceil((y2 - y1) / BIN))
    area = numpy.zeros((rows, columns))
    for left, bottom, right, top in cells:
        column = min(int(((left + right) / 2 - x1) / BIN), columns - 1)
        row = min(int(((bottom + top) / 2 - y1) / BIN), rows - 1)
        area[row, column] += (right - left) * (top - bottom)

    centre_x = x1 + (numpy.arange(columns) + 0.5) * BIN
    centre_y = y1 + (numpy.arange(rows) + 0.5) * BIN
    open_bins = numpy.ones((rows, columns), dtype=bool)
    for left, bottom, right, top in blocked_boxes:
        open_bins[numpy.ix_((centre_y > bottom) & (centre_y < top), (centre_x > left) & (centre_x < right))] = False

    total = numpy.zeros((rows, columns))
    count = numpy.zeros((rows, columns))
    padded_area = numpy.pad(area * open_bins, 1)
    padded_open = numpy.pad(open_bins.astype(float), 1)
    for dy in (0, 1, 2):
        for dx in (0, 1, 2):
            total += padded_area[dy:dy + rows, dx:dx + columns]
            count += padded_open[dy:dy + rows, dx:dx + columns]
    return numpy.where(open_bins, total / numpy.maximum(count, 1.0) / (BIN * BIN), 0.0)


# PICTURE
def text_width(string, size):
    return size * sum(ADVANCE.get(character, 0.94) for character in string)


class Picture:
    def __init__(self):
        self.layout = kdb.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.layers = []

    def layer(self, fill, frame, pattern=0, width=1):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, fill, frame, pattern, width))
        return index

    def box(self, layer, x1, y1, x2, y2):
        self.top.shapes(layer).insert(kdb.DBox(x1, y1, x2, y2))

    def region(self, layer, region):
        self.top.shapes(layer).insert(region)

    def label(self, layer, string, x, y, size, align="left", vertical=False):
        text = kdb.DText(string, kdb.DTrans(kdb.DTrans.R90 if vertical else kdb.DTrans.R0, kdb.DVector(x, y)))
        text.size = size
        text.halign = {"left": kdb.DText.HAlignLeft, "centre": kdb.DText.HAlignCenter,
                       "right": kdb.DText.HAlignRight}[align]
        text.valign = kdb.DText.VAlignCenter
        self.top.shapes(layer).insert(text)
        return text_width(string, size)

    def save(self, png, box, width):
        view = klay.LayoutView()
        view.set_config("background-color", BACKGROUND)
        view.set_config("grid-visible", "false")
        view.set_config("cell-box-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-font", "2")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-color", f"#{INK:06x}")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for index, fill, frame, pattern, line in reversed(self.layers):
            properties = klay.LayerProperties()
            properties.source_layer_index = index
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = pattern
            properties.width = line
            view.insert_layer(view.end_layers(), properties)
        height = round(width * box.height() / box.width())
        view.save_image_with_options(png, width, height, LINE_WIDTH, 2, 0, box, False)
        return height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    design = read_def(args.def_file)
    sizes = macro_sizes()
    missing = {master for _, master, _, _, _ in design["components"] if master not in sizes}
    if missing:
        sys.exit(f"no LEF size for {', '.join(sorted(missing))}")
    srams = [(sram_label(name, master), SRAMS[master], outline(master, x, y, orient, sizes))
             for name, master, x, y, orient in design["components"] if master in SRAMS]
    if not srams:
        sys.exit(f"{args.def_file}: no SRAM macros")
    keepouts = design["keepouts"]
    if not keepouts:
        sys.exit(f"{args.def_file}: no placement blockage")
    cells = [outline(master, x, y, orient, sizes) for _, master, x, y, orient in design["components"]
             if master not in SRAMS and not PHYSICAL.match(master)]
    x1, y1, x2, y2 = design["die"]
    density = cell_density(cells, [box for _, _, box in srams] + keepouts, design["die"])

    # LAYERS, TOP FIRST
    picture = Picture()
    # Text takes the view's text colour. The layer's frame colour would mark each text origin with a dot, so the
    # text layer is white.
    text_layer = picture.layer(0xffffff, 0xffffff)
    ink_layer = picture.layer(INK, INK)
    backing_layer = picture.layer(0xffffff, 0xffffff)
    rail_layers = {rail: picture.layer(colour, colour, 1, 2) for rail, colour in RAIL_COLOURS.items()}
    keepout_layer = picture.layer(KEEPOUT_COLOUR, KEEPOUT_COLOUR, 5, 2)
    sram_layers = {kind: picture.layer(fill, frame, 0, 2) for kind, (fill, frame) in SRAM_COLOURS.items()}
    die_layer = picture.layer(INK, INK, 1, 2)
    density_layers = [picture.layer(colour, colour) for colour in DENSITY_COLOURS]

    # DIE AND CELLS
    picture.box(die_layer, x1, y1, x2, y2)
    levels = numpy.digitize(density, DENSITY_STEPS) - 1
    for level, layer in enumerate(density_layers):
        region = kdb.Region()
        for row, column in zip(*numpy.nonzero(levels == level)):
            left = x1 + column * BIN
            bottom = y1 + row * BIN
            region.insert(kdb.DBox(left, bottom, min(left + BIN, x2), min(bottom + BIN, y2)).to_itype(0.001))
        picture.region(layer, region.merged())

    # SRAMS, KEEP-OUT AND BUMPS
    size = 3.0
    for label, kind, (left, bottom, right, top) in srams:
        picture.box(sram_layers[kind], left, bottom, right, top)
        vertical = text_width(label, size) > right - left - 1.0
        picture.label(text_layer, label, (left + right) / 2, (bottom + top) / 2, size, "centre", vertical)

    for left, bottom, right, top in keepouts:
        picture.box(keepout_layer, left, bottom, right, top)
        width = picture.label(text_layer, "keep-out", (left + right) / 2, top - 3.0, 2.4, "centre")
        picture.box(backing_layer, (left + right - width) / 2, top - 4.6, (left + right + width) / 2, top - 1.4)

    half = bumps.PAD / 2
    for x, y, rail in bumps.bumps(x2 - x1, y2 - y1):
        left, bottom, right, top = max(x1, x - half), max(y1, y - half), min(x2, x + half), min(y2, y + half)
        picture.box(rail_layers[rail], left, bottom, right, top)
        width = picture.label(text_layer, rail, left + 1.0, top - 2.2, 2.4)
        picture.box(backing_layer, left + 0.5, top - 3.8, left + 1.0 + width, top - 0.6)

    # SCALE AND KEY
    size = 2.6
    y = y1 - 8.0
    picture.box(ink_layer, x1, y - 0.5, x1 + SCALE_BAR, y + 0.5)
    for end in (x1, x1 + SCALE_BAR):
        picture.box(ink_layer, end - 0.25, y - 1.8, end + 0.25, y + 1.8)
    picture.label(text_layer, f"{SCALE_BAR:.0f} um", x1 + SCALE_BAR / 2, y + 3.2, size, "centre")

    x = x1 + SCALE_BAR + 8.0
    x += picture.label(text_layer, "cell density", x, y, size) + 1.5
    for step, layer in zip(DENSITY_STEPS, density_layers):
        picture.box(layer, x, y - 1.8, x + 3.6, y + 1.8)
        x += 4.4 + picture.label(text_layer, f"{100 * step:.0f}%", x + 4.4, y, size) + 1.0
    x += 5.0
    for rail, layer in rail_layers.items():
        picture.box(layer, x, y - 1.8, x + 3.6, y + 1.8)
        x += 4.4 + picture.label(text_layer, f"{rail} bump", x + 4.4, y, size) + 3.0

    view_box = kdb.DBox(x1 - MARGIN, y - 4.0, max(x2 + MARGIN, x), y2 + MARGIN)
    height = picture.save(args.png, view_box, args.width)
    print(f"{args.png}: {args.width} x {height} px, {len(srams)} SRAMs, {len(cells)} cells, "
          f"{len(keepouts)} keep-out")


if __name__ == "__main__":
    main()

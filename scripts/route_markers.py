import argparse
import collections
import os
import re
import struct
import sys
import zlib

import numpy
import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("markers")
parser.add_argument("--log", help="detailed-route log whose last violation table the report may not exceed")
parser.add_argument("--tile", type=float, default=5.0)
parser.add_argument("--png")
parser.add_argument("--tiles-csv")
parser.add_argument("--top", type=int, default=12)
args = parser.parse_args()


def fail(message):
    print(f"route_markers: {message}", file=sys.stderr)
    sys.exit(1)


# MARKER REPORT
# Any line outside the three known forms stops the script, so that a changed report format is never read as fewer
# markers.
type_line = re.compile(r"violation type: (.+)")
sources_line = re.compile(r"\tsrcs:((?: \S+)*)")
box_line = re.compile(r"\tbbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\) on Layer (\S+)")

markers = []
with open(args.markers) as report:
    for number, line in enumerate(report, 1):
        text = line.rstrip("\n")
        if not text.strip():
            continue
        open_marker = markers and "layer" not in markers[-1]
        match = type_line.fullmatch(text)
        if match and not open_marker:
            markers.append({"type": match.group(1), "sources": []})
            continue
        match = sources_line.fullmatch(text)
        if match and open_marker:
            markers[-1]["sources"] = match.group(1).split()
            continue
        match = box_line.fullmatch(text)
        if match and open_marker:
            markers[-1]["box"] = [float(value) for value in match.groups()[:4]]
            markers[-1]["layer"] = match.group(5)
            continue
        fail(f"{args.markers}:{number}: line not understood: {text}")
if markers and "layer" not in markers[-1]:
    fail(f"{args.markers}: last marker has no box")

# The report lists fewer end-of-line keep-outs than the log's last table counts, so a layer may hold fewer markers
# there but never more.
log_notes = []
if args.log:
    with open(args.log) as log:
        text = log.read()
    tables = re.findall(r"Viol/Layer((?:[ \t]+\S+)+)\n((?:.*\d[ \t]*\n)+?)\[INFO", text)
    if not tables:
        fail(f"{args.log}: no violation table")
    header, body = tables[-1]
    log_layers = header.split()
    logged = collections.Counter()
    for row in body.splitlines():
        counts = row.split()[-len(log_layers):]
        if len(counts) != len(log_layers) or not all(count.isdigit() for count in counts):
            fail(f"{args.log}: table row not understood: {row}")
        for layer, count in zip(log_layers, counts):
            logged[layer] += int(count)
    reported = collections.Counter(marker["layer"] for marker in markers)
    for layer in sorted(set(logged) | set(reported)):
        if reported[layer] > logged[layer]:
            fail(f"{args.markers} holds {reported[layer]} markers on {layer}, the log counts {logged[layer]}")
        if reported[layer] < logged[layer]:
            log_notes.append(f"{layer}: {reported[layer]} in the report, {logged[layer]} in the log")

# DATABASE
if not os.path.isfile(args.database):
    fail(f"{args.database}: no such database")
db = odb.dbDatabase.create()
odb.read_db(db, args.database)
block = db.getChip().getBlock()
if block is None:
    fail(f"{args.database}: no block")
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_width, die_height = die.xMax() / dbu, die.yMax() / dbu


def microns(box):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


macros = []
cells = []
master_pins = {}
for inst in block.getInsts():
    master = inst.getMaster()
    box = microns(inst.getBBox())
    if master.isBlock():
        macros.append(box)
        continue
    name = master.getName()
    if name not in master_pins:
        signal_pins = [term for term in master.getMTerms() if term.getSigType() not in ("POWER", "GROUND")]
        m2_pins = {term.getName() for term in signal_pins for pin in term.getMPins() for shape in pin.getGeometry()
                   if shape.getTechLayer() is not None and shape.getTechLayer().getName() == "M2"}
        master_pins[name] = (len(signal_pins), len(m2_pins))
    nets = {term.getNet().getName(): term.getMTerm().getName() for term in inst.getITerms()
            if term.getNet() is not None and term.getNet().getSigType() not in ("POWER", "GROUND")}
    cells.append((box, name, nets))
if not cells:
    fail(f"{args.database}: no standard cells")

keepouts = [microns(blockage.getBBox()) for blockage in block.getBlockages()]
site_width = block.getRows()[0].getSite().getWidth() / dbu

# Core straps on M5 are vertical, and each one stands on a V2 to V4 stack at every rail it crosses.
straps = []
for net in block.getNets():
    if not net.isSpecial():
        continue
    for swire in net.getSWires():
        for wire in swire.getWires():
            if wire.isVia() or wire.getTechLayer().getName() != "M5":
                continue
            box = [wire.xMin() / dbu, wire.yMin() / dbu, wire.xMax() / dbu, wire.yMax() / dbu]
            if box[3] - box[1] > 10 * (box[2] - box[0]):
                straps.append(box)
if not straps:
    fail(f"{args.database}: no M5 straps")

# INSTANCE INDEX
bucket = 1.0
index = collections.defaultdict(list)
for number, (box, _, _) in enumerate(cells):
    for x in range(int(box[0] // bucket), int(box[2] // bucket) + 1):
        for y in range(int(box[1] // bucket), int(box[3] // bucket) + 1):
            index[(x, y)].append(number)


def cells_near(box, margin):
    found = set()
    for x in range(int((box[0] - margin) // bucket), int((box[2] + margin) // bucket) + 1):
        for y in range(int((box[1] - margin) // bucket), int((box[3] + margin) // bucket) + 1):
            found.update(index.get((x, y), ()))
    return [number for number in found
            if cells[number][0][0] <= box[2] + margin and cells[number][0][2] >= box[0] - margin
            and cells[number][0][1] <= box[3] + margin and cells[number][0][3] >= box[1] - margin]


# ATTRIBUTION
# Each source net is matched to the pins of the cells within 0.1 um of the marker. Two nets on one cell are a clash
# inside that cell, which no spacing between cells can mend. A marker without a pin goes to the cell under its
# centre, else to the nearest cell within half a micron.
power_nets = {net.getName() for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")}
for marker in markers:
    box = marker["box"]
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    marker["centre"] = centre
    nets = [source[4:] for source in marker["sources"] if source.startswith("net:")]
    nearby = cells_near(box, 0.1)
    owners = [[number for number in nearby if net in cells[number][2]] for net in nets]
    marker["cell"] = None
    marker["pins"] = None
    if any(net in power_nets for net in nets) or any(source.startswith("inst:") for source in marker["sources"]):
        marker["kind"] = "power or cell shape"
    elif len(nets) == 2 and owners[0] and owners[1]:
        shared = set(owners[0]) & set(owners[1])
        marker["kind"] = "two pins of one cell" if shared else "pins of two cells"
        marker["cell"] = min(shared) if shared else owners[0][0]
        if shared:
            marker["pins"] = "/".join(sorted(cells[marker["cell"]][2][net] for net in nets))
    elif any(owners):
        marker["kind"] = "pin and wire" if len(nets) == 2 else "one net at its pin"
        marker["cell"] = next(owner[0] for owner in owners if owner)
    else:
        marker["kind"] = "wires only"
    if marker["cell"] is None:
        under = cells_near([centre[0], centre[1]] * 2, 0.0)
        near = under or cells_near([centre[0], centre[1]] * 2, 0.5)
        if near:
            marker["cell"] = min(near, key=lambda number: abs((cells[number][0][0] + cells[number][0][2]) / 2
                                                              - centre[0]))


def box_distance(points, boxes):
    if not boxes:
        return numpy.full(len(points), numpy.inf)
    boxes = numpy.array(boxes)
    dx = numpy.maximum(0, numpy.maximum(boxes[None, :, 0] - points[:, None, 0], points[:, None, 0] - boxes[None, :, 2]))
    dy = numpy.maximum(0, numpy.maximum(boxes[None, :, 1] - points[:, None, 1], points[:, None, 1] - boxes[None, :, 3]))
    return numpy.hypot(dx, dy).min(axis=1)


marker_points = numpy.array([marker["centre"] for marker in markers]).reshape(-1, 2)
cell_points = numpy.array([((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box, _, _ in cells])
cell_areas = numpy.array([(box[2] - box[0]) * (box[3] - box[1]) for box, _, _ in cells])

# TILES
columns = int(numpy.ceil(die_width / args.tile))
rows = int(numpy.ceil(die_height / args.tile))


def tile_of(points):
    column = numpy.clip((points[:, 0] // args.tile).astype(int), 0, columns - 1)
    row = numpy.clip((points[:, 1] // args.tile).astype(int), 0, rows - 1)
    return column, row


def blocked_area(boxes):
    area = numpy.zeros((columns, rows))
    for box in boxes:
        for column in range(columns):
            overlap_x = min(box[2], (column + 1) * args.tile) - max(box[0], column * args.tile)
            if overlap_x <= 0:
                continue
            for row in range(rows):
                overlap_y = min(box[3], (row + 1) * args.tile) - max(box[1], row * args.tile)
                if overlap_y > 0:
                    area[column, row] += overlap_x * overlap_y
    return area


tile_x = numpy.minimum((numpy.arange(columns) + 1) * args.tile, die_width) - numpy.arange(columns) * args.tile
tile_y = numpy.minimum((numpy.arange(rows) + 1) * args.tile, die_height) - numpy.arange(rows) * args.tile
free_area = numpy.outer(tile_x, tile_y) - blocked_area(macros) - blocked_area(keepouts)
free_area = numpy.maximum(free_area, 0)

cell_area = numpy.zeros((columns, rows))
pin_count = numpy.zeros((columns, rows))
m2_pin_count = numpy.zeros((columns, rows))
column, row = tile_of(cell_points)
numpy.add.at(cell_area, (column, row), cell_areas)
numpy.add.at(pin_count, (column, row), [master_pins[name][0] for _, name, _ in cells])
numpy.add.at(m2_pin_count, (column, row), [master_pins[name][1] for _, name, _ in cells])

marker_count = numpy.zeros((columns, rows))
m2_marker_count = numpy.zeros((columns, rows))
column, row = tile_of(marker_points)
numpy.add.at(marker_count, (column, row), 1)
numpy.add.at(m2_marker_count, (column, row), [marker["layer"] == "M2" for marker in markers])

usable = free_area > 0.25 * args.tile ** 2
density = numpy.where(usable, cell_area / numpy.maximum(free_area, 1e-9), 0)
pin_density = numpy.where(usable, pin_count / numpy.maximum(free_area, 1e-9), 0)
m2_pin_density = numpy.where(usable, m2_pin_count / numpy.maximum(free_area, 1e-9), 0)

# REPORT
print(f"{len(markers)} markers, {len(cells)} cells, {len(macros)} macros, {len(straps)} M5 straps, "
      f"{columns} x {rows} tiles of {args.tile:g} um")
for note in log_notes:
    print(f"fewer in the report than in the log, {note}")

print("\nMarkers by type and layer")
layers = sorted({marker["layer"] for marker in markers}, key=lambda name: (name[1:].isdigit() and int(name[1:]), name))
by_type = collections.Counter((marker["type"], marker["layer"]) for marker in markers)
print(f"{'type':<28}" + "".join(f"{layer:>7}" for layer in layers) + f"{'total':>8}")
for kind in sorted({kind for kind, _ in by_type}):
    print(f"{kind:<28}" + "".join(f"{by_type[(kind, layer)]:>7}" for layer in layers)
          + f"{sum(by_type[(kind, layer)] for layer in layers):>8}")


def banded(values, bands, label, cell_values):
    print(f"\n{label}")
    print(f"{'band':<16}{'markers':>9}{'share':>8}{'cell um2':>10}{'per 100 um2':>13}")
    edges = [0, 0] + list(bands) + [numpy.inf]
    for low, high in zip(edges[:-1], edges[1:]):
        if high == 0:
            inside, covered, name = values == 0, cell_values == 0, "0"
        else:
            inside = (values > low) & (values <= high)
            covered = (cell_values > low) & (cell_values <= high)
            name = f"{low:g} to {high:g}" if high != numpy.inf else f"over {low:g}"
        area = cell_areas[covered].sum()
        rate = 100 * inside.sum() / area if area else float("nan")
        print(f"{name:<16}{int(inside.sum()):>9}{inside.mean() if len(values) else 0:>8.1%}{area:>10.0f}{rate:>13.2f}")


def strap_distance(points):
    if len(points) == 0:
        return numpy.zeros(0)
    boxes = numpy.array(straps)
    inside_y = (points[:, None, 1] >= boxes[None, :, 1]) & (points[:, None, 1] <= boxes[None, :, 3])
    dx = numpy.maximum(0, numpy.maximum(boxes[None, :, 0] - points[:, None, 0], points[:, None, 0] - boxes[None, :, 2]))
    return numpy.where(inside_y, dx, numpy.inf).min(axis=1)


banded(box_distance(marker_points, macros), [0.5, 2, 5, 10], "Distance to the nearest macro (um), 0 over it",
       box_distance(cell_points, macros))
banded(box_distance(marker_points, keepouts), [2, 5, 10, 20], "Distance to the keep-out (um), 0 inside it",
       box_distance(cell_points, keepouts))
banded(strap_distance(marker_points), [0.3, 0.6, 1.2, 2.4], "Distance across to the nearest M5 strap (um), 0 under it",
       strap_distance(cell_points))

print("\nTiles by cell density")
print(f"{'density':<16}{'tiles':>7}{'markers':>9}{'per tile':>10}{'M2 per tile':>13}{'pins/um2':>10}")
for low, high in zip(numpy.arange(0, 1.0, 0.1), numpy.arange(0.1, 1.1, 0.1)):
    chosen = usable & (density >= low) & ((density < high) if high < 1.0 else True)
    if chosen.sum():
        print(f"{low:.1f} to {high:.1f}{'':<6}{int(chosen.sum()):>7}{int(marker_count[chosen].sum()):>9}"
              f"{marker_count[chosen].mean():>10.1f}{m2_marker_count[chosen].mean():>13.1f}"
              f"{pin_density[chosen].mean():>10.2f}")

print("\nTiles by signal pins per um2")
edges = numpy.quantile(pin_density[usable], numpy.linspace(0, 1, 6))
print(f"{'pins/um2':<16}{'tiles':>7}{'markers':>9}{'per tile':>10}{'M2 per tile':>13}{'density':>10}")
for number, (low, high) in enumerate(zip(edges[:-1], edges[1:])):
    chosen = usable & (pin_density >= low) & ((pin_density < high) if number < 4 else True)
    if chosen.sum():
        print(f"{low:.2f} to {high:.2f}{'':<4}{int(chosen.sum()):>7}{int(marker_count[chosen].sum()):>9}"
              f"{marker_count[chosen].mean():>10.1f}{m2_marker_count[chosen].mean():>13.1f}"
              f"{density[chosen].mean():>10.2f}")

print("\nCorrelation over tiles with at least a quarter free (Pearson, markers per tile)")
for label, values in (("cell density", density), ("signal pins per um2", pin_density),
                      ("M2 signal pins per um2", m2_pin_density)):
    with numpy.errstate(invalid="ignore", divide="ignore"):
        print(f"{label:<28}{numpy.corrcoef(values[usable], marker_count[usable])[0, 1]:>7.2f}")

print("\nMasters by markers (attributed to a pin, under or beside the marker)")
instances = collections.Counter(name for _, name, _ in cells)
master_area = collections.defaultdict(float)
for (box, name, _), area in zip(cells, cell_areas):
    master_area[name] += area
attributed = collections.Counter(cells[marker["cell"]][1] for marker in markers if marker["cell"] is not None)
m2_attributed = collections.Counter(cells[marker["cell"]][1] for marker in markers
                                    if marker["cell"] is not None and marker["layer"] == "M2")
total_area = cell_areas.sum()
print(f"{'master':<28}{'cells':>7}{'area share':>12}{'markers':>9}{'share':>8}{'M2':>7}{'per cell':>10}")
for name, count in attributed.most_common(args.top):
    print(f"{name:<28}{instances[name]:>7}{master_area[name] / total_area:>12.1%}{count:>9}"
          f"{count / len(markers):>8.1%}{m2_attributed[name]:>7}{count / instances[name]:>10.2f}")
unattributed = sum(marker["cell"] is None for marker in markers)
print(f"{'no cell':<28}{'':>7}{'':>12}{unattributed:>9}{unattributed / max(len(markers), 1):>8.1%}")

print("\nMarkers by what they touch")
kinds = collections.Counter(marker["kind"] for marker in markers)
m2_kinds = collections.Counter(marker["kind"] for marker in markers if marker["layer"] == "M2")
print(f"{'kind':<24}{'markers':>9}{'share':>8}{'on M2':>8}")
for kind, count in kinds.most_common():
    print(f"{kind:<24}{count:>9}{count / len(markers):>8.1%}{m2_kinds[kind]:>8}")

print("\nPin pairs of one cell")
pairs = collections.Counter((cells[marker["cell"]][1], marker["pins"]) for marker in markers if marker["pins"])
for (name, pins), count in pairs.most_common(args.top):
    print(f"{name + ' ' + pins:<36}{count:>7}")

# ROW GAPS
row_members = collections.defaultdict(list)
for number, (box, _, _) in enumerate(cells):
    row_members[round(box[1], 3)].append(number)
least_gap = {}
for members in row_members.values():
    members.sort(key=lambda number: cells[number][0][0])
    for left, right in zip(members[:-1], members[1:]):
        gap = max(0, round((cells[right][0][0] - cells[left][0][2]) / site_width))
        least_gap[left] = min(least_gap.get(left, gap), gap)
        least_gap[right] = min(least_gap.get(right, gap), gap)
per_cell = collections.Counter(marker["cell"] for marker in markers if marker["cell"] is not None)
worst = [name for name, count in attributed.most_common(args.top) if count >= 0.3 * instances[name]]
print(f"\nMarkers per cell by the smaller gap to a row neighbour, for {len(worst)} masters with 0.3 or more a cell")
print(f"{'gap (sites)':<16}{'cells':>7}{'markers':>9}{'per cell':>10}")
for label, low, high in (("0", 0, 0), ("1", 1, 1), ("2", 2, 2), ("3 or more", 3, 10 ** 9)):
    chosen = [number for number, (_, name, _) in enumerate(cells)
              if name in worst and low <= least_gap.get(number, 10 ** 9) <= high]
    count = sum(per_cell[number] for number in chosen)
    if chosen:
        print(f"{label:<16}{len(chosen):>7}{count:>9}{count / len(chosen):>10.2f}")

print("\nTiles with the most markers")
print(f"{'tile (um)':<20}{'markers':>9}{'M2':>6}{'density':>9}{'pins/um2':>10}  masters of the markers")
order = numpy.argsort(marker_count, axis=None)[::-1][:args.top]
for flat in order:
    column, row = numpy.unravel_index(flat, marker_count.shape)
    local = collections.Counter(cells[marker["cell"]][1] for marker in markers if marker["cell"] is not None
                                and int(marker["centre"][0] // args.tile) == column
                                and int(marker["centre"][1] // args.tile) == row)
    common = ", ".join(f"{name} {count}" for name, count in local.most_common(3))
    print(f"{column * args.tile:>5.0f} {row * args.tile:>5.0f}{'':<8}{int(marker_count[column, row]):>11}"
          f"{int(m2_marker_count[column, row]):>6}{density[column, row]:>9.2f}{pin_density[column, row]:>10.2f}  {common}")

if args.tiles_csv:
    with open(args.tiles_csv, "w") as table:
        table.write("x_um,y_um,free_um2,cell_density,pins_per_um2,m2_pins_per_um2,markers,m2_markers\n")
        for column in range(columns):
            for row in range(rows):
                table.write(f"{column * args.tile:g},{row * args.tile:g},{free_area[column, row]:.2f},"
                            f"{density[column, row]:.3f},{pin_density[column, row]:.3f},"
                            f"{m2_pin_density[column, row]:.3f},{int(marker_count[column, row])},"
                            f"{int(m2_marker_count[column, row])}\n")


# PICTURE
# Marker density on the left and cell density on the right, each scaled to its own maximum, with macros and the
# keep-out outlined in white. PNG is written by hand because no imaging module is installed for OpenROAD's Python.
def colour(values):
    anchors = numpy.array([[0, 0, 4], [87, 16, 110], [188, 55, 84], [249, 142, 9], [252, 255, 164]], dtype=float)
    position = numpy.clip(values, 0, 1) * (len(anchors) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(anchors) - 2)
    fraction = (position - low)[..., None]
    return (anchors[low] * (1 - fraction) + anchors[low + 1] * fraction).astype(numpy.uint8)


def panel(values, scale):
    pixels = colour((values / max(values.max(), 1e-9)).T)
    pixels[~usable.T] = (60, 60, 60)
    pixels = numpy.repeat(numpy.repeat(pixels, scale, axis=0), scale, axis=1)
    for box in macros + keepouts:
        left, bottom, right, top = (int(round(value / args.tile * scale)) for value in box)
        right, top = min(right, pixels.shape[1] - 1), min(top, pixels.shape[0] - 1)
        pixels[bottom:top + 1, [left, right]] = 255
        pixels[[bottom, top], left:right + 1] = 255
    return pixels[::-1]


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[line].tobytes() for line in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                      + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


if args.png:
    scale = max(4, int(round(4 * args.tile)))
    left = panel(marker_count, scale)
    right = panel(density, scale)
    gap = numpy.full((left.shape[0], 2 * scale, 3), 255, dtype=numpy.uint8)
    write_png(args.png, numpy.concatenate([left, gap, right], axis=1))
    print(f"\n{args.png}: markers up to {int(marker_count.max())} a tile, cell density up to {density.max():.2f}")

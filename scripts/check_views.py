#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys
import traceback

SUPPLIES = ("VDD", "VSS")
KEPT_OUT = [f"M{index}" for index in range(1, 8)]
MESH_LAYER = "M8"
PAD_LAYER = "M9"
TOLERANCE = 0.0005  # um, half the database unit

failures = 0
checks = 0


def report(name, problems, passed):
    global failures, checks
    checks += 1
    if problems:
        failures += 1
        print(f"FAIL {name}")
        for problem in problems[:20]:
            print(f"     {problem}")
        if len(problems) > 20:
            print(f"     and {len(problems) - 20} more")
    else:
        print(f"PASS {name}: {passed}")


def same(a, b):
    return all(abs(p - q) <= TOLERANCE for p, q in zip(a, b))


def inside(box, outer):
    return (box[0] >= outer[0] - TOLERANCE and box[1] >= outer[1] - TOLERANCE and box[2] <= outer[2] + TOLERANCE
            and box[3] <= outer[3] + TOLERANCE)


def overlaps(a, b):
    return a[0] < b[2] - TOLERANCE and a[2] > b[0] + TOLERANCE and a[1] < b[3] - TOLERANCE and a[3] > b[1] + TOLERANCE


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def clip(box, outer):
    return (max(box[0], outer[0]), max(box[1], outer[1]), min(box[2], outer[2]), min(box[3], outer[3]))


def text(box):
    return f"({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f})"


def describe(placed):
    return "; ".join(f"{where} edge, {layer}, {text(box)}" for where, layer, box in placed) or "no box"


def side(box, outline):
    if box[2] >= outline[2] - TOLERANCE:
        return "east"
    if box[0] <= outline[0] + TOLERANCE:
        return "west"
    if box[3] >= outline[3] - TOLERANCE:
        return "north"
    if box[1] <= outline[1] + TOLERANCE:
        return "south"
    return "inside"


# Area of the union of boxes, by compressing the coordinates
def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    ys = sorted({value for box in boxes for value in (box[1], box[3])})
    area = 0.0
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            if any(box[0] <= x1 and box[2] >= x2 and box[1] <= y1 and box[3] >= y2 for box in boxes):
                area += (x2 - x1) * (y2 - y1)
    return area


# DEF
# The die area, the pins, each with its direction and its boxes in um, and the monitor keep-out. Only unrotated pins
# and rectangular blockages are read, as the flow writes them, and anything else stops the check. Blockages come
# ahead of the nets in a DEF, so reading stops at the nets.
def read_def(path):
    outline = None
    units = None
    pins = {}
    blockages = []
    statement = []
    section = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                values = [float(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
                outline = (values[0], values[1], values[2], values[3])
            elif words[0] in ("PINS", "BLOCKAGES"):
                section = words[0]
            elif words[0] in ("SPECIALNETS", "NETS"):
                break
            elif section and words[:2] == ["END", section]:
                section = None
            elif section:
                statement += words
                if statement[-1] == ";":
                    if section == "PINS":
                        name, pin = def_pin(statement, units)
                        pins[name] = pin
                    else:
                        blockages += def_blockage(statement, units)
                    statement = []
    if outline is None or not pins:
        raise ValueError(f"{path}: no DIEAREA or no PINS section")
    return outline, pins, find_keepout(path, outline, blockages)


def def_pin(words, units):
    name = words[1]
    direction = words[words.index("DIRECTION") + 1]
    boxes = []
    layer = shape = None
    index = 0
    while index < len(words):
        if words[index] == "LAYER":
            layer = words[index + 1]
            shape = [float(words[index + 3]), float(words[index + 4]), float(words[index + 7]),
                     float(words[index + 8])]
        elif words[index] in ("FIXED", "PLACED"):
            x, y, orient = float(words[index + 2]), float(words[index + 3]), words[index + 5]
            if orient != "N" or layer is None:
                raise ValueError(f"pin {name}: orientation {orient} or no layer is not read")
            boxes.append((layer, tuple(value / units for value in
                                       (x + shape[0], y + shape[1], x + shape[2], y + shape[3]))))
            layer = None
        index += 1
    if not boxes:
        raise ValueError(f"pin {name} has no placed box")
    return name, {"direction": direction, "boxes": boxes}


# Each rectangle of a blockage statement as its kind, its layer, its options and its box in um
def def_blockage(words, units):
    if "POLYGON" in words or "RECT" not in words:
        raise ValueError(f"blockage {' '.join(words)}: only rectangles are read")
    kind = words[1]
    layer = words[2] if kind == "LAYER" else None
    first = words.index("RECT")
    options = frozenset(words[index + 1] for index in range(first) if words[index] == "+")
    rectangles = []
    for index, word in enumerate(words):
        if word == "RECT":
            box = tuple(float(words[index + offset]) / units for offset in (2, 3, 6, 7))
            rectangles.append((kind, layer, options, box))
    return rectangles


# The keep-out is the hard placement blockage with a routing blockage of the same box on each of M1 to M7.
def find_keepout(path, outline, blockages):
    placement = {box for kind, layer, options, box in blockages if kind == "PLACEMENT" and not options}
    routing = {}
    for kind, layer, options, box in blockages:
        if kind == "LAYER" and not options:
            routing.setdefault(layer, set()).add(box)
    found = sorted(box for box in placement if all(box in routing.get(layer, ()) for layer in KEPT_OUT))
    if len(found) != 1:
        raise ValueError(f"{path}: {len(found)} hard placement blockages with routing blockages of the same box on M1 "
                         "to M7, not the one of the monitor keep-out")
    if not inside(found[0], outline):
        raise ValueError(f"{path}: the monitor keep-out {text(found[0])} is not inside the die")
    return found[0]


# LEF
def read_lef(path, macro):
    size = None
    pins = {}
    obstructions = {}
    pin = None
    section = None
    layer = None
    in_macro = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[:2] == ["MACRO", macro]:
            in_macro = True
        elif not in_macro:
            continue
        elif words[:2] == ["END", macro]:
            break
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "boxes": []}
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "DIRECTION" and section == "pin":
            pins[pin]["direction"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(word) for word in words[1:5])
            if section == "pin":
                pins[pin]["boxes"].append((layer, box))
            elif section == "obs":
                obstructions.setdefault(layer, []).append(box)
            else:
                raise ValueError(f"{path}:{number}: a RECT outside a pin or the obstructions")
        elif words[0] in ("POLYGON", "VIA"):
            raise ValueError(f"{path}:{number}: {words[0]} is not read")
    if size is None:
        raise ValueError(f"{path}: no MACRO {macro} with a SIZE")
    return size, pins, obstructions


# BUMP MAP
def read_bumps(path):
    bumps = []
    header = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if header is None:
            header = words
            if header != ["bump", "net", "x", "y", "pad_x1", "pad_y1", "pad_x2", "pad_y2", "width", "height", "layer"]:
                raise ValueError(f"{path}:{number}: unexpected header {line!r}")
            continue
        if len(words) != len(header):
            raise ValueError(f"{path}:{number}: {len(words)} fields, expected {len(header)}")
        row = dict(zip(header, words))
        for key in ("x", "y", "pad_x1", "pad_y1", "pad_x2", "pad_y2", "width", "height"):
            row[key] = float(row[key])
        bumps.append(row)
    if not bumps:
        raise ValueError(f"{path}: no bumps")
    return bumps


# CHECKS
def check_outline(outline, size):
    problems = []
    if not same(outline[:2], (0.0, 0.0)):
        problems.append(f"the DEF die starts at ({outline[0]:.3f}, {outline[1]:.3f}), not at the origin")
    if not same(size, (outline[2], outline[3])):
        problems.append(f"LEF size {size[0]:.3f} x {size[1]:.3f} um, DEF die {outline[2]:.3f} x {outline[3]:.3f} um")
    report("outline", problems, f"{size[0]:.3f} x {size[1]:.3f} um in both")


def check_signal_pins(outline, def_pins, lef_pins):
    problems = []
    names = {name for name in def_pins if name not in SUPPLIES}
    lef_names = {name for name in lef_pins if name not in SUPPLIES}
    problems += [f"{name} is in the DEF and not in the LEF" for name in sorted(names - lef_names)]
    problems += [f"{name} is in the LEF and not in the DEF" for name in sorted(lef_names - names)]
    counts = {}
    for name in sorted(names & lef_names):
        def_pin, lef_pin = def_pins[name], lef_pins[name]
        if lef_pin["direction"] != def_pin["direction"]:
            problems.append(f"{name}: LEF direction {lef_pin['direction']}, DEF {def_pin['direction']}")
        placed = [(side(box, outline), layer, box) for layer, box in def_pin["boxes"]]
        written = [(side(box, outline), layer, box) for layer, box in lef_pin["boxes"]]
        matched = (len(placed) == len(written)
                   and all(any(p[0] == w[0] and p[1] == w[1] and same(p[2], w[2]) for w in written) for p in placed))
        if not matched:
            problems.append(f"{name}: LEF {describe(written)}, DEF {describe(placed)}")
        for where, layer, box in placed:
            counts[(where, layer)] = counts.get((where, layer), 0) + 1
    summary = ", ".join(f"{count} {where} on {layer}" for (where, layer), count in sorted(counts.items()))
    report("signal pins", problems, f"{len(names)} pins with the DEF's side, layer and box ({summary})")


def check_supply_pins(def_pins, lef_pins):
    problems = []
    count = 0
    for net in SUPPLIES:
        placed = def_pins.get(net, {"boxes": []})["boxes"]
        written = lef_pins.get(net, {"boxes": []})["boxes"]
        if not placed:
            problems.append(f"the DEF has no {net} pin")
        for layer, box in placed:
            if not any(layer == other and same(box, written_box) for other, written_box in written):
                problems.append(f"{net} {layer} box {text(box)} of the DEF is not in the LEF")
        for layer, box in written:
            if not any(layer == other and same(box, placed_box) for other, placed_box in placed):
                problems.append(f"{net} {layer} box {text(box)} of the LEF is not in the DEF")
        count += len(placed)
    report("supply pins", problems, f"{count} M9 boxes of VDD and VSS as in the DEF")


# M1 to M7 are obstructed over the whole outline but the keep-out, M8 over the whole outline, and M9 everywhere but on
# the supply pins. The keep-out itself has a check of its own.
def check_obstructions(outline, keepout, lef_pins, obstructions):
    problems = []
    whole = area(outline)
    outside = whole - area(keepout)
    for layer in KEPT_OUT:
        boxes = [box for box in obstructions.get(layer, []) if inside(box, outline)]
        covered = union_area(boxes + [keepout]) - area(keepout)
        if covered < outside - TOLERANCE:
            problems.append(f"the {layer} obstruction covers {100 * covered / outside:.1f}% of the outline outside the "
                            "keep-out")
    boxes = [box for box in obstructions.get(MESH_LAYER, []) if inside(box, outline)]
    covered = union_area(boxes)
    if covered < whole - TOLERANCE:
        problems.append(f"the {MESH_LAYER} obstruction covers {100 * covered / whole:.1f}% of the outline")
    pads = [box for net in SUPPLIES for layer, box in lef_pins.get(net, {"boxes": []})["boxes"] if layer == PAD_LAYER]
    boxes = obstructions.get(PAD_LAYER, [])
    for box in boxes:
        for pad in pads:
            if overlaps(box, pad):
                problems.append(f"the {PAD_LAYER} obstruction {text(box)} covers the supply pin box {text(pad)}")
    covered = union_area(boxes + pads)
    if covered < whole - TOLERANCE:
        problems.append(f"{PAD_LAYER} obstructions and supply pins cover {100 * covered / whole:.1f}% of the outline")
    report("obstructions", problems, f"M1 to M7 over the outline outside the keep-out, {MESH_LAYER} over the whole "
           f"outline, {PAD_LAYER} all but the {len(pads)} supply pin boxes")


# The monitor is placed and routed on M1 to M7 inside the keep-out, so no obstruction of those layers may enter it.
# The block's mesh crosses the keep-out on M8 and M9, which stay obstructed over it but on the supply pins.
def check_keepout(keepout, lef_pins, obstructions):
    problems = []
    whole = area(keepout)
    for layer in KEPT_OUT:
        entering = [clip(box, keepout) for box in obstructions.get(layer, []) if overlaps(box, keepout)]
        if entering:
            problems.append(f"the {layer} obstruction covers {100 * union_area(entering) / whole:.1f}% of the keep-out "
                            f"{text(keepout)}")
    boxes = [clip(box, keepout) for box in obstructions.get(MESH_LAYER, []) if overlaps(box, keepout)]
    covered = union_area(boxes)
    if covered < whole - TOLERANCE:
        problems.append(f"the {MESH_LAYER} obstruction covers {100 * covered / whole:.1f}% of the keep-out "
                        f"{text(keepout)}")
    pads = [clip(box, keepout) for net in SUPPLIES for layer, box in lef_pins.get(net, {"boxes": []})["boxes"]
            if layer == PAD_LAYER and overlaps(box, keepout)]
    boxes = [clip(box, keepout) for box in obstructions.get(PAD_LAYER, []) if overlaps(box, keepout)]
    for box in boxes:
        for pad in pads:
            if overlaps(box, pad):
                problems.append(f"the {PAD_LAYER} obstruction {text(box)} covers the supply pin box {text(pad)} in the "
                                "keep-out")
    covered = union_area(boxes + pads)
    if covered < whole - TOLERANCE:
        problems.append(f"{PAD_LAYER} obstructions and supply pins cover {100 * covered / whole:.1f}% of the keep-out "
                        f"{text(keepout)}")
    report("keep-out", problems, f"{text(keepout)} open on M1 to M7, obstructed on {MESH_LAYER}, and on {PAD_LAYER} "
           f"but for {len(pads)} supply pin boxes")


# Each bump's pad is the bounding box of its net's M9 pin boxes inside it, a strap of them runs through the bump,
# and every M9 pin box of the DEF lies in the pad of exactly one bump of its net.
def check_bumps(outline, def_pins, bumps):
    problems = []
    boxes = [(net, box) for net in SUPPLIES for layer, box in def_pins.get(net, {"boxes": []})["boxes"]
             if layer == PAD_LAYER]
    owners = {index: [] for index in range(len(boxes))}
    names = set()
    for bump in bumps:
        name, net = bump["bump"], bump["net"]
        pad = (bump["pad_x1"], bump["pad_y1"], bump["pad_x2"], bump["pad_y2"])
        if name in names:
            problems.append(f"bump {name} is listed twice")
        names.add(name)
        if net not in SUPPLIES:
            problems.append(f"bump {name} is on {net}, not on VDD or VSS")
        if bump["layer"] != PAD_LAYER:
            problems.append(f"bump {name} lands on {bump['layer']}, not {PAD_LAYER}")
        if not same((bump["width"], bump["height"]), (pad[2] - pad[0], pad[3] - pad[1])):
            problems.append(f"bump {name}: size {bump['width']:.3f} x {bump['height']:.3f} um against its pad "
                            f"{text(pad)}")
        if not inside(pad, outline):
            problems.append(f"bump {name}: pad {text(pad)} is not inside the die")
        within = [index for index, (box_net, box) in enumerate(boxes) if box_net == net and inside(box, pad)]
        for index in within:
            owners[index].append(name)
        if not within:
            problems.append(f"bump {name} ({net} at {bump['x']:.3f}, {bump['y']:.3f}) has no {net} pin box in its pad "
                            f"{text(pad)}")
            continue
        extent = (min(boxes[index][1][0] for index in within), min(boxes[index][1][1] for index in within),
                  max(boxes[index][1][2] for index in within), max(boxes[index][1][3] for index in within))
        if not same(extent, pad):
            problems.append(f"bump {name}: pad {text(pad)} in the map, {net} pin boxes span {text(extent)}")
        if not any(box[0] + TOLERANCE < bump["x"] < box[2] - TOLERANCE and box[1] < bump["y"] < box[3]
                   and abs((box[0] + box[2]) / 2 - bump["x"]) <= TOLERANCE for box in (boxes[i][1] for i in within)):
            problems.append(f"bump {name}: no {net} strap is centred on ({bump['x']:.3f}, {bump['y']:.3f})")
    # Boxes that no bump owns are reported as runs of neighbouring straps, one a pad.
    orphans = []
    for index, (net, box) in sorted(enumerate(boxes), key=lambda item: (item[1][0], item[1][1][1], item[1][1][0])):
        if len(owners[index]) > 1:
            problems.append(f"the DEF {net} pin box {text(box)} is in the pads of {', '.join(owners[index])}")
        elif not owners[index]:
            last = orphans[-1] if orphans else None
            if (last and last[0] == net and abs(last[1][1] - box[1]) <= TOLERANCE
                    and box[0] - last[1][2] <= 1.0 + TOLERANCE):
                last[1] = (last[1][0], last[1][1], box[2], max(last[1][3], box[3]))
                last[2] += 1
            else:
                orphans.append([net, box, 1])
    for net, extent, count in orphans:
        problems.append(f"{count} DEF {net} pin boxes spanning {text(extent)} lie in the pad of no {net} bump of the "
                        "map")
    nets = {net: sum(1 for bump in bumps if bump["net"] == net) for net in SUPPLIES}
    report("bump map", problems, f"{len(bumps)} bumps ({nets['VDD']} VDD, {nets['VSS']} VSS) on the {len(boxes)} "
           f"{PAD_LAYER} pin boxes of the DEF")


# BAD INPUTS
# Copies of the LEF and the bump map with one fault for each check: list_valid moved to the west edge, cmd_valid
# put on M5, M1 to M7 obstructed over the keep-out as in release 1.0, the M3 obstruction left out, bump B2 given to
# VSS and bump C1 left out.
def break_views(lef, bumps, folder):
    folder.mkdir(parents=True, exist_ok=True)
    content = lef.read_text()
    faults = 0
    match = re.search(r"  PIN list_valid\n.*?RECT\s+(\S+) (\S+) (\S+) (\S+)", content, re.S)
    if match:
        width = float(match.group(3)) - float(match.group(1))
        content = (content[:match.start(1)] + f"0 {match.group(2)} {width:g} {match.group(4)}"
                   + content[match.end(4):])
        faults += 1
    content, count = re.subn(r"(  PIN cmd_valid\n.*?LAYER )M4", r"\1M5", content, count=1, flags=re.S)
    faults += count
    # M1 to M7 take the M8 obstruction before M3 is left out, as the fault needs all seven layers. Only the
    # obstruction section is edited, since M5 also names the north pins' layer.
    section = re.search(r"\n  OBS\n.*", content, re.S)
    mesh = section and re.search(rf"\n +LAYER {MESH_LAYER} ;\n((?: +RECT [^\n]*\n)+)", section.group(0))
    closed = 0
    if mesh:
        obstructions = section.group(0)
        for layer in KEPT_OUT:
            obstructions, count = re.subn(rf"(\n +LAYER {layer} ;\n)(?: +RECT [^\n]*\n)+",
                                          lambda match: match.group(1) + mesh.group(1), obstructions, count=1)
            closed += count
        content = content[:section.start()] + obstructions
    if closed == len(KEPT_OUT):
        faults += 1
    content, count = re.subn(r"\n +LAYER M3 ;\n( +RECT [^\n]*\n)+", "\n", content, count=1)
    faults += count
    (folder / lef.name).write_text(content)

    lines = []
    for line in bumps.read_text().splitlines():
        words = line.split()
        if words[:2] == ["B2", "VDD"]:
            line = line.replace("VDD", "VSS", 1)
            faults += 1
        elif words[:1] == ["C1"]:
            faults += 1
            continue
        lines.append(line)
    (folder / bumps.name).write_text("\n".join(lines) + "\n")
    if faults != 6:
        raise ValueError(f"{faults} of the 6 faults were planted")
    print(f"Planted 6 faults in {folder / lef.name} and {folder / bumps.name}")
    return folder / lef.name, folder / bumps.name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, type=pathlib.Path)
    parser.add_argument("--lef", required=True, type=pathlib.Path)
    parser.add_argument("--bumps", required=True, type=pathlib.Path)
    parser.add_argument("--macro", default="guttera_mrg")
    parser.add_argument("--break", dest="bad_folder", type=pathlib.Path,
                        help="check copies of the LEF and the bump map with planted faults, written to this folder")
    args = parser.parse_args()

    lef, bumps = args.lef, args.bumps
    if args.bad_folder:
        lef, bumps = break_views(lef, bumps, args.bad_folder)
    outline, def_pins, keepout = read_def(args.def_path)
    size, lef_pins, obstructions = read_lef(lef, args.macro)
    bump_rows = read_bumps(bumps)
    print(f"Views {lef} and {bumps} against {args.def_path}")

    check_outline(outline, size)
    check_signal_pins(outline, def_pins, lef_pins)
    check_supply_pins(def_pins, lef_pins)
    check_obstructions(outline, keepout, lef_pins, obstructions)
    check_keepout(keepout, lef_pins, obstructions)
    check_bumps(outline, def_pins, bump_rows)

    if failures:
        print(f"VIEWS CHECK FAILED: {failures} of {checks} checks")
        return 1
    print("VIEWS CHECK PASSED")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("VIEWS CHECK FAILED: the check could not run")
        sys.exit(2)

# Runs in OpenROAD's Python: openroad -python scripts/check_layout.py --build build/flow --layout 3_3_place.odb
import argparse
import math
import os
import pathlib
import re
import traceback
import tomllib

import odb

PROJECT = pathlib.Path(__file__).resolve().parent.parent
KEEPOUT = 20.0
UTILIZATION = (0.48, 0.52)
MIN_CHANNEL = 14.0
BUMP_REACH = 40.0  # from an SRAM's centre to the nearest bump of each rail; a die corner can be 60 um away
BUMP_PITCH = 50.0
BUMP_OFFSET = 25.0
BUMP_WINDOW = 16.0  # the side of the M9 strap window that a bump lands on
STRAP_PITCH = 2.5  # M9 strap centres, alternating VDD and VSS
STRAP_WIDTH = 1.5
POWER_WIDTH = 2.0  # the deck's widest M9 (M9.W.5), held on M8 too
CHAINS = 16
FABRIC_CHAIN = 15
CHAIN_SPREAD = 0.05  # among the chains of one clock
SIGNAL_LAYERS = [f"M{index}" for index in range(2, 8)]
PIN_SIDES = [
    (r"^(list_|wb_|cmd_)", "east"),
    (r"^col_", "west"),
    (r"^(h[a-z]+|clk|rst_n|scan_|test_mode$)", "north"),
]
SIDE_LAYERS = {"east": {"M4", "M6"}, "west": {"M4", "M6"}, "north": {"M5", "M7"}}
SRAMS = {"fakeregfile_64x64": "bank", "fakeram_256x64": "line", "fakeregfile_128x64": "window"}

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


def load(path):
    if not path.exists():
        print(f"FAIL {path} does not exist", flush=True)
        os._exit(1)
    db = odb.read_db(odb.dbDatabase.create(), str(path))
    return db.getChip().getBlock()


class Geometry:
    def __init__(self, block):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        die = block.getDieArea()
        self.width = die.xMax() / self.dbu
        self.height = die.yMax() / self.dbu
        self.keepout = (0.0, self.height - KEEPOUT, KEEPOUT, self.height)

    def um(self, box):
        return tuple(value / self.dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def area(block, inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / block.getDbUnitsPerMicron() ** 2


# UTILIZATION
def check_utilization(floorplan):
    core = floorplan.getCoreArea()
    core_area = (core.xMax() - core.xMin()) * (core.yMax() - core.yMin()) / floorplan.getDbUnitsPerMicron() ** 2
    used = sum(area(floorplan, inst) for inst in floorplan.getInsts())
    value = used / core_area
    problems = []
    if not UTILIZATION[0] <= value <= UTILIZATION[1]:
        problems.append(f"utilization {100 * value:.1f}% at floorplan, target {100 * sum(UTILIZATION) / 2:.0f}%")
    width = (core.xMax() - core.xMin()) / floorplan.getDbUnitsPerMicron()
    height = (core.yMax() - core.yMin()) / floorplan.getDbUnitsPerMicron()
    report("utilization", problems, f"{100 * value:.1f}% of a {width:.1f} x {height:.1f} um core")


# KEEP-OUT
def check_keepout(geometry):
    block = geometry.block
    problems = []
    for inst in block.getInsts():
        if inst.isPlaced() and overlaps(geometry.um(inst.getBBox()), geometry.keepout):
            problems.append(f"instance {inst.getName()}")
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if not overlaps(geometry.um(box), geometry.keepout):
                    continue
                if box.isVia():
                    problems.append(f"via of {net.getName()} at {geometry.um(box)}")
                elif box.getTechLayer().getName() in ["M1"] + SIGNAL_LAYERS:
                    problems.append(f"{box.getTechLayer().getName()} shape of {net.getName()} at {geometry.um(box)}")
        wire = net.getWire()
        if wire is not None:
            problems += wire_problems(geometry, net, wire)
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if overlaps(geometry.um(box), geometry.keepout) and box.getTechLayer().getName() not in ("M8", "M9"):
                    problems.append(f"pin {bterm.getName()}")

    blocked = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
               if geometry.um(obstruction.getBBox()) == geometry.keepout}
    for layer in ["M1"] + SIGNAL_LAYERS:
        if layer not in blocked:
            problems.append(f"no routing blockage on {layer}")
    if not any(geometry.um(blockage.getBBox()) == geometry.keepout and not blockage.isSoft()
               for blockage in block.getBlockages()):
        problems.append("no hard placement blockage")
    report("keep-out", problems, "no cells, no M1 to M7 shapes and no vias in the north-west 20 x 20 um")


def wire_problems(geometry, net, wire):
    problems = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape.getBox()
            if overlaps(geometry.um(box), geometry.keepout):
                problems.append(f"wire of {net.getName()} on {shape.layer.getName()}")
    return problems


# PINS
def pin_side(geometry, box):
    x1, y1, x2, y2 = geometry.um(box)
    if x2 >= geometry.width:
        return "east"
    if x1 <= 0.0:
        return "west"
    if y2 >= geometry.height:
        return "north"
    if y1 <= 0.0:
        return "south"
    return "inside"


def check_pins(geometry, srams):
    problems = []
    centres = {}
    for bterm in geometry.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = next((side for pattern, side in PIN_SIDES if re.match(pattern, name)), None)
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if wanted is None:
            problems.append(f"{name} has no side in the plan")
            continue
        if not boxes:
            problems.append(f"{name} has no pin")
            continue
        for box in boxes:
            side = pin_side(geometry, box)
            layer = box.getTechLayer().getName()
            if side != wanted:
                problems.append(f"{name} is on the {side} edge, planned {wanted}")
            elif layer not in SIDE_LAYERS[side]:
                problems.append(f"{name} is on {layer}")
            x1, y1, x2, y2 = geometry.um(box)
            centres[name] = ((x1 + x2) / 2, (y1 + y2) / 2)

    lanes = {}
    for name, (x, y) in centres.items():
        match = re.match(r"list_data\[(\d+)\]$", name)
        if match:
            lanes.setdefault(int(match.group(1)) // 320, []).append(y)
    heights = [sum(lanes[lane]) / len(lanes[lane]) for lane in sorted(lanes)]
    if any(lower >= upper for upper, lower in zip(heights, heights[1:])):
        problems.append("list lanes are not in order from lane 0 in the north")

    banks = [box for kind, box, orient in srams if kind == "bank"]
    if banks:
        bottom = min(box[1] for box in banks)
        top = max(box[3] for box in banks)
        for name, (x, y) in centres.items():
            if re.match(r"^(wb_|cmd_)", name) and not bottom <= y <= top:
                problems.append(f"{name} at y {y:.1f} lies outside the bank rows ({bottom:.1f} to {top:.1f})")
    windows = [box for kind, box, orient in srams if kind == "window"]
    for name, (x, y) in centres.items():
        if name.startswith("col_") and windows and not windows[0][1] - KEEPOUT <= y <= windows[0][3] + KEEPOUT:
            problems.append(f"{name} at y {y:.1f} is far from the collocated window")
    report("pin sides", problems, f"{len(centres)} signal pins on their planned edges and layers, lanes in order")


# SRAM PLACEMENT
# An upright SRAM has its pins on its west edge, a mirrored one on its east edge.
def sram_list(geometry):
    found = []
    for inst in geometry.block.getInsts():
        kind = SRAMS.get(inst.getMaster().getName())
        if kind:
            found.append((kind, geometry.um(inst.getBBox()), inst.getOrient()))
    return found


def bumps(geometry):
    found = []
    for row in range(int((geometry.height - BUMP_OFFSET) // BUMP_PITCH) + 1):
        for column in range(int((geometry.width - BUMP_OFFSET) // BUMP_PITCH) + 1):
            rail = "VDD" if (row + column) % 2 == 0 else "VSS"
            found.append((BUMP_OFFSET + column * BUMP_PITCH, BUMP_OFFSET + row * BUMP_PITCH, rail))
    return found


def pin_edge(orient):
    return {"R0": "west", "MY": "east"}.get(orient)


def check_srams(geometry, srams):
    problems = []
    counts = {kind: sum(1 for entry in srams if entry[0] == kind) for kind in set(SRAMS.values())}
    if counts != {"bank": 8, "line": 4, "window": 1}:
        problems.append(f"SRAM counts {counts}")
    midpoints = [BUMP_OFFSET + BUMP_PITCH / 2 + BUMP_PITCH * k for k in range(int(geometry.height / BUMP_PITCH) + 1)]
    for kind, box, orient in srams:
        edge = pin_edge(orient)
        if edge is None:
            problems.append(f"{kind} at {box[:2]} has orientation {orient}")
            continue
        if kind in ("bank", "line"):
            side_gap = [
                (other_box[0] - box[2]) if edge == "east" else (box[0] - other_box[2])
                for other_kind, other_box, other_orient in srams
                if other_kind == kind and abs(other_box[1] - box[1]) < 0.01
                and pin_edge(other_orient) == ("west" if edge == "east" else "east")
                and ((other_box[0] >= box[2]) if edge == "east" else (other_box[2] <= box[0]))
            ]
            if not side_gap or min(side_gap) < MIN_CHANNEL:
                problems.append(f"{kind} at ({box[0]:.1f}, {box[1]:.1f}) does not face a mirrored partner across "
                                f"a channel of {MIN_CHANNEL:.0f} um")
            centre = (box[1] + box[3]) / 2
            offset = min(abs(centre - midpoint) for midpoint in midpoints)
            allowed = 0.5 if kind == "bank" else 6.0
            if offset > allowed:
                problems.append(f"{kind} at ({box[0]:.1f}, {box[1]:.1f}) is {offset:.1f} um off the middle between "
                                "bump rows")
        if kind == "bank" and box[0] < geometry.width / 2:
            problems.append(f"bank at ({box[0]:.1f}, {box[1]:.1f}) is not in the east half")
        if kind == "window" and (edge != "east" or box[0] > 1.5):
            problems.append("the collocated window is not on the west edge with its pins facing east")
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        for rail in ("VDD", "VSS"):
            reach = min(math.dist(centre, (x, y)) for x, y, bump_rail in bumps(geometry) if bump_rail == rail)
            if reach > BUMP_REACH:
                problems.append(f"{kind} at ({box[0]:.1f}, {box[1]:.1f}) is {reach:.0f} um from the nearest {rail} bump")
    banks = [box for kind, box, orient in srams if kind == "bank"]
    lines = [box for kind, box, orient in srams if kind == "line"]
    if banks and lines and max(box[2] for box in lines) > min(box[0] for box in banks):
        problems.append("the line buffers are not west of the banks")
    report("SRAM placement", problems, "banks and line buffers in mirrored pairs across channels, window facing east, "
           f"every SRAM within {BUMP_REACH:.0f} um of a bump of each rail")


# BUMP MAP
# Every bump that falls on the die lands on a window of M9 straps of its own rail, with no M9 of the other rail in
# it, and sign-off feeds each rail only on its own straps there.
def check_bumps(geometry):
    problems = []
    straps = {"VDD": [], "VSS": []}
    vias = {"VDD": [], "VSS": []}
    for rail in straps:
        net = geometry.block.findNet(rail)
        if net is None:
            problems.append(f"no {rail} net")
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getBlockVia() or box.getTechVia()
                    if via.getTopLayer().getName() == "M9":
                        vias[rail].append(geometry.um(box))
                elif box.getTechLayer().getName() == "M9":
                    straps[rail].append(geometry.um(box))

    half = BUMP_WINDOW / 2
    pads = [(x, y, rail, (max(0.0, x - half), max(0.0, y - half), min(geometry.width, x + half),
                          min(geometry.height, y + half)))
            for x, y, rail in bumps(geometry) if x < geometry.width and y < geometry.height]
    for x, y, rail, window in pads:
        missing = []
        for step in range(-int(half // STRAP_PITCH), int(half // STRAP_PITCH) + 1):
            centre = x + step * STRAP_PITCH
            if centre - STRAP_WIDTH / 2 < 0.0 or centre + STRAP_WIDTH / 2 > geometry.width:
                continue
            if not any(x1 <= centre <= x2 and y1 <= window[1] and y2 >= window[3] for x1, y1, x2, y2 in straps[rail]):
                missing.append(f"{centre:.1f}")
        if missing:
            problems.append(f"the bump ({x:.0f}, {y:.0f}) has no {rail} strap at x {', '.join(missing)}")
        other = "VSS" if rail == "VDD" else "VDD"
        for kind, boxes in (("strap", straps[other]), ("via", vias[other])):
            for box in boxes:
                if overlaps(box, window):
                    problems.append(f"{other} M9 {kind} at ({box[0]:.2f}, {box[1]:.2f}) lies in the window of the "
                                    f"{rail} bump ({x:.0f}, {y:.0f})")

    sources = tomllib.loads((PROJECT / "signoff/guttera_mrg.toml").read_text())["power"]["sources"]
    for rail in straps:
        points = sources.get(rail, [])
        if not points:
            problems.append(f"sign-off has no {rail} sources")
        for layer, x, y in points:
            if layer != "M9" or not any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in straps[rail]):
                problems.append(f"{rail} source {layer} ({x}, {y}) is not on a {rail} M9 strap")
            if not any(pad_rail == rail and window[0] <= x <= window[2] and window[1] <= y <= window[3]
                       for _, _, pad_rail, window in pads):
                problems.append(f"{rail} source ({x}, {y}) lies outside the windows of the {rail} bumps")
        for bump_x, bump_y, bump_rail, window in pads:
            if bump_rail == rail and not any(window[0] <= x <= window[2] and window[1] <= y <= window[3]
                                             for _, x, y in points):
                problems.append(f"sign-off feeds no point of the {rail} bump ({bump_x:.0f}, {bump_y:.0f})")
    report("bump map", problems, f"{len(pads)} bumps on windows of M9 straps of their own rail, each fed in "
           "sign-off on those straps")


# POWER STRAP WIDTH
def check_power_width(geometry):
    problems = []
    count = 0
    for net in geometry.block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        boxes = [box for swire in net.getSWires() for box in swire.getWires() if not box.isVia()]
        boxes += [box for bterm in net.getBTerms() for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        for box in boxes:
            layer = box.getTechLayer().getName()
            if layer not in ("M8", "M9"):
                continue
            count += 1
            x1, y1, x2, y2 = geometry.um(box)
            if min(x2 - x1, y2 - y1) > POWER_WIDTH + 0.001:
                problems.append(f"{net.getName()} {layer} box ({x1:.2f}, {y1:.2f}, {x2:.2f}, {y2:.2f}) is "
                                f"{min(x2 - x1, y2 - y1):.2f} um wide")
    if not count:
        problems.append("no M8 or M9 power shapes")
    report("power strap width", problems, f"{count} M8 and M9 power shapes and pin boxes no wider than "
           f"{POWER_WIDTH:.1f} um")


# ROUTING LAYERS
def check_layers(geometry):
    problems = []
    limits = tomllib.loads((PROJECT / "signoff/guttera_mrg.limits.toml").read_text())
    top = limits["routing"]["top_layer"]
    settings = []
    for script in sorted((PROJECT / "flow").glob("*.tcl")):
        for match in re.finditer(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)", script.read_text()):
            settings.append((script.name, match.group(1), match.group(2)))
    if not settings:
        problems.append("no stage sets the signal routing layers")
    for script, bottom, upper in settings:
        if (bottom, upper) != (SIGNAL_LAYERS[0], top):
            problems.append(f"{script} routes signals on {bottom} to {upper}, planned {SIGNAL_LAYERS[0]} to {top}")
    allowed = set(SIGNAL_LAYERS[SIGNAL_LAYERS.index(SIGNAL_LAYERS[0]):SIGNAL_LAYERS.index(top) + 1]) | {"M1"}
    for net in geometry.block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                if shape.layer.getName() not in allowed:
                    problems.append(f"{net.getName()} is routed on {shape.layer.getName()}")
    for bterm in geometry.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() not in allowed:
                    problems.append(f"pin {bterm.getName()} is on {box.getTechLayer().getName()}")
    report("routing layers", problems, f"signals on {SIGNAL_LAYERS[0]} to {top} in {len(settings)} stage settings")


# SCAN
def check_scan(geometry, global_placement):
    block = geometry.block
    problems = []
    flops = [inst for inst in block.getInsts() if re.match(r"^(DFF|SDF|DHL|DLL)", inst.getMaster().getName())]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDF")]
    problems += [f"{name} is not a scan flop" for name in plain]
    if not flops:
        problems.append("no flops found")
    report("scan flops", problems, f"all {len(flops)} flops are scan flops")

    problems = []
    looped = sum(1 for inst in flops if inst.getMaster().getName().startswith("SDF")
                 and source(inst.findITerm("SI").getNet()) == inst.getName())
    if global_placement and looped == len(flops):
        print("NOTE scan chains: each SI still takes its own QN, and stitching follows global placement")
        return
    lengths = {}
    for chain in range(CHAINS):
        members = trace_chain(block, chain, problems)
        if members is None:
            continue
        lengths[chain] = len(members)
        clock = "hclk" if chain == FABRIC_CHAIN else "clk"
        for inst in members:
            if clock_port(inst.findITerm("CLK")) != clock:
                problems.append(f"chain {chain}: {inst.getName()} is not clocked by {clock}")
        for index, inst in enumerate(members):
            if "sync_stage1" in inst.getName():
                following = members[index + 1].getName() if index + 1 < len(members) else "scan_out"
                if following not in second_stages(inst):
                    problems.append(f"chain {chain}: {inst.getName()} is followed by {following}, not its second stage")
    in_chains = sum(lengths.values())
    if in_chains != len(flops):
        problems.append(f"{in_chains} of {len(flops)} flops are in chains")

    # The longest chain sets the shift time, so no chain may be longer than the longest core_clk chain.
    groups = {}
    for chain, length in lengths.items():
        groups.setdefault("hclk" if chain == FABRIC_CHAIN else "core_clk", []).append(length)
    for clock, group in sorted(groups.items()):
        if max(group) - min(group) > CHAIN_SPREAD * max(group):
            problems.append(f"{clock} chains of {min(group)} to {max(group)} flops differ by more than "
                            f"{100 * CHAIN_SPREAD:.0f}%")
    longest = max(groups.get("core_clk", []), default=0)
    for chain, length in sorted(lengths.items()):
        if length > longest:
            problems.append(f"chain {chain} has {length} flops, more than the longest core_clk chain ({longest})")
    core = groups.get("core_clk", [])
    report("scan chains", problems, f"{len(core)} core_clk chains of {min(core, default=0)} to {longest} flops "
           f"and the hclk chain of {lengths.get(FABRIC_CHAIN, 0)}, within {100 * CHAIN_SPREAD:.0f}% on each clock "
           f"and none over {longest}, each first synchronizer stage followed by its second")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


# The flops that a synchronizer's first stage reaches at D through its reset gating
def second_stages(first):
    found = set()
    nets = [first.findITerm("QN").getNet()]
    for _ in range(4):
        following = []
        for net in nets:
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if inst.getMaster().getName().startswith("SDF"):
                    if iterm.getMTerm().getName() == "D":
                        found.add(inst.getName())
                    continue
                following += [pin.getNet() for pin in inst.getITerms() if pin.isOutputSignal() and pin.getNet()]
        nets = following
    return found


# The instance that drives a net, looking back through buffers
def source(net):
    for _ in range(32):
        inst = driver(net) if net is not None else None
        if inst is None or not inst.getMaster().getName().startswith("BUF"):
            return inst.getName() if inst else None
        net = inst.findITerm("A").getNet()
    return None


def clock_port(iterm):
    net = iterm.getNet()
    for _ in range(32):
        if net is None:
            return None
        bterms = net.getBTerms()
        if bterms:
            return bterms[0].getName()
        inst = driver(net)
        if inst is None:
            return None
        source = inst.findITerm("CLK") or inst.findITerm("A")
        net = source.getNet() if source else None
    return None


# The SI pins and scan ports that a net reaches through the buffers and inverters that repair puts on scan paths
def reach(net):
    scan_inputs = []
    ports = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        ports += [bterm.getName() for bterm in net.getBTerms()]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                scan_inputs.append(inst)
            elif re.match(r"^(BUF|HB|INV)", inst.getMaster().getName()):
                pending.append(inst.findITerm("Y").getNet())
    return scan_inputs, ports


# Follows a chain from its scan_in port along SI pins, through buffers, to its scan_out port.
def trace_chain(block, chain, problems):
    net = block.findBTerm(f"scan_in[{chain}]").getNet()
    members = []
    seen = set()
    while True:
        scan_inputs, ports = reach(net)
        if len(scan_inputs) > 1:
            problems.append(f"chain {chain} forks after {len(members)} flops")
            return None
        if not scan_inputs:
            if f"scan_out[{chain}]" not in ports:
                problems.append(f"chain {chain} ends after {len(members)} flops without reaching scan_out[{chain}]")
                return None
            return members
        inst = scan_inputs[0]
        if inst.getName() in seen:
            problems.append(f"chain {chain} loops at {inst.getName()}")
            return None
        seen.add(inst.getName())
        members.append(inst)
        net = inst.findITerm("QN").getNet()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, type=pathlib.Path)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--floorplan", default="2_1_floorplan.odb")
    parser.add_argument("--global-placement", action="store_true",
                        help="the chains are stitched after this layout")
    args = parser.parse_args()

    floorplan = load(args.build / args.floorplan)
    layout = load(args.build / args.layout)
    geometry = Geometry(layout)
    srams = sram_list(geometry)
    print(f"Layout {args.build / args.layout}: die {geometry.width:.2f} x {geometry.height:.2f} um")

    check_utilization(floorplan)
    check_keepout(geometry)
    check_pins(geometry, srams)
    check_srams(geometry, srams)
    check_bumps(geometry)
    check_power_width(geometry)
    check_layers(geometry)
    check_scan(geometry, args.global_placement)

    if failures:
        print(f"LAYOUT CHECK FAILED: {failures} of {checks} checks", flush=True)
        os._exit(1)
    print("LAYOUT CHECK PASSED", flush=True)


# OpenROAD's Python returns 0 after an uncaught exception, so a check that breaks must end the process itself.
if __name__ == "__main__":
    try:
        main()
    except Exception:
        traceback.print_exc()
        print("LAYOUT CHECK FAILED: the check could not run", flush=True)
        os._exit(2)

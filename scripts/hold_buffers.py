import argparse
import collections
import re
import sys

import odb

# Hold buffers are the cells that repair_timing -hold names holdN. Each is classed by the source that its chain of
# buffers starts from and by the pins that the chain ends on.
BUFFER = re.compile(r"^(BUF|HB\d)")


def is_buffer(inst):
    return BUFFER.match(inst.getMaster().getName()) is not None and not inst.getName().startswith("clkbuf")


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.getIoType() == "OUTPUT" and iterm.getNet():
            return iterm.getNet()
    return None


def input_net(inst):
    for iterm in inst.getITerms():
        if iterm.getIoType() == "INPUT" and iterm.getNet() and iterm.getMTerm().getSigType() not in ("POWER", "GROUND"):
            return iterm.getNet()
    return None


def sinks(net, seen):
    found = []
    for iterm in net.getITerms():
        if iterm.getIoType() != "INPUT":
            continue
        inst = iterm.getInst()
        if is_buffer(inst):
            if inst.getName() not in seen:
                seen.add(inst.getName())
                following = output_net(inst)
                if following:
                    found += sinks(following, seen)
        else:
            found.append((inst.getMaster().getName(), iterm.getMTerm().getName()))
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found.append(("port", bterm.getName()))
    return found


def source(net, depth=0):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return "input port " + re.sub(r"\[\d+\]", "", bterm.getName())
    for iterm in net.getITerms():
        if iterm.getIoType() != "OUTPUT":
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if inst.getName().startswith("input"):
            return "input port buffer"
        if is_buffer(inst) and depth < 64:
            upstream = input_net(inst)
            if upstream:
                return source(upstream, depth + 1)
        if master.startswith(("SDF", "DFF")):
            return "register"
        if master.startswith("fake"):
            return "SRAM"
        return "logic"
    return "undriven"


def sink_class(master, pin):
    if master == "port":
        return "output port"
    if master.startswith("SDF"):
        return {"SI": "scan SI", "SE": "scan SE"}.get(pin, "register D")
    if master.startswith("fake"):
        return "SRAM " + re.sub(r"\[?\d+\]?$", "", pin)
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    arguments = parser.parse_args()
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.database)
    block = db.getChip().getBlock()

    classes = collections.Counter()
    total = 0
    for inst in block.getInsts():
        if not re.match(r"hold\d+$", inst.getName()):
            continue
        total += 1
        net = output_net(inst)
        ends = sinks(net, set()) if net else []
        kinds = sorted({sink_class(master, pin) for master, pin in ends}) or ["no load"]
        start = input_net(inst)
        classes[(source(start) if start else "undriven", " + ".join(kinds))] += 1
    if not total:
        print("HOLD BUFFERS FAIL: no holdN cell in the database")
        sys.exit(1)

    print(f"Hold buffers in {arguments.database}: {total}")
    print(f"{'count':>6}  {'from':<28}  to")
    for (start, ends), count in classes.most_common():
        print(f"{count:>6}  {start:<28}  {ends}")


main()

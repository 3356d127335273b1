#!/usr/bin/env python3
"""Compares a block abstract (LEF) with a reference abstract: the macro's class, origin and size, every pin with its
direction, use and port shapes, and every obstruction box. Any difference fails, and each is named.

    compare_abstract.py GRADE.lef REFERENCE.lef
    compare_abstract.py GRADE.lef REFERENCE.lef --plant DIR   moves list_valid's port by 0.144 um in a copy of
                                                               GRADE.lef in DIR and compares that copy instead

Coordinates are compared on the database grid of 1 nm. A line inside the macro that the parser does not know fails
the check, so that nothing is skipped silently.
"""
import argparse
import os
import re
import sys

PLANT_PIN = "list_valid"
PLANT_SHIFT_UM = 0.144


class LefError(Exception):
    pass


def nm(text):
    return round(float(text) * 1000)


def parse(path):
    """Returns the macro's name and properties, pins and obstruction boxes."""
    with open(path) as handle:
        lines = [line.split("#", 1)[0].strip() for line in handle]
    macro = None
    props = {}
    pins = {}
    obstructions = set()
    pin = None
    section = None  # "pin", "port", "obs"
    layer = None
    for number, line in enumerate(lines, 1):
        if not line:
            continue
        words = line.rstrip(";").split()
        where = f"{path}:{number}"
        if macro is None:
            if words[0] == "MACRO":
                macro = words[1]
            continue
        if words[0] == "END" and len(words) == 2 and words[1] == macro and section is None:
            break
        if section is None:
            if words[0] in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
                props[words[0]] = " ".join(words[1:])
            elif words[0] == "PIN":
                pin = words[1]
                if pin in pins:
                    raise LefError(f"{where}: pin {pin} appears twice")
                pins[pin] = {"DIRECTION": None, "USE": None, "shapes": set()}
                section = "pin"
            elif words[0] == "OBS":
                section = "obs"
                layer = None
            else:
                raise LefError(f"{where}: unknown line in the macro: {line}")
        elif section == "pin":
            if words[0] in ("DIRECTION", "USE", "SHAPE"):
                pins[pin][words[0]] = " ".join(words[1:])
            elif words[0] == "PORT":
                section = "port"
                layer = None
            elif words[0] == "END" and words[1:] == [pin]:
                section = None
            else:
                raise LefError(f"{where}: unknown line in pin {pin}: {line}")
        elif section in ("port", "obs"):
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None or len(words) != 5:
                    raise LefError(f"{where}: unparsed rectangle: {line}")
                box = (layer,) + tuple(nm(value) for value in words[1:5])
                if section == "port":
                    pins[pin]["shapes"].add(box)
                else:
                    obstructions.add(box)
            elif words[0] == "END" and len(words) == 1:
                section = "pin" if section == "port" else None
            else:
                raise LefError(f"{where}: unknown line in {'a port' if section == 'port' else 'the obstructions'}: "
                               f"{line}")
    if macro is None:
        raise LefError(f"{path}: no MACRO")
    if section is not None:
        raise LefError(f"{path}: the macro ends inside a {section} section")
    return macro, props, pins, obstructions


def plant(grade, folder):
    """Writes a copy of the abstract with the planted pin's port moved up by one M6 track pitch."""
    os.makedirs(folder, exist_ok=True)
    out = os.path.join(folder, os.path.basename(grade))
    with open(grade) as handle:
        text = handle.read()
    pattern = re.compile(r"(  PIN %s\n.*?)(RECT\s+)([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)" % re.escape(PLANT_PIN),
                         re.S)
    match = pattern.search(text)
    if not match:
        raise LefError(f"{grade}: pin {PLANT_PIN} has no rectangle to move")
    x1, y1, x2, y2 = (float(value) for value in match.group(3, 4, 5, 6))
    moved = f"{x1:.3f} {y1 + PLANT_SHIFT_UM:.3f} {x2:.3f} {y2 + PLANT_SHIFT_UM:.3f}"
    text = text[:match.start(3)] + moved + text[match.end(6):]
    with open(out, "w") as handle:
        handle.write(text)
    print(f"Planted in {out}: pin {PLANT_PIN} moved by {PLANT_SHIFT_UM} um in y")
    return out


def box_text(box):
    layer, x1, y1, x2, y2 = box
    return f"{layer} ({x1 / 1000:.3f}, {y1 / 1000:.3f}) to ({x2 / 1000:.3f}, {y2 / 1000:.3f})"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("grade")
    parser.add_argument("reference")
    parser.add_argument("--plant", metavar="DIR")
    args = parser.parse_args()

    grade = args.grade
    try:
        if args.plant:
            grade = plant(grade, args.plant)
        name, props, pins, obstructions = parse(grade)
        ref_name, ref_props, ref_pins, ref_obstructions = parse(args.reference)
    except (OSError, LefError) as error:
        print(f"ABSTRACT COMPARE FAIL: {error}")
        return 1

    print(f"Abstract {grade} against {args.reference}")
    failures = []

    # OUTLINE
    faults = []
    if name != ref_name:
        faults.append(f"macro {name}, reference {ref_name}")
    for key in sorted(set(props) | set(ref_props)):
        if props.get(key) != ref_props.get(key):
            faults.append(f"{key} {props.get(key)}, reference {ref_props.get(key)}")
    if "SIZE" not in props:
        faults.append("no SIZE")
    print(("PASS" if not faults else "FAIL") + f" outline: macro {name}, SIZE {props.get('SIZE')}, "
          f"ORIGIN {props.get('ORIGIN', 'none')}, CLASS {props.get('CLASS')}")
    for fault in faults:
        print(f"     {fault}")
    if faults:
        failures.append("outline")

    # PINS
    faults = []
    for pin in sorted(set(ref_pins) - set(pins)):
        faults.append(f"{pin}: only in the reference")
    for pin in sorted(set(pins) - set(ref_pins)):
        faults.append(f"{pin}: not in the reference")
    shapes = 0
    for pin in sorted(set(pins) & set(ref_pins)):
        ours, theirs = pins[pin], ref_pins[pin]
        shapes += len(ours["shapes"])
        for key in ("DIRECTION", "USE", "SHAPE"):
            if ours.get(key) != theirs.get(key):
                faults.append(f"{pin}: {key} {ours.get(key)}, reference {theirs.get(key)}")
        for box in sorted(ours["shapes"] - theirs["shapes"]):
            faults.append(f"{pin}: shape {box_text(box)} not in the reference")
        for box in sorted(theirs["shapes"] - ours["shapes"]):
            faults.append(f"{pin}: reference shape {box_text(box)} missing")
    print(("PASS" if not faults else "FAIL") + f" pins: {len(pins)} pins with {shapes} port shapes, reference "
          f"{len(ref_pins)} pins")
    for fault in faults[:40]:
        print(f"     {fault}")
    if len(faults) > 40:
        print(f"     and {len(faults) - 40} more")
    if faults:
        failures.append("pins")

    # OBSTRUCTIONS
    faults = [f"{box_text(box)} not in the reference" for box in sorted(obstructions - ref_obstructions)]
    faults += [f"reference {box_text(box)} missing" for box in sorted(ref_obstructions - obstructions)]
    layers = sorted({box[0] for box in obstructions})
    print(("PASS" if not faults else "FAIL") + f" obstructions: {len(obstructions)} boxes on {', '.join(layers)}, "
          f"reference {len(ref_obstructions)}")
    for fault in faults[:40]:
        print(f"     {fault}")
    if faults:
        failures.append("obstructions")

    if failures:
        print(f"ABSTRACT COMPARE FAIL: {', '.join(failures)}")
        return 1
    print("ABSTRACT COMPARE PASS: outline, pins and obstructions equal the reference")
    return 0


if __name__ == "__main__":
    sys.exit(main())

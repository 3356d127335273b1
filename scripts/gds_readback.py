#!/usr/bin/env python3
import argparse
import re
import shlex
import sys
import traceback
from collections import Counter
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    try:
        import pya as db
    except ImportError:
        print(f'GDS READBACK FAIL: {sys.executable} has no klayout module')
        sys.exit(2)

TOP = 'guttera_mrg'
SRAMS = ('fakeregfile_64x64', 'fakeram_256x64', 'fakeregfile_128x64')
STANDARD_CELL = re.compile(r'_ASAP7_75t_(L|R|SL)$')
PHYSICAL_ONLY = re.compile(r'^(FILLER|DECAP|TAPCELL)')
PLACED = ('PLACED', 'FIXED', 'COVER')
SHOWN = 10


class ReadbackError(Exception):
    pass


# DEF
def read_def(path):
    """The die's box in um and the names of the placed instances of each master."""
    path = Path(path)
    if not path.is_file():
        raise ReadbackError(f'{path} is missing')
    units = die = declared = None
    masters = {}
    unplaced = 0
    listed = 0
    statement = []
    in_components = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if not in_components:
                if words[:3] == ['UNITS', 'DISTANCE', 'MICRONS']:
                    units = float(words[3])
                elif words[0] == 'DIEAREA':
                    points = [float(word) / units for word in words if re.fullmatch(r'-?\d+', word)]
                    xs, ys = points[0::2], points[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == 'COMPONENTS':
                    declared = int(words[1])
                    in_components = True
                continue
            if words[:2] == ['END', 'COMPONENTS']:
                break
            statement += words
            if statement[-1] != ';':
                continue
            if statement[0] != '-' or len(statement) < 4:
                raise ReadbackError(f'{path}: component statement not read: {" ".join(statement[:8])}')
            listed += 1
            if any(word in PLACED for word in statement):
                masters.setdefault(statement[2], set()).add(statement[1].replace('\\', ''))
            else:
                unplaced += 1
            statement = []
    if units is None or die is None or declared is None:
        raise ReadbackError(f'{path} has no UNITS, DIEAREA or COMPONENTS')
    if listed != declared:
        raise ReadbackError(f'{path} declares {declared} components and lists {listed}')
    return die, masters, unplaced


# BAD INPUT
def plant(layout, fault, folder, masters):
    """Writes a copy of the layout with the fault into the folder and returns its path and what was planted."""
    top = layout.top_cells()[0]
    if fault == 'top':
        top.name = f'{TOP}_renamed'
        planted = f'top cell renamed to {top.name}'
    else:
        victim = next((inst for inst in top.each_inst() if STANDARD_CELL.search(inst.cell.name)
                       and not PHYSICAL_ONLY.match(inst.cell.name) and inst.cell.name in masters), None)
        if victim is None:
            raise ReadbackError('the top cell has no instance of a logic cell to delete')
        position = victim.dcplx_trans.disp
        planted = (f'instance {victim.property(1)} of {victim.cell.name} at ({position.x:.3f}, {position.y:.3f}) um '
                   f'deleted')
        victim.delete()
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    target = folder / f'{TOP}.gds'
    layout.write(str(target))
    return target, planted


# CHECKS
def check(layout, die, masters, report):
    """Runs every check on the layout and returns the faults."""
    faults = []

    def judge(name, problems, passed):
        if problems:
            faults.extend(f'{name}: {problem}' for problem in problems)
            report(f'FAIL {name}')
            for problem in problems[:SHOWN]:
                report(f'     {problem}')
            if len(problems) > SHOWN:
                report(f'     and {len(problems) - SHOWN} more')
        else:
            report(f'PASS {name}: {passed}')

    tops = layout.top_cells()
    problems = []
    if len(tops) != 1:
        problems.append(f'{len(tops)} top cells: {", ".join(cell.name for cell in tops)}')
    elif tops[0].name != TOP:
        problems.append(f'the top cell is {tops[0].name}, not {TOP}')
    judge('top cell', problems, f'{TOP} alone')
    if not tops:
        return faults
    top = tops[0] if len(tops) == 1 else layout.cell(TOP)
    if top is None:
        return faults

    # Half a database unit of the GDS covers rounding between the two grids.
    box = top.dbbox()
    extent = (box.left, box.bottom, box.right, box.top)
    problems = []
    if box.empty() or any(abs(a - b) > layout.dbu / 2 for a, b in zip(extent, die)):
        problems.append(f'the top cell spans {boxed(extent)}, the DEF die {boxed(die)}')
    judge('extent', problems, f'{boxed(extent)} um, the die of the DEF')

    problems = []
    for name in SRAMS:
        cell = layout.cell(name)
        if cell is None:
            problems.append(f'no cell {name}')
        elif not cell.is_empty():
            problems.append(f'{name} has shapes or instances, the kit has no layout for it')
    judge('SRAM cells', problems, f'{", ".join(SRAMS)} present and empty')

    referenced = [layout.cell(index) for index in top.each_child_cell()]
    referenced = [cell for cell in referenced if cell.name not in SRAMS]
    problems = [f'{cell.name} is empty' for cell in referenced if cell.is_empty()]
    judge('referenced cells', problems, f'{len(referenced)} cells besides the SRAMs, none empty')

    # The DEF reader keeps each instance's name in property 1, which names the instances that differ.
    counts = Counter()
    names = {}
    for inst in top.each_inst():
        counts[inst.cell.name] += inst.na * inst.nb if inst.is_regular_array() else 1
        if inst.property(1) is not None:
            names.setdefault(inst.cell.name, set()).add(str(inst.property(1)).replace('\\', ''))
    compared = set(masters) | {name for name in counts if STANDARD_CELL.search(name) or name in SRAMS}
    problems = []
    for name in sorted(compared):
        placed = masters.get(name, set())
        if counts[name] == len(placed):
            continue
        missing = sorted(placed - names.get(name, set()))
        problem = f'{name}: {counts[name]} instances in the GDS, {len(placed)} placed in the DEF'
        if missing:
            problem += f', {", ".join(missing[:3])}{" and more" if len(missing) > 3 else ""} not in the GDS'
        problems.append(problem)
    others = {name: count for name, count in counts.items() if name not in compared}
    problems += [f'{name}: {count} instances in the GDS, no master of the DEF' for name, count in sorted(others.items())
                 if not name.startswith('VIA_') and not name.endswith('_DEF_FILL')]
    judge('instances', problems, f'{placed_count(masters)} instances of {len(masters)} masters as placed in the DEF, '
          f'fill included; {sum(others.values())} instances of {len(others)} via and fill shape cells not compared')
    return faults


def placed_count(masters):
    return sum(len(instances) for instances in masters.values())


def boxed(box):
    return f'({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f})'


def arguments():
    parser = argparse.ArgumentParser(description='Reads back the GDS view against the final DEF')
    parser.add_argument('--gds', required=True)
    parser.add_argument('--def', dest='def_file', required=True, help='the final DEF')
    parser.add_argument('--plant', metavar='FOLDER', help='check a copy with a fault, written into FOLDER')
    parser.add_argument('--fault', choices=('instance', 'top'), default='instance',
                        help='for --plant: delete one logic cell instance, or rename the top cell')
    # Under klayout -r the command line is KLayout's own, so the options come in one -rd variable.
    given = globals().get('options')
    return parser.parse_args(shlex.split(given) if given is not None else sys.argv[1:])


def main():
    options = arguments()
    die, masters, unplaced = read_def(options.def_file)
    gds = Path(options.gds)
    if not gds.is_file():
        raise ReadbackError(f'{gds} is missing')
    layout = db.Layout()
    layout.read(str(gds))
    if options.plant:
        gds, planted = plant(layout, options.fault, options.plant, masters)
        print(f'Planted in {gds}: {planted}')
        layout = db.Layout()
        layout.read(str(gds))
    print(f'GDS {gds}, database unit {layout.dbu} um, against {options.def_file}: die {boxed(die)} um, '
          f'{placed_count(masters)} placed instances, {unplaced} not placed')
    faults = check(layout, die, masters, print)
    if faults:
        more = f', and {len(faults) - 3} more' if len(faults) > 3 else ''
        print(f'GDS READBACK FAIL: {"; ".join(faults[:3])}{more}')
        return 1
    print(f'GDS READBACK PASS: {TOP} alone, die extent, {len(SRAMS)} empty SRAM cells, '
          f'{placed_count(masters)} instances as in the DEF')
    return 0


if __name__ == '__main__':
    try:
        status = main()
    except (ReadbackError, OSError) as error:
        print(f'GDS READBACK FAIL: {error}')
        status = 1
    except Exception:
        traceback.print_exc()
        print('GDS READBACK FAIL: the check could not run')
        status = 2
    sys.exit(status)

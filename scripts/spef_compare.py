#!/usr/bin/env python3
import argparse
import sys
import traceback
from pathlib import Path

C_UNITS = {'FF': 1.0, 'PF': 1e3, 'NF': 1e6}
R_UNITS = {'OHM': 1.0, 'KOHM': 1e3, 'MOHM': 1e6}
HEADER = {'*SPEF', '*DESIGN', '*DATE', '*VENDOR', '*PROGRAM', '*VERSION', '*DESIGN_FLOW', '*DIVIDER', '*DELIMITER',
          '*BUS_DELIMITER', '*T_UNIT', '*C_UNIT', '*R_UNIT', '*L_UNIT'}
LISTS = {'*NAME_MAP', '*PORTS', '*POWER_NETS', '*GROUND_NETS'}
NET_SECTIONS = {'*CONN', '*CAP', '*RES'}
SHOWN = 10


class CompareError(Exception):
    pass


class Net:
    def __init__(self, token, capacitance):
        self.token = token
        self.capacitance = capacitance
        self.resistance = 0.0


# READING
def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        raise CompareError(f'{path} line {line}: {text} is no number') from None


def read_spef(path):
    """Per net, by its name with the file's *NAME_MAP applied and escapes removed: total capacitance in fF and the sum
    of its resistors in ohm."""
    path = Path(path)
    if not path.is_file():
        raise CompareError(f'{path} is missing')
    names = {}
    nets = {}
    c_unit = r_unit = None
    section = None
    net = None
    with open(path) as spef:
        for line_number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields or fields[0].startswith('//'):
                continue
            key = fields[0]
            if net is None:
                if key == '*D_NET':
                    if c_unit is None or r_unit is None:
                        raise CompareError(f'{path} line {line_number}: a net before *C_UNIT and *R_UNIT')
                    if len(fields) != 3:
                        raise CompareError(f'{path} line {line_number} is not read: {line.strip()}')
                    if fields[1].startswith('*') and fields[1] not in names:
                        raise CompareError(f'{path} line {line_number}: {fields[1]} is not in its *NAME_MAP')
                    name = names.get(fields[1], fields[1]).replace('\\', '')
                    if name in nets:
                        raise CompareError(f'{path} line {line_number}: net {name} a second time')
                    net = nets[name] = Net(fields[1], number(fields[2], path, line_number) * c_unit)
                    section = None
                elif key == '*C_UNIT' and len(fields) == 3 and fields[2].upper() in C_UNITS:
                    c_unit = number(fields[1], path, line_number) * C_UNITS[fields[2].upper()]
                elif key == '*R_UNIT' and len(fields) == 3 and fields[2].upper() in R_UNITS:
                    r_unit = number(fields[1], path, line_number) * R_UNITS[fields[2].upper()]
                elif key in HEADER and key not in ('*C_UNIT', '*R_UNIT'):
                    section = None
                elif key in LISTS:
                    section = key
                elif section == '*NAME_MAP' and key.startswith('*') and len(fields) == 2:
                    names[key] = fields[1]
                elif section in LISTS and section != '*NAME_MAP' and not key.startswith('*'):
                    pass
                else:
                    raise CompareError(f'{path} line {line_number} is not read: {line.strip()}')
            elif key in NET_SECTIONS:
                section = key
            elif key == '*END':
                net = None
                section = None
            elif section == '*CONN' and key in ('*P', '*I'):
                pass
            elif section == '*CAP' and len(fields) in (3, 4):
                number(fields[-1], path, line_number)
            elif section == '*RES' and len(fields) == 4:
                net.resistance += number(fields[3], path, line_number) * r_unit
            else:
                raise CompareError(f'{path} line {line_number} is not read: {line.strip()}')
    if net is not None:
        raise CompareError(f'{path} ends inside net {net.token}')
    if not nets:
        raise CompareError(f'{path} has no *D_NET')
    return nets


# BAD INPUT
def plant(source, nets, folder):
    """A copy of the SPEF in the folder with one net's capacitance times 1.1 and another net left out. Returns the
    copy's path and the two nets' names."""
    chosen = [name for name, net in nets.items() if net.capacitance >= 1.0 and net.resistance > 0][:2]
    if len(chosen) < 2:
        raise CompareError(f'{source} has fewer than two nets of 1 fF or more with resistors')
    scaled, dropped = chosen
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    target = folder / Path(source).name
    if target.resolve() == Path(source).resolve():
        raise CompareError(f'{target} would overwrite the file it is planted from')
    current = section = None
    with open(source) as text, open(target, 'w') as copy:
        for line in text:
            fields = line.split()
            key = fields[0] if fields else ''
            if key == '*D_NET':
                current = next((name for name in chosen if nets[name].token == fields[1]), None)
                section = None
                if current == scaled:
                    line = f'*D_NET {fields[1]} {float(fields[2]) * 1.1:.6g}\n'
            elif key in NET_SECTIONS:
                section = key
            elif current == scaled and section == '*CAP' and len(fields) in (3, 4):
                line = ' '.join(fields[:-1] + [f'{float(fields[-1]) * 1.1:.6g}']) + '\n'
            if current != dropped:
                copy.write(line)
            if key == '*END':
                current = None
    return target, scaled, dropped


# COMPARISON
def differs(first, second, tolerance, floor):
    return abs(second - first) > max(tolerance * abs(first), floor)


def relative(first, second):
    if first:
        return (second - first) / abs(first)
    return 0.0 if second == first else float('inf')


def net_count(count):
    return f'{count} net' if count == 1 else f'{count} nets'


def main():
    parser = argparse.ArgumentParser(description='Net by net comparison of two SPEF files')
    parser.add_argument('first', help="the views' SPEF")
    parser.add_argument('second', help="sign-off's extraction")
    parser.add_argument('--tolerance', type=float, default=0.1, help='relative difference in percent, default 0.1')
    parser.add_argument('--capacitance-floor', type=float, default=1e-4, help='fF, default 1e-4')
    parser.add_argument('--resistance-floor', type=float, default=1e-3, help='ohm, default 1e-3')
    parser.add_argument('--plant', metavar='FOLDER',
                        help='compare against a copy of the second file in FOLDER with one net scaled and one dropped')
    options = parser.parse_args()
    tolerance = options.tolerance / 100

    first = read_spef(options.first)
    second_path = Path(options.second)
    second = read_spef(second_path)
    if options.plant:
        second_path, scaled, dropped = plant(second_path, second, options.plant)
        print(f'Planted in {second_path}: capacitance of {scaled} times 1.1, {dropped} left out')
        second = read_spef(second_path)

    labels = [Path(options.first).name, second_path.name]
    if labels[0] == labels[1]:
        labels = [options.first, str(second_path)]
    print(f'{options.first}: {net_count(len(first))}')
    print(f'{second_path}: {net_count(len(second))}')
    only_first = sorted(set(first) - set(second))
    only_second = sorted(set(second) - set(first))
    shared = [name for name in first if name in second]
    print(f'{net_count(len(shared))} in both, {len(only_first)} only in {labels[0]}, '
          f'{len(only_second)} only in {labels[1]}')

    faults = []
    for label, names in zip(labels, (only_first, only_second)):
        for name in names[:SHOWN]:
            print(f'  {name} only in {label}')
        faults += [f'{name} only in {label}' for name in names]

    worst = {}
    over = {'C': [], 'R': []}
    for name in shared:
        for kind, unit, floor, a, b in (
                ('C', 'fF', options.capacitance_floor, first[name].capacitance, second[name].capacitance),
                ('R', 'ohm', options.resistance_floor, first[name].resistance, second[name].resistance)):
            change = relative(a, b)
            if kind not in worst or abs(change) > abs(worst[kind][0]):
                worst[kind] = (change, name, a, b, unit)
            if differs(a, b, tolerance, floor):
                over[kind].append(name)
                if len(over[kind]) <= SHOWN:
                    print(f'  {kind} of {name}: {a:.6g} {unit} in {labels[0]}, {b:.6g} {unit} in {labels[1]}, '
                          f'{100 * change:+.3f}%')
    for kind in ('C', 'R'):
        if kind in worst:
            change, name, a, b, unit = worst[kind]
            print(f'Largest {kind} difference {100 * change:+.4f}% on {name} ({a:.6g} against {b:.6g} {unit})')
        faults += [f'{kind} of {name} differs' for name in over[kind]]

    limits = (f'{options.tolerance:g}% with floors of {options.capacitance_floor:g} fF and '
              f'{options.resistance_floor:g} ohm')
    if faults:
        more = f', and {len(faults) - 3} more' if len(faults) > 3 else ''
        print(f'SPEF COMPARE FAIL: C of {net_count(len(over["C"]))} and R of {net_count(len(over["R"]))} beyond '
              f'{limits}, {net_count(len(only_first))} only in {labels[0]}, {net_count(len(only_second))} only in '
              f'{labels[1]}: {"; ".join(faults[:3])}{more}')
        return 1
    print(f'SPEF COMPARE PASS: {len(shared)} nets, C and R within {limits}')
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (CompareError, OSError) as error:
        print(f'SPEF COMPARE FAIL: {error}')
        sys.exit(1)
    except Exception:
        traceback.print_exc()
        print('SPEF COMPARE FAIL: the comparison could not run')
        sys.exit(2)

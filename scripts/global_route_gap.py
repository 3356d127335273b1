import argparse
import math
import re
import sys
from pathlib import Path

import numpy

LAYERS = ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7']
CUTS = ['V1', 'V2', 'V3', 'V4', 'V5', 'V6']
ROUTING = LAYERS[1:]
SHORTEST = 2.0        # um, nets below this routed length are left out of fits and ratios
ENDPOINTS = 100
NEAR = 50.0          # ps, endpoints under this slack in a view count as near failing


class GapError(Exception):
    pass


# INPUTS
def read_wires(path):
    """Per net: type, box centre, lengths in um per layer and via counts per cut layer."""
    path = Path(path)
    if not path.is_file():
        raise GapError(f'{path} is missing')
    nets = {}
    with open(path) as wires:
        header = wires.readline().split()
        missing = [name for name in ['net', 'type', 'x', 'y'] + LAYERS + CUTS if name not in header]
        if missing:
            raise GapError(f'{path}: the header has no column {", ".join(missing)}')
        layers = [header.index(name) for name in LAYERS]
        cuts = [header.index(name) for name in CUTS]
        others = [index for index, name in enumerate(header[4:], 4) if name not in LAYERS + CUTS]
        for number, line in enumerate(wires, 2):
            fields = line.split()
            if len(fields) != len(header):
                raise GapError(f'{path} line {number} has {len(fields)} fields, not {len(header)}')
            if any(float(fields[index]) for index in others):
                raise GapError(f'{path} line {number}: net {fields[0]} has wires or vias above M7')
            nets[fields[0].replace('\\', '')] = (fields[1], float(fields[2]), float(fields[3]),
                               numpy.array([float(fields[index]) for index in layers]),
                               numpy.array([float(fields[index]) for index in cuts]))
    if not nets:
        raise GapError(f'{path} has no nets')
    return nets


def read_spef(path):
    """Per net: ground and coupling capacitance in fF and the sum of its resistors in ohm. The ground part is the
    net's total less its coupling, since the estimate's SPEF leaves the capacitance of pin nodes out of its *CAP
    lines but not out of the total. Resistors in parallel between the same two nodes are combined first."""
    path = Path(path)
    if not path.is_file():
        raise GapError(f'{path} is missing')
    units = {'FF': 1.0, 'PF': 1e3, 'NF': 1e6, 'OHM': 1.0, 'KOHM': 1e3}
    names = {}
    nets = {}
    c_unit = r_unit = None
    section = None
    net = resistors = None

    def close():
        if net is not None:
            net[2] = sum(1.0 / sum(1.0 / value for value in values) for values in resistors.values())

    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields or fields[0].startswith('//'):
                continue
            key = fields[0]
            if key.startswith('*') and not key[1:].isdigit():
                if key == '*D_NET':
                    close()
                    name = names.get(fields[1], fields[1]).replace('\\', '')
                    net = nets[name] = [float(fields[2]) * c_unit, 0.0, 0.0]
                    resistors = {}
                    section = None
                elif key in ('*CONN', '*CAP', '*RES', '*NAME_MAP', '*PORTS'):
                    section = key
                elif key == '*END':
                    close()
                    net = None
                    section = None
                elif key == '*C_UNIT':
                    c_unit = float(fields[1]) * units[fields[2]]
                elif key == '*R_UNIT':
                    r_unit = float(fields[1]) * units[fields[2]]
                elif section in ('*CONN', '*PORTS') and key in ('*I', '*P'):
                    pass
                elif section is None or section == '*NAME_MAP':
                    section = None
                else:
                    raise GapError(f'{path} line {number} is not understood: {line.strip()}')
                continue
            if section == '*NAME_MAP' and len(fields) == 2:
                names[fields[0]] = fields[1]
            elif section == '*CAP' and len(fields) == 3:
                continue
            elif section == '*CAP' and len(fields) == 4:
                net[0] -= float(fields[3]) * c_unit
                net[1] += float(fields[3]) * c_unit
            elif section == '*RES' and len(fields) == 4:
                resistors.setdefault(frozenset(fields[1:3]), []).append(float(fields[3]) * r_unit)
            elif section in ('*PORTS', '*CONN'):
                continue
            else:
                raise GapError(f'{path} line {number} is not understood: {line.strip()}')
    if net is not None:
        raise GapError(f'{path} ends inside a net')
    if c_unit is None or r_unit is None or not nets:
        raise GapError(f'{path} has no units or no nets')
    return nets


def read_endpoints(path):
    """Per check and endpoint: slack, startpoint arrival, endpoint arrival and required time in ps, and startpoint."""
    path = Path(path)
    if not path.is_file():
        raise GapError(f'{path} is missing')
    endpoints = {'setup': {}, 'hold': {}}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) != 6 or fields[0] not in endpoints:
                raise GapError(f'{path} line {number} is not understood: {line.strip()}')
            slack, launch, arrival = (float(field) for field in fields[2:5])
            required = arrival + slack if fields[0] == 'setup' else arrival - slack
            # The worst path counts, and of equal ones the one with arrivals.
            check = endpoints[fields[0]]
            known = check.get(fields[1])
            if known is None or slack < known[0] - 5e-4 or \
                    (abs(slack - known[0]) <= 5e-4 and math.isnan(known[1]) and not math.isnan(launch)):
                check[fields[1]] = (slack, launch, arrival, required, fields[5])
    for check, values in endpoints.items():
        if len(values) < ENDPOINTS:
            raise GapError(f'{path} has {len(values)} {check} endpoints, fewer than {ENDPOINTS}')
    return endpoints


def read_paths(path):
    path = Path(path)
    if not path.is_file():
        raise GapError(f'{path} is missing')
    paths = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) < 3 or fields[0] not in ('setup', 'hold'):
                raise GapError(f'{path} line {number} is not understood: {line.strip()}')
            paths.append((fields[0], fields[1], float(fields[2]), [name.replace('\\', '') for name in fields[3:]]))
    return paths


def read_setrc(path):
    """Unit resistance in ohm/um and capacitance in fF/um per layer, and via resistance in ohm, from the
    platform's set_layer_rc lines (kohm and fF, the library units)."""
    layers = {}
    vias = {}
    pattern = re.compile(r'^set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)(?:\s+-capacitance\s+(\S+))?')
    for line in Path(path).read_text().splitlines():
        found = pattern.match(line.strip())
        if not found:
            continue
        kind, name, resistance, capacitance = found.groups()
        if kind == 'layer':
            layers[name] = (float(resistance) * 1e3, float(capacitance))
        else:
            vias[name] = float(resistance) * 1e3
    missing = [name for name in ROUTING if name not in layers] + [name for name in CUTS if name not in vias]
    if missing:
        raise GapError(f'{path} has no set_layer_rc for {", ".join(missing)}')
    return layers, vias


# FITS
def nnls(matrix, target, iterations=200):
    """Least squares with every coefficient at least zero (Lawson and Hanson)."""
    columns = matrix.shape[1]
    passive = numpy.zeros(columns, dtype=bool)
    solution = numpy.zeros(columns)
    gradient = matrix.T @ (target - matrix @ solution)
    for _ in range(iterations):
        if passive.all() or gradient[~passive].max() <= 1e-12 * max(1.0, abs(gradient).max()):
            break
        candidate = numpy.where(~passive, gradient, -numpy.inf).argmax()
        passive[candidate] = True
        while True:
            trial = numpy.zeros(columns)
            trial[passive] = numpy.linalg.lstsq(matrix[:, passive], target, rcond=None)[0]
            if trial[passive].min() > 0:
                solution = trial
                break
            negative = passive & (trial <= 0)
            steps = solution[negative] / (solution[negative] - trial[negative])
            solution = solution + steps.min() * (trial - solution)
            passive &= solution > 1e-15
        gradient = matrix.T @ (target - matrix @ solution)
    return solution


def spread(values):
    values = numpy.asarray(values)
    return values.mean(), values.std(), values.min(), values.max()


def percentiles(values, points=(10, 50, 90, 99)):
    return [numpy.percentile(values, point) for point in points]


# REPORT
def table(title, header, rows):
    print()
    print(title)
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    print('  '.join(str(cell).rjust(width) for cell, width in zip(header, widths)))
    for row in rows:
        print('  '.join(str(cell).rjust(width) for cell, width in zip(row, widths)))


def main():
    parser = argparse.ArgumentParser(description='Global-route estimate against routed extraction')
    parser.add_argument('--dir', required=True, help='folder of the estimate and routed views')
    parser.add_argument('--spef', required=True, help='extraction of the routed database')
    parser.add_argument('--setrc', required=True, help="the platform's setRC.tcl")
    parser.add_argument('--correction', help='write the proposed set_layer_rc lines here')
    parser.add_argument('--corrected', action='store_true', help='also compare the corrected estimate')
    arguments = parser.parse_args()
    folder = Path(arguments.dir)

    layer_rc, via_rc = read_setrc(arguments.setrc)
    estimate_wires = read_wires(folder / 'estimate.wires')
    routed_wires = read_wires(folder / 'routed.wires')
    extracted = read_spef(arguments.spef)
    estimated = read_spef(folder / 'estimate_slow.spef')

    # NETS
    missing = [name for name, net in routed_wires.items() if net[3].sum() > 0 and name not in extracted]
    if missing:
        raise GapError(f'{len(missing)} routed nets have no extraction in {arguments.spef}, '
                       f'{", ".join(missing[:3])} among them')
    unestimated = [name for name in routed_wires if name not in estimated]
    if len(unestimated) > 0.01 * len(routed_wires):
        raise GapError(f'{len(unestimated)} of {len(routed_wires)} routed nets have no estimate')
    zero = numpy.zeros(len(LAYERS))
    names = sorted(name for name in routed_wires if name in estimated and name in extracted)
    clock = numpy.array([routed_wires[name][0] == 'CLOCK' for name in names])
    routed_length = numpy.array([routed_wires[name][3] for name in names])
    routed_vias = numpy.array([routed_wires[name][4] for name in names])
    global_length = numpy.array([estimate_wires.get(name, (0, 0, 0, zero, numpy.zeros(len(CUTS))))[3]
                                 for name in names])
    global_vias = numpy.array([estimate_wires.get(name, (0, 0, 0, zero, numpy.zeros(len(CUTS))))[4]
                               for name in names])
    ground, coupling, resistance = numpy.array([extracted[name] for name in names]).T
    capacitance = ground + coupling
    estimate_ground, estimate_coupling, estimate_r = numpy.array([estimated[name] for name in names]).T
    estimate_c = estimate_ground + estimate_coupling
    total = routed_length.sum(axis=1)
    global_total = global_length.sum(axis=1)
    print(f'{len(names)} nets in both views and the extraction, {clock.sum()} of them clock nets, '
          f'{(total >= SHORTEST).sum()} of at least {SHORTEST:g} um routed; {len(unestimated)} routed nets '
          'without an estimate left out')

    # LENGTH BY LAYER
    rows = []
    for index, layer in enumerate(LAYERS):
        estimate_sum = global_length[:, index].sum()
        routed_sum = routed_length[:, index].sum()
        if estimate_sum == 0 and routed_sum == 0:
            continue
        rows.append((layer, f'{estimate_sum:,.0f}', f'{routed_sum:,.0f}',
                     f'{routed_sum / estimate_sum:.3f}' if estimate_sum else '-'))
    rows.append(('all', f'{global_length.sum():,.0f}', f'{routed_length.sum():,.0f}',
                 f'{routed_length.sum() / global_length.sum():.3f}'))
    table('Wire length by layer (um), global route against routed', ('layer', 'global route', 'routed', 'ratio'),
          rows)
    rows = []
    for index, cut in enumerate(CUTS):
        rows.append((cut, f'{global_vias[:, index].sum():,.0f}', f'{routed_vias[:, index].sum():,.0f}',
                     f'{routed_vias[:, index].sum() / max(global_vias[:, index].sum(), 1):.2f}'))
    rows.append(('all', f'{global_vias.sum():,.0f}', f'{routed_vias.sum():,.0f}',
                 f'{routed_vias.sum() / global_vias.sum():.2f}'))
    table('Vias by cut layer, global route against routed', ('cut', 'global route', 'routed', 'ratio'), rows)

    # UNIT RC
    # Capacitance per layer and resistance per layer and cut are fitted over the signal nets from their routed
    # lengths and vias to their extracted totals.
    signal = (~clock) & (total >= SHORTEST)
    used = [index for index in range(len(LAYERS)) if routed_length[signal, index].sum() > 100]
    cuts_used = [index for index in range(len(CUTS)) if routed_vias[signal, index].sum() > 100]
    c_fit = nnls(routed_length[signal][:, used], capacitance[signal])
    r_matrix = numpy.hstack([routed_length[signal][:, used], routed_vias[signal][:, cuts_used]])
    r_fit = nnls(r_matrix, resistance[signal])
    c_residual = capacitance[signal] - routed_length[signal][:, used] @ c_fit
    r_residual = resistance[signal] - r_matrix @ r_fit
    fitted = {}
    rows = []
    for position, index in enumerate(used):
        layer = LAYERS[index]
        single = signal & (routed_length[:, index] >= 0.9 * total) & (total >= 5)
        single_c = numpy.median(capacitance[single] / total[single]) if single.sum() >= 20 else math.nan
        reference_r, reference_c = layer_rc.get(layer, (math.nan, math.nan))
        fitted[layer] = (r_fit[position], c_fit[position])
        rows.append((layer, f'{reference_r:.1f}', f'{r_fit[position]:.1f}', f'{r_fit[position] / reference_r:.2f}',
                     f'{reference_c:.4f}', f'{c_fit[position]:.4f}', f'{c_fit[position] / reference_c:.2f}',
                     f'{single.sum()}', f'{single_c:.4f}'))
    table('Unit RC per layer, setRC.tcl against the fit to the extraction '
          '(ohm/um, fF/um; single: nets with 90% of their length on the layer)',
          ('layer', 'setRC R', 'fit R', 'ratio', 'setRC C', 'fit C', 'ratio', 'single nets', 'single C'), rows)
    rows = []
    for position, index in enumerate(cuts_used):
        cut = CUTS[index]
        value = r_fit[len(used) + position]
        fitted[cut] = value
        rows.append((cut, f'{via_rc[cut]:.1f}', f'{value:.1f}', f'{value / via_rc[cut]:.2f}',
                     f'{routed_vias[signal, index].sum():,.0f}'))
    table('Via resistance (ohm), setRC.tcl against the fit', ('cut', 'setRC', 'fit', 'ratio', 'routed vias'), rows)
    print(f'Fit residual over {signal.sum()} signal nets: capacitance rms {c_residual.std():.3f} fF '
          f'(nets average {capacitance[signal].mean():.3f} fF), resistance rms {r_residual.std():.1f} ohm '
          f'(average {resistance[signal].mean():.1f} ohm)')

    # ESTIMATE AGAINST EXTRACTION
    rows = []
    for label, chosen in (('signal', signal), ('clock', clock & (total >= SHORTEST))):
        if chosen.sum() == 0:
            continue
        c_ratio = capacitance[chosen] / estimate_c[chosen]
        r_ratio = resistance[chosen] / numpy.maximum(estimate_r[chosen], 1e-3)
        rows.append((label, f'{chosen.sum()}', f'{estimate_c[chosen].sum():,.0f}', f'{capacitance[chosen].sum():,.0f}',
                     f'{capacitance[chosen].sum() / estimate_c[chosen].sum():.3f}',
                     ' / '.join(f'{value:.2f}' for value in percentiles(c_ratio, (10, 50, 90))),
                     f'{estimate_r[chosen].sum() / 1e3:,.0f}', f'{resistance[chosen].sum() / 1e3:,.0f}',
                     f'{resistance[chosen].sum() / estimate_r[chosen].sum():.3f}',
                     ' / '.join(f'{value:.2f}' for value in percentiles(r_ratio, (10, 50, 90)))))
    table('Net totals, estimate against extraction (C in fF, R in kohm; ratios extracted over estimate, '
          'per net 10th / 50th / 90th percentile)',
          ('nets', 'count', 'est C', 'ext C', 'ratio', 'per net', 'est R', 'ext R', 'ratio', 'per net'), rows)

    # DETOURS
    chosen = (global_total >= SHORTEST) & (total >= SHORTEST)
    ratio = total[chosen] / global_total[chosen]
    table(f'Routed over global-route length per net ({chosen.sum()} nets of at least {SHORTEST:g} um in both)',
          ('10th', '50th', '90th', '99th', 'max', 'over 1.25', 'over 1.5', 'over 2'),
          [[f'{value:.3f}' for value in percentiles(ratio)] + [f'{ratio.max():.2f}'] +
           [f'{(ratio > limit).sum()}' for limit in (1.25, 1.5, 2)]])
    extra = total - global_total
    order = numpy.argsort(-numpy.where(chosen, extra, -numpy.inf))[:10]
    rows = []
    for index in order:
        name = names[index]
        rows.append((name, routed_wires[name][0], f'{global_total[index]:.1f}', f'{total[index]:.1f}',
                     f'{total[index] / global_total[index]:.2f}',
                     f'({routed_wires[name][1]:.0f}, {routed_wires[name][2]:.0f})'))
    table('Largest detours (um; centre of the routed box in um)',
          ('net', 'type', 'global route', 'routed', 'ratio', 'at'), rows)
    band = {}
    for index in numpy.flatnonzero(chosen & (extra > 0)):
        key = (int(routed_wires[names[index]][1] // 50), int(routed_wires[names[index]][2] // 50))
        band[key] = band.get(key, 0.0) + extra[index]
    rows = [(f'{x * 50}-{x * 50 + 50}', f'{y * 50}-{y * 50 + 50}', f'{value:,.0f}')
            for (x, y), value in sorted(band.items(), key=lambda item: -item[1])[:6]]
    table('Added length by 50 um square, largest first (um)', ('x', 'y', 'added'), rows)

    # COUPLING
    paths = read_paths(folder / 'routed.paths')
    print()
    print(f'Coupling share of the extracted capacitance: {coupling.sum() / capacitance.sum():.1%} over all nets, '
          f'{coupling[signal].sum() / capacitance[signal].sum():.1%} over signal nets')
    for check in ('setup', 'hold'):
        rows = []
        shares = []
        for _, endpoint, slack, nets in [path for path in paths if path[0] == check]:
            values = [extracted[name] for name in nets if name in extracted]
            if len(values) != len(nets):
                raise GapError(f'a net of the {check} path to {endpoint} has no extraction')
            path_coupling = sum(value[1] for value in values)
            path_total = sum(value[0] + value[1] for value in values)
            top = max(nets, key=lambda name: extracted[name][1])
            shares.append(path_coupling / path_total)
            if len(rows) < 10:
                rows.append((endpoint, f'{slack:.1f}', f'{len(nets)}', f'{path_total:.2f}',
                             f'{path_coupling / path_total:.1%}', top,
                             f'{extracted[top][1] / (extracted[top][0] + extracted[top][1]):.1%}'))
        table(f'Coupling share on the worst {check} paths, routed (fF); over all {len(shares)} paths '
              f'{numpy.mean(shares):.1%} mean, {numpy.max(shares):.1%} highest',
              ('endpoint', 'slack', 'nets', 'C', 'coupling', 'most coupled net', 'its share'), rows)

    # SLACK
    # The difference is split into the launch clock, the data path from startpoint to endpoint and the required
    # time, which holds the capture clock and the register's setup or hold time. For hold, a later data arrival
    # and an earlier required time both add slack.
    routed = read_endpoints(folder / 'routed.endpoints')
    views = {'estimate': read_endpoints(folder / 'estimate.endpoints')}
    if arguments.corrected:
        views['corrected'] = read_endpoints(folder / 'corrected.endpoints')
    for check, corner in (('setup', 'slow'), ('hold', 'fast')):
        sign = -1 if check == 'setup' else 1
        worst = sorted(routed[check], key=lambda endpoint: routed[check][endpoint][0])[:ENDPOINTS]
        rows = []
        differences = {view: [] for view in views}
        parts = {part: [] for part in ('launch', 'data', 'required')}
        for rank, endpoint in enumerate(worst, 1):
            for view, endpoints in views.items():
                if endpoint not in endpoints[check]:
                    raise GapError(f'{check} endpoint {endpoint} is not among the {view} view\'s worst')
            mine = routed[check][endpoint]
            estimate = views['estimate'][check][endpoint]
            if math.isnan(mine[1]) or math.isnan(estimate[1]):
                raise GapError(f'the {check} path to {endpoint} has no arrivals in one of the views')
            launch = sign * (mine[1] - estimate[1])
            data = sign * ((mine[2] - mine[1]) - (estimate[2] - estimate[1]))
            required = -sign * (mine[3] - estimate[3])
            parts['launch'].append(launch)
            parts['data'].append(data)
            parts['required'].append(required)
            row = [f'{rank}', endpoint, f'{estimate[0]:.1f}', f'{mine[0]:.1f}', f'{mine[0] - estimate[0]:+.1f}',
                   f'{launch:+.1f}', f'{data:+.1f}', f'{required:+.1f}']
            differences['estimate'].append(mine[0] - estimate[0])
            for view in list(views)[1:]:
                corrected = views[view][check][endpoint][0]
                differences[view].append(mine[0] - corrected)
                row += [f'{corrected:.1f}', f'{mine[0] - corrected:+.1f}']
            rows.append(row)
        header = ['rank', 'endpoint', 'estimate', 'routed', 'diff', 'launch', 'data', 'required']
        for view in list(views)[1:]:
            header += [view, 'diff']
        table(f'The {ENDPOINTS} worst {check} endpoints at the {corner} corner when routed (ps; diff is routed minus '
              'estimate, split into its launch clock, data path and required time parts)', header, rows)
        for view, values in differences.items():
            mean, deviation, low, high = spread(values)
            print(f'{check} {view}: difference mean {mean:+.1f} ps, standard deviation {deviation:.1f} ps, '
                  f'from {low:+.1f} to {high:+.1f} ps; worst slack {min(value[0] for value in views[view][check].values()):.1f} ps '
                  f'against routed {min(value[0] for value in routed[check].values()):.1f} ps')
        for part, values in parts.items():
            mean, deviation, low, high = spread(values)
            print(f'{check} estimate, {part} part: mean {mean:+.1f} ps, standard deviation {deviation:.1f} ps')
        # The routed worst are chosen for where routing cost most, so each view's own worst are compared as well,
        # and every endpoint near failing in the view. The margin that covers these is the one to repair with.
        rows = []
        for view, endpoints in views.items():
            near = [endpoint for endpoint, value in endpoints[check].items() if value[0] < NEAR]
            missing = [endpoint for endpoint in near if endpoint not in routed[check]]
            if missing:
                raise GapError(f'{len(missing)} {check} endpoints of the {view} view are not timed in the routed '
                               f'view, {missing[0]} among them')
            values = numpy.array([routed[check][endpoint][0] - endpoints[check][endpoint][0] for endpoint in near])
            if len(values) < ENDPOINTS:
                raise GapError(f'only {len(values)} {check} endpoints of the {view} view are under {NEAR:g} ps')
            rows.append((view, f'{len(values)}', f'{values.mean():+.1f}', f'{values.std():.1f}',
                         f'{numpy.percentile(values, 1):+.1f}', f'{numpy.percentile(values, 5):+.1f}',
                         f'{values.min():+.1f}', f'{(values < 0).mean():.0%}'))
        table(f'{check} endpoints under {NEAR:g} ps in the view, routed minus view (ps)',
              ('view', 'endpoints', 'mean', 'deviation', '1st pct', '5th pct', 'min', 'worse routed'), rows)

        for view, endpoints in views.items():
            own = sorted(endpoints[check], key=lambda endpoint: endpoints[check][endpoint][0])[:ENDPOINTS]
            missing = [endpoint for endpoint in own if endpoint not in routed[check]]
            if missing:
                raise GapError(f'{len(missing)} of the {view} view\'s worst {check} endpoints are not among the '
                               f'routed view\'s, {missing[0]} among them')
            mean, deviation, low, high = spread([routed[check][endpoint][0] - endpoints[check][endpoint][0]
                                                 for endpoint in own])
            print(f'{check} {view}, its own worst {ENDPOINTS}: difference mean {mean:+.1f} ps, standard deviation '
                  f'{deviation:.1f} ps, from {low:+.1f} to {high:+.1f} ps')

    # CORRECTION
    # The fitted unit RC of each layer and cut replaces the platform's. The net totals that the estimate would then
    # give follow from its global-route lengths and vias, its pin connections unchanged.
    if arguments.correction:
        lines = []
        change_c = numpy.zeros(len(names))
        change_r = numpy.zeros(len(names))
        for index, layer in enumerate(LAYERS):
            if layer not in fitted:
                continue
            resistance_value, capacitance_value = fitted[layer]
            lines.append(f'set_layer_rc -layer {layer} -resistance {resistance_value / 1e3:.4E} '
                         f'-capacitance {capacitance_value:.4E}')
            change_c += global_length[:, index] * (capacitance_value - layer_rc[layer][1])
            change_r += global_length[:, index] * (resistance_value - layer_rc[layer][0])
        for index, cut in enumerate(CUTS):
            if cut not in fitted:
                continue
            lines.append(f'set_layer_rc -via {cut} -resistance {fitted[cut] / 1e3:.4E}')
            change_r += global_vias[:, index] * (fitted[cut] - via_rc[cut])
        Path(arguments.correction).write_text('\n'.join(lines) + '\n')
        rows = []
        for label, chosen in (('signal', signal), ('clock', clock & (total >= SHORTEST))):
            corrected_c = estimate_c[chosen] + change_c[chosen]
            corrected_r = estimate_r[chosen] + change_r[chosen]
            rows.append((label, f'{capacitance[chosen].sum() / corrected_c.sum():.3f}',
                         ' / '.join(f'{value:.2f}' for value in percentiles(capacitance[chosen] / corrected_c,
                                                                            (10, 50, 90))),
                         f'{resistance[chosen].sum() / corrected_r.sum():.3f}',
                         ' / '.join(f'{value:.2f}' for value in percentiles(resistance[chosen] / corrected_r,
                                                                            (10, 50, 90)))))
        table('Net totals with the correction, extracted over corrected estimate (per net 10th / 50th / 90th '
              'percentile)', ('nets', 'C', 'per net', 'R', 'per net'), rows)
        print()
        print('Proposed correction, the fitted unit RC:')
        print('\n'.join(lines))

    print()
    print('GLOBAL ROUTE GAP: tables made')


if __name__ == '__main__':
    try:
        main()
    except GapError as error:
        print(f'GLOBAL ROUTE GAP FAIL: {error}')
        sys.exit(1)

#!/usr/bin/env python3
"""Compare the worst SS slew at each net's load pins between global route's estimate and the routed extraction."""
import argparse
import sys


def read_table(path):
    nets = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.split(maxsplit=3)
            if len(fields) != 4:
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
            slew, net, driver, _pin = fields
            entry = nets.setdefault(net, {"slew": 0.0, "loads": 0, "driver": driver, "name": net})
            entry["slew"] = max(entry["slew"], float(slew))
            entry["loads"] += 1
    if not nets:
        sys.exit(f"{path}: no load pins")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("estimate")
    parser.add_argument("routed")
    parser.add_argument("--limit", type=float, default=320.0)
    parser.add_argument("--rows", type=int, default=15)
    args = parser.parse_args()
    estimate = read_table(args.estimate)
    routed = read_table(args.routed)

    # NETS IN BOTH
    # A net counts only where both databases give it the same SE loads, so that an ECO's change doesn't pass for
    # an estimate error.
    rows = []
    for net, entry in routed.items():
        if net in estimate and estimate[net]["loads"] == entry["loads"]:
            rows.append((entry["slew"], estimate[net]["slew"], entry["loads"], entry["driver"], net))
    if not rows:
        sys.exit("no net is common to both tables")
    rows.sort(reverse=True)
    print(f"{'net':<28} {'driver':<22} {'loads':>5} {'estimate':>9} {'routed':>8} {'ratio':>6}")
    for slew, estimated, loads, driver, net in rows[: args.rows]:
        print(f"{net:<28} {driver:<22} {loads:5d} {estimated:9.1f} {slew:8.1f} {slew / estimated:6.2f}")

    # RATIO
    # Nets with an estimated slew of 100 ps or more, by their number of loads.
    classes = [(1, 16), (17, 24), (25, 32), (33, 48), (49, None)]
    counted = 0
    for low, high in classes:
        ratios = sorted(slew / estimated for slew, estimated, loads, *_ in rows
                        if estimated >= 100 and loads >= low and (high is None or loads <= high))
        if not ratios:
            continue
        counted += len(ratios)
        span = f"{low} to {high}" if high else f"{low} or more"
        print(f"loads {span}: {len(ratios)} nets, routed/estimate median {ratios[len(ratios) // 2]:.2f}, "
              f"95th percentile {ratios[min(len(ratios) - 1, int(0.95 * len(ratios)))]:.2f}, "
              f"largest {ratios[-1]:.2f}")
    if not counted:
        sys.exit("no net has an estimated slew of 100 ps or more")
    worst = max(routed.values(), key=lambda entry: entry["slew"])
    over = sum(1 for entry in routed.values() if entry["slew"] > args.limit)
    print(f"routed: worst {worst['slew']:.1f} ps on {worst['name']}, {over} nets over {args.limit:.0f} ps, "
          f"largest estimate {max(entry['slew'] for entry in estimate.values()):.1f} ps")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Compare the SS slew at scan flops' SE pins between global route's estimate and the routed extraction."""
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
            entry = nets.setdefault(net, {"slew": 0.0, "loads": 0, "driver": driver})
            entry["slew"] = max(entry["slew"], float(slew))
            entry["loads"] += 1
    if not nets:
        sys.exit(f"{path}: no SE pins")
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
        sys.exit("no scan-enable net is common to both tables")
    rows.sort(reverse=True)
    print(f"{'net':<20} {'driver':<22} {'loads':>5} {'estimate':>9} {'routed':>8} {'ratio':>6}")
    for slew, estimated, loads, driver, net in rows[: args.rows]:
        print(f"{net:<20} {driver:<22} {loads:5d} {estimated:9.1f} {slew:8.1f} {slew / estimated:6.2f}")

    # RATIO
    ratios = sorted(slew / estimated for slew, estimated, *_ in rows if estimated >= 100)
    if not ratios:
        sys.exit("no scan-enable net has an estimated slew of 100 ps or more")
    def quantile(q):
        return ratios[min(len(ratios) - 1, int(q * len(ratios)))]
    print(f"nets with an estimate of 100 ps or more: {len(ratios)}, routed/estimate median {quantile(0.5):.2f}, "
          f"90th percentile {quantile(0.9):.2f}, 95th {quantile(0.95):.2f}, largest {ratios[-1]:.2f}")
    worst = max(routed.values(), key=lambda entry: entry["slew"])
    over = sum(1 for entry in routed.values() if entry["slew"] > args.limit)
    print(f"routed: worst {worst['slew']:.1f} ps, {over} nets over {args.limit:.0f} ps, "
          f"largest estimate {max(entry['slew'] for entry in estimate.values()):.1f} ps")


if __name__ == "__main__":
    main()

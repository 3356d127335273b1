#!/usr/bin/env python3
"""Reads the stage logs of a build and judges the grade's gates and SLVT allocation (doc/plan.rst, "Speed grade
at 1.15 GHz (release 1.2)"): SS setup at placement and after global route, FF hold after global route, and each
stage's SLVT share against the cumulative split of the 25% limit. The stages themselves do not stop on a miss, so
this check is where a missed gate fails. A missing log or line fails the check."""
import argparse
import pathlib
import re
import sys

# Gates derived again from the third build's own losses: +43 ps placed, +34 ps after global route. The global-route
# hold margin is 10 ps.
SETUP_GATES = [
    ("placement", "3_3_place.log", r"^worst slack max (-?[0-9.]+)$", 43.0),
    ("global route", "5_1_global_route.log", r"^Repaired global route slow setup: worst (-?[0-9.]+) ps", 34.0),
]
HOLD_GATES = [
    ("global route", "5_1_global_route.log", r"^Repaired global route fast hold: worst (-?[0-9.]+) ps", 10.0),
]
# The SLVT split: placement 5%, the clock tree stage and global route 10% more, the routed ECO 5% more, 5% kept for
# ECOs on the released database. report_vt_share counts taps and, at the end, fill, so it reads below make vt-share,
# which judges the final database against the 25% limit itself.
SLVT_SHARES = [
    ("placement", "3_3_place.log", 5.0),
    ("clock tree", "4_cts.log", 15.0),
    ("global route", "5_1_global_route.log", 15.0),
    ("routed ECO", "5_3_eco_hold.log", 20.0),
    ("final", "6_final.log", 20.0),
    ("routed hold ECO", "7_final.log", 20.0),
]
SLVT_LINE = r"^Threshold SLVT: [0-9]+ of [0-9]+ cells \(([0-9.]+)%\)$"


def last_match(path, pattern):
    if not path.is_file():
        return None, f"{path} is missing"
    found = None
    for line in path.read_text(errors="replace").splitlines():
        match = re.match(pattern, line.strip())
        if match:
            found = float(match.group(1))
    if found is None:
        return None, f"no line matching {pattern!r} in {path}"
    return found, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", type=pathlib.Path, help="the build's stage log folder")
    args = parser.parse_args()
    failures = 0
    for stage, log, pattern, gate in SETUP_GATES + HOLD_GATES:
        kind = "hold" if (stage, log, pattern, gate) in HOLD_GATES else "setup"
        value, error = last_match(args.logs / log, pattern)
        if error:
            print(f"FAIL {stage} {kind}: {error}")
            failures += 1
        elif value < gate:
            print(f"FAIL {stage} {kind} {value:.1f} ps, gate {gate:.1f} ps")
            failures += 1
        else:
            print(f"PASS {stage} {kind} {value:.1f} ps, gate {gate:.1f} ps")
    for stage, log, limit in SLVT_SHARES:
        value, error = last_match(args.logs / log, SLVT_LINE)
        if error:
            print(f"FAIL {stage} SLVT share: {error}")
            failures += 1
        elif value > limit:
            print(f"FAIL {stage} SLVT share {value:.1f}%, allocation {limit:.1f}%")
            failures += 1
        else:
            print(f"PASS {stage} SLVT share {value:.1f}%, allocation {limit:.1f}%")
    print("GATES FAIL" if failures else "GATES PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

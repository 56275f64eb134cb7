#!/usr/bin/env python3
# views_vs_flat.py --dir DIR [--bound 2.0]
"""Compare the engine views' slack on every engine port path of the top with flat timing's."""

import argparse
import statistics
import sys
from pathlib import Path

# Check and corner that bind, and the pair read for information only
BOUND_CHECKS = (("setup", "SS"), ("hold", "FF"))
OTHER_CHECKS = (("hold", "SS"), ("setup", "FF"))


def read_side(path):
    """Per (engine, port): direction, setup slack, hold slack and leaf pin count, from views_vs_flat.tcl."""
    ports = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 6 or fields[2] not in ("input", "output"):
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
            engine, port, direction, setup, hold, pins = fields
            slacks = {check: None if value == "INF" else float(value) for check, value in (("setup", setup), ("hold", hold))}
            ports[(engine, port)] = (direction, slacks, int(pins))
    if not ports:
        raise ValueError(f"{path}: no ports")
    return ports


def compare(views, flat, check):
    """Differences views minus flat for one check, and the ports that cannot be compared."""
    differences, problems = [], []
    if set(views) != set(flat):
        problems.append(f"port lists differ ({len(set(views) ^ set(flat))} ports on one side only)")
    for key in sorted(set(views) & set(flat)):
        direction, view_slacks, view_pins = views[key]
        _, flat_slacks, flat_pins = flat[key]
        view_slack, flat_slack = view_slacks[check], flat_slacks[check]
        if view_slack is None and flat_slack is None:
            continue
        if view_pins == 0 or flat_pins == 0 or view_slack is None or flat_slack is None:
            problems.append(f"{key[0]}/{key[1]}: timed on one side only (views {view_slack}, flat {flat_slack})")
            continue
        differences.append((view_slack - flat_slack, key, direction, view_slack, flat_slack))
    return differences, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder with views_SS.txt, flat_SS.txt, views_FF.txt and flat_FF.txt")
    parser.add_argument("--bound", type=float, default=2.0, help="ps by which a view may read better than flat")
    arguments = parser.parse_args()
    folder = Path(arguments.dir)

    failed = False
    try:
        sides = {(side, corner): read_side(folder / f"{side}_{corner}.txt")
                 for side in ("views", "flat") for corner in ("SS", "FF")}
    except (OSError, ValueError) as error:
        print(f"views_vs_flat: {error}")
        print("VIEWS VS FLAT FAIL")
        return 1

    print(f"{'check':<10} {'ports':>6} {'median':>8} {'best':>8} {'worst':>8} {'over':>5}  worst port (views, flat)")
    for check, corner in BOUND_CHECKS + OTHER_CHECKS:
        binding = (check, corner) in BOUND_CHECKS
        differences, problems = compare(sides["views", corner], sides["flat", corner], check)
        for problem in problems[:10]:
            print(f"views_vs_flat: {check} {corner}: {problem}")
        if problems:
            failed = True
        if not differences:
            print(f"views_vs_flat: {check} {corner}: no port path compared")
            failed = True
            continue
        differences.sort()
        values = [difference for difference, *_ in differences]
        over = [entry for entry in differences if entry[0] > arguments.bound]
        worst, key, direction, view_slack, flat_slack = differences[-1]
        label = f"{check} {corner}"
        print(f"{label:<10} {len(values):>6} {statistics.median(values):>8.1f} {values[0]:>8.1f} {worst:>8.1f} "
              f"{len(over) if binding else '-':>5}  {key[0]}/{key[1]} {direction} ({view_slack:.1f}, {flat_slack:.1f})")
        if binding and over:
            failed = True
            for difference, key, direction, view_slack, flat_slack in over[-5:]:
                print(f"views_vs_flat: {label}: {key[0]}/{key[1]} ({direction}) reads {difference:.1f} ps better "
                      f"on the views ({view_slack:.1f} ps) than flat ({flat_slack:.1f} ps)")
    print(f"VIEWS VS FLAT {'FAIL' if failed else 'PASS'} (bound {arguments.bound} ps, setup at SS, hold at FF)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Compare hold slack per endpoint on the tree stage's placement estimates and on global-route estimates, by corner and
path class, from the two tables that scripts/hold_shift.tcl writes."""
import argparse
import statistics
import sys
from collections import defaultdict


def load(path):
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ValueError(f"{path}:{number}: expected 4 fields, found {len(fields)}")
            corner, slack, start, end = fields
            table[(corner, end)] = (float(slack), start)
    return table


def path_class(start, end):
    origin = "input" if "/" not in start else "register"
    if end.endswith("/SI"):
        target = "scan_in"
    elif "/" not in end:
        target = "output"
    elif ".u_macro/" in end:
        target = "macro"
    else:
        target = "register"
    return f"{origin}->{target}"


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("prefix", help="prefix of the .place and .groute tables")
    parser.add_argument("--margin", type=float, required=True, help="the tree stage's hold margin, ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        place = load(args.prefix + ".place")
        groute = load(args.prefix + ".groute")
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    if not place or not groute:
        print("FAIL an empty table: the timing run wrote no endpoints")
        return 1
    classes = defaultdict(list)
    for key, (slack, start) in place.items():
        if key in groute:
            classes[(key[0], path_class(start, key[1]))].append((slack, groute[key][0]))
    lines = [f"hold slack from the tree stage's placement estimates to global-route estimates, endpoints within 25 ps "
             f"on both, margin {args.margin:g} ps",
             f"{'corner':6s} {'class':20s} {'endpoints':>9s} {'median':>8s} {'p10':>8s} {'p90':>8s} "
             f"{'under margin: tree':>19s} {'groute':>7s} {'newly':>6s}"]
    for (corner, name), pairs in sorted(classes.items()):
        shifts = [after - before for before, after in pairs]
        lines.append(f"{corner:6s} {name:20s} {len(pairs):9d} {statistics.median(shifts):+8.1f} "
                     f"{percentile(shifts, 0.1):+8.1f} {percentile(shifts, 0.9):+8.1f} "
                     f"{sum(1 for before, _ in pairs if before < args.margin):19d} "
                     f"{sum(1 for _, after in pairs if after < args.margin):7d} "
                     f"{sum(1 for before, after in pairs if before >= args.margin and after < args.margin):6d}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())

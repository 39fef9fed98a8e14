#!/usr/bin/env python3
"""Hold the routed stage to CI's bars: no router violation, no wiring fault and no negative slack unless listed."""
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="the routed stage's report, e.g. build/flow/reports/12_eco.txt")
parser.add_argument("--pending", default="signoff/pending")
args = parser.parse_args()

figures = {}
try:
    for line in open(args.report):
        words = line.split()
        if len(words) == 2:
            figures[words[0]] = words[1]
except OSError as error:
    sys.exit(f"check_route: FAIL, cannot read {args.report}: {error}")

listed = set()
try:
    for line in open(args.pending):
        if line.strip() and not line.startswith("#"):
            listed.add(line.split()[0])
except OSError:
    pass

needed = ["setup_wns_ps", "hold_wns_ps", "router_violations", "wiring_faults"]
missing = [name for name in needed if name not in figures]
if missing:
    sys.exit(f"check_route: FAIL, figures missing from the report: {missing}")

misses = []
if int(figures["router_violations"]) > 0 and "route_drc" not in listed:
    misses.append(f"{figures['router_violations']} router violations")
if int(figures["wiring_faults"]) > 0 and "route_wiring" not in listed:
    misses.append(f"{figures['wiring_faults']} wiring faults (opens or unrouted nets)")
if float(figures["setup_wns_ps"]) < 0 and "route_setup" not in listed:
    misses.append(f"setup WNS {figures['setup_wns_ps']} ps")
if float(figures["hold_wns_ps"]) < 0 and "route_hold" not in listed:
    misses.append(f"hold WNS {figures['hold_wns_ps']} ps")

for name in needed:
    print(f"{name:20s} {figures[name]}")
if misses:
    sys.exit("check_route: FAIL, not listed in signoff/pending: " + "; ".join(misses))
print("check_route: PASS")

#!/usr/bin/env python3
"""Hold the routed stage to CI's bars: no router violation, no wiring fault and no negative slack unless listed."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="the routed stage's report, e.g. build/flow/reports/12_eco.txt")
parser.add_argument("log", help="the routed stage's log, for check_wiring")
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
try:
    log = open(args.log).read()
except OSError as error:
    sys.exit(f"check_route: FAIL, cannot read {args.log}: {error}")

listed = set()
try:
    for line in open(args.pending):
        if line.strip() and not line.startswith("#"):
            listed.add(line.split()[0])
except OSError:
    pass

faults = re.findall(r"check_wiring: (\d+) faults", log)
needed = ["setup_wns_ps", "hold_wns_ps", "router_violations"]
missing = [name for name in needed if name not in figures]
if missing or not faults:
    sys.exit(f"check_route: FAIL, figures missing from the report or log: {missing or ['check_wiring']}")

misses = []
if int(figures["router_violations"]) > 0 and "route_drc" not in listed:
    misses.append(f"{figures['router_violations']} router violations")
if int(faults[-1]) > 0 and "route_wiring" not in listed:
    misses.append(f"{faults[-1]} wiring faults (opens or unrouted nets)")
if float(figures["setup_wns_ps"]) < 0 and "route_setup" not in listed:
    misses.append(f"setup WNS {figures['setup_wns_ps']} ps")
if float(figures["hold_wns_ps"]) < 0 and "route_hold" not in listed:
    misses.append(f"hold WNS {figures['hold_wns_ps']} ps")

for name in needed:
    print(f"{name:20s} {figures[name]}")
print(f"{'wiring_faults':20s} {faults[-1]}")
if misses:
    sys.exit("check_route: FAIL, not listed in signoff/pending: " + "; ".join(misses))
print("check_route: PASS")
